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
``VIEWS_THREADS`` threads (four by default) and leaves its log in
``build/views/logs``, with run times in ``times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Target
     - Contents
   * - ``cupola_ssu.lef``
     - ``views_lef``
     - abstract with the outline, the signal pins on M4 and M6, the supply
       pins on M8 and obstructions over the outline
   * - ``cupola_ssu_ss.lib``, ``cupola_ssu_ff.lib``
     - ``views_liberty``
     - timing model in mode ``func`` at SS (0.63 V, 100 °C) and FF
       (0.77 V, 0 °C)
   * - ``cupola_ssu_ss.spef``, ``cupola_ssu_ff.spef``
     - ``views_spef``
     - extracted parasitics of the routed block
   * - ``cupola_ssu.v``, ``cupola_ssu_pg.v``
     - ``views_netlist``
     - routed netlist without taps, fillers and decaps and without supplies,
       and with every cell and its supplies (for LVS)
   * - ``cupola_ssu_func.sdc``, ``cupola_ssu_shift.sdc``
     - ``views_sdc``
     - the block's constraints for each mode
   * - ``cupola_ssu.gds``
     - ``views_gds``
     - layout, a copy of ``final.gds`` from the flow's ``gds`` target

The abstract blocks every layer from M1 to M8 over the whole block, because
the block uses all of them (M2 to M7 for its signals, M8 for its supply
straps). An exact copy of its wiring would be large and leave no room that
the parent could use. A parent wire on M8 would also couple onto our M7
signals, which the block's own parasitics don't include. So the parent
routes nothing over the block below M9, and M9 stays free for its supply.

The GDS target runs the flow's own ``gds`` target with the ``eco2_route`` stage
taken as up to date. It stops when ``eco2_route.odb`` or ``final.def`` is missing
rather than run that stage, and it writes ``final.gds`` into ``FLOW_DIR``.

Each Liberty view is written in an OpenROAD session of its own, with only
that corner's cell libraries loaded, from the routed database with its
extracted parasitics. With both corners in one session, the fast view would
take the slow clock-to-output delays and hide hold misses at the parent. The
session reads a copy of ``constraints/func.sdc`` without its
``set_driving_cell``, generated in ``build/views/work``, because the timing
model would otherwise add the clock port's driver to every arc. So a view's
setup and hold arcs, and the clock latency inside every arc, assume an ideal
transition at the block's input and clock pins. On the globally routed
database the BUFx2 driver added 50 to 60 ps to the ``clk`` insertion delay
and to every clock-to-output arc at SS. The arcs carry no OCV derate, because
``write_timing_model`` leaves the session's derates out (the SS model came
out byte for byte the same with and without them). The parent's own derates
apply to the view as to any cell. The register files' extra 10% is missing
as well, so an arc whose path passes through a register file is that much
optimistic.

The session extracts the routed wiring and stops if there is nothing to
extract, as on a database that is not detail-routed. It also stops when a
driver with at least one load has no parasitics after the SPEF is read.
Drivers without a load are left out of that check (the spare gates' outputs,
the clock tree's dummy loads and the unused input ports, 1,663 on the
globally routed database).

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
   * - ``scan_en``
     - none, held at 0 by case analysis
   * - ``apb_pwdata[31:3]``, ``td_base[5:0]``, ``td_pitch[5:0]``
     - none, unread
   * - ``st_addr[5:0]``
     - none, constant 0
   * - ``VDD``, ``VSS``
     - none, written as plain input pins rather than ``pg_pin``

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
and was fixed with the RTL freeze (record RTL freeze).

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
run the full height of the block. A north pin is 84 nm wide and 216 nm deep,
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
     - 8
     - 1.6 µm
     - 10.48, 21.28, 32.08, 42.88, 53.68, 64.48, 75.28, 86.08
   * - ``VSS``
     - 9
     - 1.6 µm
     - 5.08, 15.88, 26.68, 37.48, 48.28, 59.08, 69.88, 80.68, 91.48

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

Outside shift the parent must hold ``scan_in`` steady, as it holds
``scan_en`` at 0. The mode ``func`` holds both constant, since with
``scan_en`` at 0 the scan inputs reach only deselected flop inputs, and the
block specification gives the scan ports no functional budget.

The Liberty views are of mode ``func`` only. In them ``scan_en`` and
``scan_in`` have no arcs, because they are held constant, while ``scan_out``
keeps the arcs of the last flop of each chain. The view does not carry the
false path to ``scan_out`` in ``func``, so the parent must declare it. A view
of mode ``shift`` is not written.

Register files
==============

The eight staging banks (``fakeregfile_128x64``) and the index queue
(``fakeregfile_64x64``) have only typical Liberty views in the kit. The block
uses them at both corners with a 10% derate, so every timing and power
figure that rests on them is an estimate. The kit has no layout for them,
so they are empty cells in ``cupola_ssu.gds`` and black boxes to DRC and
LVS. The chip's GDS merge must allow these empty cells.

Trial run of the targets
========================

The targets have been run once, on a stand-in for the routed database, to
test the mechanics. A copy of the globally routed database served as
``final.odb`` and the last stage's database, with ``final.def`` written from it. The
abstract, both netlists, the SDC copies and the GDS were written. We checked
the outline, pins, supply pins and obstructions of the abstract, the cell
count and supplies of both netlists, and the top cell and size of the GDS.
Both timing sessions stopped, as they must, because the stand-in has no
signal wires to extract.

The timing script was then run outside make, with a SPEF of global-route
estimates in place of the extraction. It wrote both Liberty files. Every
delay and transition entry of the FF file was below its SS twin (at most 0.62
of it for clock-to-output), so the fast view carries no slow delays. A copy
of that SPEF with every 50th net removed stopped the script at the
annotation check. None of these files is a hand-off view, and figures from
them appear in these notes only where they describe the method. Extraction
of detailed wiring, the annotation check on extracted parasitics and a GDS
with signal wiring have not been run. They wait for the routed database.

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
