===============================
First synthesis and slot count
===============================

Runs P4 (commit c3b8642, 48 slots) and S59 (the same RTL with the default of
``SLOTS`` changed to 59 in a copy) were taken from synthesis through detailed
placement to choose the slot count.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - P4, 48 slots
     - S59, 59 slots
   * - Synthesized cell area (µm²)
     - 5,375.6
     - 5,877.0
   * - Flops
     - 8,309
     - 9,123
   * - Scan swap increase (µm²)
     - 605.7
     - 665.1
   * - Area entering placement, spares at 2.5% (µm²)
     - 6,130.8
     - 6,705.6
   * - Placed standard cells
     - 37,998
     - 42,011

Per module at 48 slots (hierarchical mapping, same RTL): ``write_tracker``
13,147 cells and 2,210 µm², ``drain`` 7,977 and 1,070, ``address_gen`` 4,484
and 575, ``tile_write`` 2,954 and 472, ``ack_counter`` 2,346 and 313,
``apb_regs`` 2,054 and 273, ``descriptor_queue`` 1,668 and 252,
``index_intake`` 687 and 87. The tracker is 37% of the logic area, below the
45% that the specification estimated.

Slot count
==========

The eleven extra slots cost 4,013 placed cells, about 365 a slot. The clock
tree, hold buffers (about five on each SRAM input, more on scan paths) and
repair are still to come and are expected to add 4,000 to 8,000 cells. At 59
slots the block should therefore end at 46,000 to 50,000 standard cells, the
nearest to the planned 50,000 that the four-buffer cap of 59 allows. SLOTS is
59 from commit d4992e0 on. At 48 slots it would have ended near 42,000 to
46,000.

Outline
=======

The outline follows from 48% starting utilization of the area entering
placement over the rows left by the macro row and its keep-out. For S59 and
P6 this gives a core of 186.89 × 92.34 µm (die 189.07 × 94.54 µm), with
3,168 µm² of macro keep-out and 14,057 µm² of rows, a computed starting
utilization of 47.7%. The outline is not yet frozen.

Not checked
===========

No clock tree, routing or extraction was run, so the cell growth above is an
estimate. The SRAM timing rests on the kit's typical-only views and is an
estimate too.
