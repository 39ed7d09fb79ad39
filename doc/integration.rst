===============================
Cupola-SSU integration notes
===============================

Cupola-SSU (``cupola_ssu``) is placed once in every shader core, 144 times on
the chip, as a hard block in a slot of the core's floorplan. The core
datapath connects on the west edge, the L1 store path on the east edge, and
APB, clocks, resets and scan on the north edge. These notes give the chip
team what it needs to place, power, clock and time the block. What happens
at the ports is specified in the interface specification, which these notes
do not repeat.

The block is not signed off yet. The views below can be built from any
routed database, and every figure in these notes names the flow stage or run
that it comes from.

Views
=====

``make views`` writes the hand-off views into ``build/views`` (make variable
``VIEWS_DIR``) from the routed database ``build/flow/final.odb`` (``FLOW_DIR``).
It never starts a flow run, and it stops with a message when the database is
missing. Each view also has a target of its own. Every tool session runs on
four threads and leaves its log in ``build/views/logs``, with run times in
``times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Target
     - Contents
   * - ``cupola_ssu.lef``
     - ``views_lef``
     - abstract with the outline, the signal pins and the supply pins
   * - ``cupola_ssu_ss.lib``, ``cupola_ssu_ff.lib``
     - ``views_liberty``
     - timing model in mode ``func`` at SS (0.63 V, 100 °C) and FF
   * - ``cupola_ssu_ss.spef``, ``cupola_ssu_ff.spef``
     - ``views_spef``
     - extracted parasitics of the routed block
   * - ``cupola_ssu.v``, ``cupola_ssu_pg.v``
     - ``views_netlist``
     - routed netlist without taps and fillers, and with every cell and its
       supplies (for LVS)
   * - ``cupola_ssu_func.sdc``, ``cupola_ssu_shift.sdc``
     - ``views_sdc``
     - the block's constraints for each mode
   * - ``cupola_ssu.gds``
     - ``views_gds``
     - layout, streamed by the flow's ``gds`` target

The abstract blocks every layer from M1 to M8 over the whole block, because
the block uses all of them (M2 to M7 for its signals, M8 for its supply
straps). An exact copy of its wiring would be large and leave no room that
the parent could use. A parent wire on M8 would also couple onto our M7
signals, which the block's own parasitics don't include. So the parent
routes nothing over the block below M9, and M9 stays free for its supply.

Each Liberty view is written in an OpenROAD session of its own, with only
that corner's cell libraries loaded, from the routed database with its
extracted parasitics. With both corners in one session, the fast view would
take the slow clock-to-output delays and hide hold misses at the parent. The
session reads a copy of ``constraints/func.sdc`` without its
``set_driving_cell``, generated in ``build/views/work``, because the timing
model would otherwise add the clock port's driver to every arc. So a view's
setup and hold arcs, and the clock latency inside every arc, assume an ideal
transition at the block's input and clock pins. The arcs carry no OCV
derate, because ``write_timing_model`` leaves the session's derates out. The
parent's own derates apply to the view as to any cell.

The platform's extraction rules hold a single process corner, so the SS and
FF parasitics are the same and the two SPEF files differ only in name. The
SDC files are the committed constraints, copied unchanged. They are the files
that sign-off reads, and they keep the written reason of every exception. We
don't write them from a timing session, because there the port delays would
be frozen to one register pin that the session found nearest the mean clock
arrival. The copies source the sign-off command's SDC helper, which must be
installed where they are read.

Outline and pins
================

The figures in this section come from the floorplan stage
(``build/flow/floorplan.odb``). The outline is computed from the netlist
and is fixed at RTL freeze, which has not been reached, so it can still
change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Floorplan stage
   * - die (W = 2H)
     - 189.072 × 94.536 µm
   * - core
     - 1.08 µm in from every die edge
   * - register files
     - one row along the south core edge
   * - starting utilization
     - 47.7%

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
run the full height of the block. A north pin is 84 nm wide and 192 nm deep,
centred on an M5 track.

Power
=====

