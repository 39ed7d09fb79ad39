===============================
Cupola-SSU integration notes
===============================

Cupola-SSU (``cupola_ssu``) is placed once in every shader core, 144 times on
the chip, as a hard block in a slot of the core's floorplan. The core
datapath connects on the west edge, the L1 store path on the east edge, and
APB, clocks, resets and scan on the north edge. These notes give the chip
team what it needs to place, power, clock and time the block in both of its
steppings. What happens at the ports is specified in the interface
specification, which these notes do not repeat.

Both steppings are signed off and form release 1.0: A0 is run E19, and A1
is the A1 ECO on E19's final database. Every figure below names the run or
flow stage that it comes from.

Steppings
=========

A0 is the block as routed and filled in run E19. A1 is a metal-only respin
of A0. Its flow starts from A0's final database and changes only the wiring
and the spare cells that A0 already carries, so the outline, the pins, the
supply straps and the clock trees stay where they are. The change enters at
the three nets that A0 keeps for it (block specification, section A1
readiness).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - A0
     - A1
   * - Database
     - E19, flow of commit 669030b
     - ``make a1``, the A1 ECO on A0's final database
   * - Stall rule
     - a row that needs a new write waits only while no write ID is free
     - a row that needs a new write and is not the last of its tile also
       waits while exactly one ID is free, which keeps the last ID for a
       tile's last row
   * - STATUS bit 4
     - reads 0
     - ``held``, sticky, set whenever HELD counts a row, cleared by the
       CONTROL clear and by ``rst_n``
   * - Ports, offsets, reset values, budgets
     - as specified
     - as A0
   * - Outline, pins, supply pins
     - below
     - as A0
   * - Views
     - ``make views``, in ``build/views``
     - ``make views-a1``, in ``build/views_a1``

Both changes are described at the ports in the interface specification,
section A1 stepping. The sustained rate and the latency of an idle block are
the same in both steppings. A0 leaves setup slack at the two places where
the A1 gates go in, 127.4 ps on the T2 advance and 2,546.1 ps on the STATUS
read select in E19, against the specification's 100 ps.

Views
=====

