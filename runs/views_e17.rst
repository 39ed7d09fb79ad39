===================================
Hand-off views of E17 (make views)
===================================

``make views VIEWS_THREADS=4`` built every hand-off view from E17's routed
database (``build/flow/final.odb``, flow of commit 60e4a1f). Each view came
from its own OpenROAD session, and the whole target took about two and a
half minutes:

.. code-block:: text

   abstract: 4.77 s, 572976 kB
   timing_ss: 69.40 s, 1375844 kB
   timing_ff: 71.35 s, 1376488 kB
   netlist: 3.10 s, 481928 kB

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - What was read back
   * - ``cupola_ssu.lef``
     - 239 kB
     - 1,571 pins, outline 189.072 × 94.536 µm
   * - ``cupola_ssu_ss.lib``, ``cupola_ssu_ff.lib``
     - 1.2 MB each
     - 1,571 pins; ``clk`` insertion 247.6 to 439.8 ps at SS and 157.4 to
       309.5 ps at FF, ``pclk`` 72.4 to 93.6 ps at SS
   * - ``cupola_ssu_ss.spef``, ``cupola_ssu_ff.spef``
     - 101 MB each
     - 51,429 nets extracted
   * - ``cupola_ssu.v``, ``cupola_ssu_pg.v``
     - 6.3 MB, 21 MB
     - 51,609 cells without taps and fillers; every cell with supplies
   * - ``cupola_ssu_func.sdc``, ``cupola_ssu_shift.sdc``, ``cupola_ssu.gds``
     - copies
     - GDS streamed by the flow's ``gds`` target, not streamed again

Each timing session checks that every driven net carries parasitics before
it writes the model. Both found 1,677 drivers without parasitics, all of
them without a load (spare cells, the tree's dummy loads and unused
inputs), and no partially annotated driver. The worst slacks in the model
sessions agree with sign-off on E17 to within 0.2 ps:

.. code-block:: text

   timing_ss:  worst slack max 4.26     worst slack min 11.68
   timing_ff:  worst slack max 290.81   worst slack min 2.93

Sign-off reported +4.1 ps of setup at SS and +2.9 ps of hold at FF. The
small difference at SS comes from the ideal input transitions of the model's
constraints, which have no ``set_driving_cell``.

Not done: the views were not read into a parent design, the LEF was not
compared with the GDS, and the Liberty models were not timed against the
flat netlist at the block's ports. The block is not signed off, so these
views carry E17's figures and its open clock-pin slew.