The supply pins are the M8 straps of the block's grid, running east to west
over the whole core width. The figures come from the power grid stage
(``build/flow/pdn.odb``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Net
     - Straps
     - Width
     - Centres (y, µm)
   * - ``VDD``
     - 4
     - 1.6 µm
     - 15.88, 37.48, 59.08, 80.68
   * - ``VSS``
     - 5
     - 1.6 µm
     - 5.08, 26.68, 48.28, 69.88, 91.48

The block has no M9. We assume that the parent's M9 straps cross every M8
strap of their net at least every 20 µm, with a via at each crossing. Those
crossings are the feed points of the block's IR-drop analysis (x = 10, 30,
up to 170 µm on every strap), never the whole strap. The block keeps its
static drop within 3% per rail from these points, and the parent's drop down
to them is part of the parent's own budget, so the two add.

Clocks
======

``clk`` is the core clock (0.943 ns in ``func``) and ``pclk`` the APB clock
(5.0 ns, asynchronous to ``clk``). Both run at 10 ns in ``shift``. Each has
its own tree inside the block, starting at its pin, and every crossing
between them is handled inside the block, so the parent needs no relation
between the two clocks.

The Liberty views give each clock's insertion delay from its pin to the
registers as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the ``clk`` and ``pclk`` pins. The same latency is already inside every
setup, hold and clock-to-output arc, so the parent's timer needs nothing
more than the view. The parent's tree should deliver ``clk`` to this pin
early by about the block's insertion delay, so that the block's registers
switch together with the core datapath and the L1 store path registers next
to it. The figures are left to the table in section Sign-off status.

Port timing
===========

Each port has a budget, the time that the parent may take outside the block,
counted from the mean arrival of the block's clock at its registers (west
360 ps, east 470 ps, APB 2.0 ns in ``func``). The interface specification,
section Port timing, gives the budgets for both modes and the driver and
load that they assume. In the Liberty views the budgets appear as the
setup, hold and clock-to-output arcs of each pin against its clock pin.

Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each enters a
reset synchronizer of its own clock, so neither needs a timing relation to
the block's clocks. The block bounds each pin to one period of its clock and checks no
hold on it, so in the Liberty views they have a setup arc only. ``rst_n`` is
the shader core's reset and must reach the block, the core datapath and the
L1 store path together, because the block's east credits return to their
full count with it. Each reset must be held low for the minimum length in
the interface specification, section Resets, with its clock running.

Scan
====

The block is full scan with 17 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``.
``scan_en`` high selects the scan inputs of every flop and holds every clock
gate open. It must be 0 in functional operation. The block is timed in two
modes, ``func`` with ``scan_en`` at 0 and ``shift`` with ``scan_en`` at 1 and
both clocks at 10 ns. Chain lengths and order are in the block
specification, section DFT.

The Liberty views are of mode ``func`` only. In them ``scan_en`` has no arc,
because it is held constant, while ``scan_in`` and ``scan_out`` keep the arcs
of the first and last flop of each chain. A view of mode ``shift`` is not
written.

Register files
==============

The eight staging banks (``fakeregfile_128x64``) and the index queue
(``fakeregfile_64x64``) have only typical Liberty views in the kit. The block
uses them at both corners with a 10% derate, so every timing and power
figure that rests on them is an estimate. The kit has no layout for them,
so they are empty cells in ``cupola_ssu.gds`` and black boxes to DRC and
LVS. The chip's GDS merge must allow these empty cells.

Sign-off status
===============

The block has not passed sign-off. The views are written from whatever
routed database ``FLOW_DIR`` holds, and until a sign-off run passes they
carry no sign-off figures. The run that releases the views is named in the
table below, with its figures.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Value
     - Run
   * - sign-off verdict
     - open
     - open
   * - setup slack, ``func``, SS
     - open
     - open
   * - hold slack, ``func``, FF
     - open
     - open
   * - ``clk`` insertion delay at SS, min and max (Liberty view)
     - open
     - open
   * - ``clk`` insertion delay at FF, min and max (Liberty view)
     - open
     - open
   * - ``pclk`` insertion delay at SS and FF (Liberty view)
     - open
     - open
   * - static IR drop, ``VDD`` and ``VSS``
     - open
     - open
   * - DRC, LVS, antennas
     - open
     - open