``make views`` writes the A0 views into ``build/views`` (make variable
``VIEWS_DIR``) from ``build/flow/final.odb`` (``FLOW_DIR``), and then runs
``make views-a1``, which writes the A1 views into ``build/views_a1``
(``A1_VIEWS_DIR``) from ``build/flow_a1/final.odb`` (``A1_FLOW_DIR``). The
targets never start a flow run. Each stops with a message when its database
is missing, so ``make views`` fails until the A1 database exists, after
the A0 views are written. Each tool session runs on ``VIEWS_THREADS`` threads
(four by default) and leaves its log and run time in the ``logs`` folder of
its views.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Target (A0)
     - Contents
   * - ``cupola_ssu.lef``
     - ``views_lef``
     - abstract with the outline, the signal pins on M4 and M6, the supply
       pins on M8 and obstructions over the outline
   * - ``cupola_ssu_func_ss.lib``, ``cupola_ssu_func_ff.lib``,
       ``cupola_ssu_shift_ss.lib``, ``cupola_ssu_shift_ff.lib``
     - ``views_liberty``
     - timing model in mode ``func`` or ``shift`` at SS (0.63 V, 100 °C) or
       FF (0.77 V, 0 °C), with the sign-off derates, the parent's max library
   * - the same names ending in ``_early.lib``
     - ``views_liberty``
     - each timing model with early clock-to-output tables, the parent's min
       library
   * - ``cupola_ssu_ss.spef``, ``cupola_ssu_ff.spef``
     - ``views_spef``
     - extracted parasitics of the routed block
   * - ``cupola_ssu.v``, ``cupola_ssu_pg.v``
     - ``views_netlist``
     - netlist without taps, fillers and decaps and without supplies, and
       netlist with every cell and its supplies (for LVS)
   * - ``cupola_ssu_func.sdc``, ``cupola_ssu_shift.sdc``
     - ``views_sdc``
     - the block's constraints for each mode
   * - ``cupola_ssu.gds``
     - ``views_gds``
     - layout
   * - ``a1_eco.tcl``, ``eco/*.patch``
     - A1 only
     - the A1 ECO script and the RTL patch that it implements

For A0 the GDS comes from the flow's own ``gds`` target, run with the
``eco3_route`` stage taken as up to date. For A1 it is a copy of the
``final.gds`` that ``make a1`` streams. ``make views-a1`` does not build it,
because that would run the A1 ECO again.

The abstract blocks every layer from M1 to M8 over the whole block, because
the block uses all of them (M2 to M7 for its signals, M8 for its supply
straps). An exact copy of its wiring would be large and leave no room that
the parent could use. A parent wire on M8 would also couple onto our M7
signals, which the block's parasitics don't include. So the parent routes
nothing over the block below M9, and M9 stays free for its supply.

Each SPEF file is extracted in an OpenROAD session of its own from the
routed database. The session stops if there is nothing to extract, or if a
driver with at least one load has no parasitics.

Each Liberty view is written in a session of its own per mode and corner,
with only that corner's cell libraries loaded. With both corners in one
session, the fast view would take the slow clock-to-output delays and hide
hold misses at the parent. The session reads a copy of the mode's
constraints without their ``set_driving_cell``, because the model would
otherwise add the clock port's driver to every arc. A view's arcs therefore
assume an ideal transition at the block's input and clock pins.

OpenSTA's ``write_timing_model`` leaves every ``set_timing_derate`` out of
the arcs that it writes. On a small test netlist the model came out the same
to the byte with and without the sign-off derates, whether they were set on
the design, on the library cells or on the instances, while ``report_checks``
in the same session showed them. The views therefore take the derates in
another form. ``make views`` writes early and late copies of each corner's
cell libraries, with every ``cell_rise`` and ``cell_fall`` table scaled by
the derate of the constraints (0.95 and 1.05, and 0.90 and 1.10 for the
register files), and early and late copies of each SPEF file, with every
resistance scaled by the net derate. The Liberty session reads them as its
min and max libraries and parasitics. OpenSTA then takes the capture clock
of a setup arc and the launch side of a hold arc early and everything else
late, as it does with derates, and the arcs carry them. The model's copy of
the constraints goes without its derates. One set of copies serves both
modes, so the build stops if the two modes' derates differ.

.. list-table:: Arcs of the SS view of mode ``func`` without and with the
   derates, on run E20's routed database before the ECO rounds (ps)
   :header-rows: 1

   * - Arc
     - Without
     - With
   * - ``clk`` max clock tree path, rise
     - 347.8
     - 365.5
   * - ``st_valid`` clock to output, rise at 1.44 fF
     - 425.2
     - 446.9
   * - ``tw_valid`` setup, rise
     - 89.4
     - 116.9
   * - ``tw_valid`` hold, rise
     - 164.4
     - 183.9

A timing model holds one clock-to-output table for each edge of an output,
taken from the latest path at the late derates, and a parent times hold as
well as setup against it. Read alone, the views made the output hold slack
40 to 100 ps higher than flat at SS. Each Liberty session therefore also
writes an early copy of the view, in which every clock-to-output table gives
the output's earliest arrival in the session at the load that a parent sees
under the SDC, 4 fF and the model pin's own capacitance. The copy scales each
table's rise over the load by 0.95/1.05 and keeps every other arc. The parent reads the view as the
block's max library and the early copy as its min library, with
``read_liberty -max`` and ``-min`` in OpenSTA or ``set_min_library`` in
PrimeTime.

A view holds every port of the block:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Arcs
   * - ``clk``, ``pclk``
     - clock pins, with ``min_clock_tree_path`` and ``max_clock_tree_path``
   * - inputs
     - scalar ``setup_rising`` and ``hold_rising`` against their clock
       (``rst_n`` and ``presetn`` have setup only)
   * - outputs
     - ``rising_edge`` delay and transition, in tables over the output load
   * - ``scan_en``, ``scan_in``
     - none, held at 0 by case analysis
   * - ``apb_pwdata[31:3]``, ``td_base[5:0]``, ``td_pitch[5:0]``
     - none, unread
   * - ``st_addr[5:0]``
     - none, constant 0
   * - ``VDD``, ``VSS``
     - none, written as plain input pins rather than ``pg_pin``

In mode ``shift`` the views differ in three ways. ``scan_en`` is held at 1,
``rst_n`` and ``presetn`` have a hold arc as well, and most data pins have
no arc, because every scan register takes its scan input.

The kit's clock gate cells carry two conditional fall arcs from ``CLK`` to
``GCLK`` beside one unconditional arc, which is the only one with a rise.
With ``SE`` held at 1, OpenSTA evaluates the condition ``(ENA) + (!ENA *
SE)`` to 1 and then disables the unconditional arc, so every register
behind a clock gate sees no rising clock and its scan input is not timed.
The library copies of the views therefore drop that condition, and the
flat reference of ``make views-check`` reads copies without derates made
the same way. On E22's final database this brought the setup endpoints of
mode ``shift`` at SS from 3,798 (1,179 scan inputs) to 21,170 (9,292), the
count that sign-off reports, and left mode ``func`` at 21,136. The flow's
own stages still read the kit's libraries, so their timing of mode
``shift`` leaves these paths out. Sign-off times them.

The platform's extraction rules hold a single process corner, so the SS and
FF parasitics are the same and the two SPEF files differ only in name. The
SDC files are the committed constraints, copied unchanged, with the written
reason of every exception. They source the sign-off command's SDC helper,
which must be installed where they are read.

Checking the views
==================

``make views-check`` checks the views in ``VIEWS_DIR`` as they stand, and
``make views-check-a1`` those in ``A1_VIEWS_DIR``. Neither builds a view, and
a missing view fails the check.

The parent session reads the abstract and one corner's Liberty views of
mode ``func`` into a small test top, which places the block in a
232.2 × 124.2 µm die with 13 parent registers next to pins on every edge and
both clocks. It checks that the LEF and both Liberty views have the same
pins, that every pin has the arcs in the table above, and that timing finds
a constrained path on both sides through every connected pin. The pin check
reads the LEF and the GDS with KLayout and requires every LEF pin rectangle
to be covered by a GDS pin shape of the same name on the same layer, with a
label inside it, and no GDS pin shape or label outside a LEF pin. In ``make
signoff`` at c93591d both checks passed at SS and FF on the views of both
steppings, with all 1,571 LEF pins matched in the GDS. The record Hand-off
views of E17 describes the session and the bad inputs on which each check
was seen to fail.

The comparison times the routed database flat for each mode and corner,
with the mode's constraints without ``set_driving_cell``, and then the
views of the same mode and corner in a top that has every pin of the block
on a port. The top takes the same constraints, with each port delay moved by
the flat arrival of the reference register that ``at_mean_arrival`` chose,
late on the max side and early on the min side as OpenSTA counts it, and
without the derates, which the views carry. For each group of ports it
reports the worst setup and hold slack through the views and flat and fails
when a view's slack is above the flat one by more than 5 ps. A group that
has a constrained path on one side only fails as well.

.. list-table:: Port groups of the comparison
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Ports
   * - ``west_in``
     - inputs ``tw_``, ``ix_`` and ``td_``
   * - ``west_out``
     - outputs ``rc_`` and ``tw_ready``, ``ix_ready``, ``td_ready``
   * - ``east_in``
     - ``st_credit`` and the ``ak_`` inputs
   * - ``east_out``
     - outputs ``st_``
   * - ``apb_in``, ``apb_out``
     - the APB inputs and outputs
   * - ``scan_in``, ``scan_out``
     - the scan ports, timed in mode ``shift`` only

The resets are left out. In mode ``func`` their bound is a
``set_max_delay -ignore_clock_latency``, which no Liberty arc can hold. Their
setup arc counts the clock insertion delay, so their setup slack through the
view came out 282 ps above flat at SS.

On a copy of run E20's routed database, taken before the ECO rounds, the
comparison passed in both modes at SS and FF. The view's hold slack was
within 0.4 ps of flat in every group, and its input setup slack within
1.2 ps. Its output setup slack was 5 to 13 ps below flat, because the parent
adds the model pin's own capacitance (2.2 fF on ``st_data[0]``) to the SDC's
load. That errs on the safe side. With three threads ``make views-check``
took five minutes, most of it in the four flat sessions. That database had
no GDS, so the pin check failed on the missing file.

.. list-table:: View minus flat slack in mode ``func`` (ps)
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``west_in``
     - −0.3
     - −0.4
     - −1.2
     - +0.3
   * - ``west_out``
     - −11.8
     - −0.2
     - −5.5
     - +0.1
   * - ``east_in``
     - 0.0
     - −0.2
     - +0.1
     - +0.1
   * - ``east_out``
     - −10.3
     - −0.2
     - −4.7
     - 0.0
   * - ``apb_in``
     - −0.1
     - −0.2
     - 0.0
     - 0.0
   * - ``apb_out``
     - −10.4
     - 0.0
     - −5.0
     - +0.1

With the SS view of mode ``func`` written without derates, as the views were
before, and read alone as max and min library, the comparison failed on
every group and the session ended with a non-zero status, while the parent
session passed:

.. code-block:: text

   group      ports   setup view      flat    diff   hold view      flat    diff
   west_in      795       93.04     58.78   +34.3       45.82     25.05   +20.8
   west_out       6      257.43    237.68   +19.8      182.52    107.26   +75.3
   east_in       16      190.00    165.34   +24.7       45.25     26.06   +19.2
   east_out     632      219.66    202.16   +17.5      135.33     83.17   +52.2
   apb_in        47     2515.76   2491.19   +24.6       39.49     31.24    +8.3
   apb_out       34     2722.23   2714.54    +7.7      126.95     97.90   +29.0
   COMPARE func ss FAIL
     west_in setup: view 34.3 ps above flat
     ...

Two things a parent team must know:

* Time the block with propagated clocks. Every arc of the view already holds
  the block's insertion delay. With ideal clocks OpenSTA takes the view's
  clock tree delay off the arcs again (the minimum for setup, the maximum for
  hold and clock to output), as if the block's registers were clocked at its
  pin.
* Read each view as the block's max library and its early copy as the min
  library. The views carry the sign-off derates, so the parent keeps no
  margin at the block's pins for the block's variation. A parent that
  derates its own cells sets a derate of 1.0 on the block's instance, or
  the block's arcs are derated twice.

Outline and pins
================

The outline was fixed at RTL freeze and holds for both steppings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die (W = 2H)
     - 189.072 × 94.536 µm
   * - core
     - 186.894 × 92.340 µm, 1.08 µm in from the west and south die edges
   * - register files
     - one row along the south core edge

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - core datapath, ``td_`` at the north end, then ``tw_`` lanes 0 to 7,
       ``ix_`` and ``rc_``
     - 801
     - M4 and M6 in turn
   * - east
     - L1 store path, ``st_`` data lanes at the north end, then the store
       header, ``st_credit`` and ``ak_``
     - 648
     - M4 and M6 in turn
   * - north
     - ``clk`` (x = 93.516 µm) and ``rst_n`` (x = 95.532 µm), then APB,
       ``pclk``, ``presetn`` and scan from x = 98.556 to 187.068 µm
     - 120
     - M4
   * - south
     - none
     - 0
     -

Pins sit on the die edge, spread evenly along it, in the order that the
block specification gives (section Floorplan, Pins). The west and east groups
run the full height of the block. A north pin is 84 nm wide and 216 nm deep,
centred on an M5 track.

Power
=====

The supply pins are the M8 straps of the block's grid, running east to west
over the whole core width. The figures come from the power grid stage and
hold for A1, whose ECO leaves the grid alone.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Net
     - Straps
     - Width
     - Centres (y, µm)
   * - ``VDD``
     - 8
     - 1.6 µm
     - 10.48, 21.28, 32.08, 42.88, 53.68, 64.48, 75.28, 86.08
   * - ``VSS``
     - 9
     - 1.6 µm
     - 5.08, 15.88, 26.68, 37.48, 48.28, 59.08, 69.88, 80.68, 91.48

The block has no M9. We assume that the parent's M9 straps cross every M8
strap of their net at least every 20 µm, with a via at each crossing. Those
crossings are the block's supply feed points, at x = 10, 30, up to 170 µm on
every strap, which gives 72 points on ``VDD`` and 81 on ``VSS``. The
block's IR analysis holds these points at the ideal supply and never the
whole strap.

The chip's static IR budget is shared. The block takes the specification's
limit, 3% per rail (21 mV of 0.7 V on ``VDD``, and the same on ``VSS``),
measured from the feed points. The parent's drop down to the feed points
comes out of the parent's own share, so the two add at every cell in the
block. E19's sign-off run found 12.80 mV (1.83%) on ``VDD`` and 9.46 mV
(1.35%) on ``VSS``. Both are estimates, because sign-off takes the register
files' power from the kit's typical view, 5.83 mW at the workload, where the
specification budgets 2.5 mW for a staging bank and 1.5 mW for the index
queue.

Clocks
======

``clk`` is the core clock (0.943 ns in ``func``) and ``pclk`` the APB clock
(5.0 ns, asynchronous to ``clk``). Both run at 10 ns in ``shift``. Each has
its own tree inside the block, starting at its pin, and every crossing
between them is handled inside the block, so the parent needs no phase
relation between the two clocks, and around ``presetn`` ``clk`` must be no
slower than ``pclk`` (interface specification, section Handshakes across a
reset). The A1 gates use spare flops on existing leaves, so
A1 keeps A0's trees.

.. list-table:: Insertion delay from the pin to the registers, E19 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - SS, view
     - SS, mean
     - FF, view
     - FF, mean
   * - ``clk``
     - 507.1 to 698.1
     - 582.7
     - 315.7 to 442.1
     - 359.2
   * - ``pclk``
     - 104.6 to 117.1
     - 123.4
     - 66.0 to 74.6
     - 75.9

The view columns are the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views. The mean columns give
the arrival at the register nearest the mean of all registers, which
sign-off takes as the reference for the port budgets. Its early and late
arrivals differ by about 7% either way (540.5 and 624.9 ps for ``clk`` at
SS, 335.2 and 383.3 ps at FF), and sign-off counts a budget from the late
one for setup and from the early one for hold. The same latency is already
inside every setup, hold and clock-to-output arc. The parent's tree should
deliver ``clk`` to the block's pin early by about the mean, so that the
block's registers switch together with the core datapath and L1 store path
registers next to it.

The ``clk`` tree is deep because the tree stage splits long clock nets and
then pads every branch to the depth of its deepest sibling (section Clock
tree of the specification). On E19 the path to the reference register at
SS passes 29 buffers, 9 of them padding and 9 the builder's own delay
buffers, and the mean arrival is about 210 ps later than on E17, whose tree
stage had no padding. The figures above were read in an OpenSTA session on
E19's final database with the sign-off constraints and the views'
parasitics, outside make.

How early matters for hold on the east outputs. In the test top of the
parent session on E19's FF view the capture registers were clocked at the
midpoint of the view's range plus about 33 ps of clock wire, 85 ps after the
early arrival of sign-off's reference register at FF. ``st_valid`` and
``st_data[511]`` then missed hold by 24.1 and 29.8 ps, where sign-off has at
least 29.6 ps on every output at FF (``st_data[230]``).

Port timing
===========

Each port has a budget, the time that the parent may take outside the block,
counted from the mean arrival of the block's clock at its registers. The
budgets are the same in both steppings.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``tw_*``, ``ix_*``, ``td_*``, ``rc_*``
     - clk
     - 360 ps
     - 2.0 ns
   * - ``st_*``, ``ak_*``
     - clk
     - 470 ps
     - 2.0 ns
   * - ``apb_*``
     - pclk
     - 2.0 ns
     - 2.0 ns

The interface specification, section Port timing, gives the driver and load
that the budgets assume. In the Liberty views the budgets appear as the
setup, hold and clock-to-output arcs of each pin against its clock pin.

Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each enters a
reset synchronizer of its own clock, so neither needs a timing relation to
the block's clocks. The block bounds each pin to one period of its clock and
checks no hold on it, so in the Liberty views they have a setup arc only.
``rst_n`` is the shader core's reset and must reach the block, the core
datapath and the L1 store path together, because the block's east credits
return to their full count with it. Each reset must be held low for the
minimum length in the interface specification, section Resets, with its
clock running. In A1 ``rst_n`` also clears the held flag.

Scan
====

The block is full scan with 17 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``.
``scan_en`` high selects the scan inputs of every flop and holds every clock
gate open. It must be 0 in functional operation. The block is timed in two
modes, ``func`` with ``scan_en`` at 0 and ``shift`` with ``scan_en`` at 1 and
both clocks at 10 ns. Chain lengths and order are in the block
specification, section DFT. The A1 spare flops that come into use stay in
their chains, so A1's chains come from its own chain report.

Outside shift the parent must hold ``scan_in`` steady, as it holds
``scan_en`` at 0. In the views of mode ``func`` both are held constant and
have no arcs, while ``scan_out`` keeps the arcs of the last flop of each
chain. The view does not carry the false path to ``scan_out`` in ``func``,
so the parent must declare it. The views of mode ``shift`` give every
``scan_in`` pin a setup and hold arc and every ``scan_out`` pin its clock to
output arc, for timing the chains from the parent's test logic.

Register files
==============

The eight staging banks (``fakeregfile_128x64``) and the index queue
(``fakeregfile_64x64``) have only typical Liberty views in the kit. The block
uses them at both corners with a 10% derate, so every timing and power
figure that rests on them is an estimate. The Liberty views of the block
leave that derate out, like the others, so an arc whose path passes through
a register file is that much optimistic. The kit has no layout for them, so
they are empty cells in ``cupola_ssu.gds`` and black boxes to DRC and LVS.
The chip's GDS merge must allow these empty cells.

Sign-off status
===============

``make signoff`` at commit c93591d, in a fresh checkout whose flow stages
were all current, signed off both steppings. ``signoff run --release`` then
passed on both at commit b68f279, which differs from c93591d only in the
recorded figures and these notes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (E19)
     - A1 (on E19)
   * - ``make signoff`` verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack at SS, ``func`` and ``shift``
     - +1.3 ps and +760.8 ps
     - +1.3 ps and +760.0 ps
   * - hold slack at FF, both modes
     - +3.3 ps
     - +3.4 ps
   * - port registers from the mean arrival, SS
     - 33.9 ps
     - 33.9 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 12.80 mV and 9.46 mV (estimates)
     - 12.73 mV and 9.38 mV (estimates)
   * - power at the workload, TT
     - 106.3 mW
     - 106.1 mW
   * - DRC, LVS, routing
     - clean
     - clean
   * - cells added, removed, resized or moved against A0
     - not applicable
     - none; ports, pins, outline, placement, base layers and clock tree
       unchanged
   * - layer comparison with A0
     - not applicable
     - clean, 16 base layers and 235,057 placed cells
   * - scan shift
     - 17 of 17 chains
     - 17 of 17 chains
   * - views and ``make views-check``
     - pass at SS and FF, 1,571 LEF pins matched in the GDS
     - pass at SS and FF, 1,571 pins

Open items
==========

* Both steppings: the views of E19 were written before the views carried
  the derates and before views of mode ``shift`` were written. They must be
  written again, and the comparison with the flat timing (section Checking
  the views) has been run only on a database before the ECO rounds.
* In the parent session of E19's FF views, ``st_valid`` and
  ``st_data[511]`` miss hold at capture registers clocked 85 ps after the
  block's reference register (section Clocks). The output hold budget
  counts from that register, so the parent must clock its capture registers
  no later than it.

**Status at release, per stepping:** A0 and A1 are both released as 1.0,
with the open items above.
