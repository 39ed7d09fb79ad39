====================================
R7: every clock net bounded in reach
====================================

E17 passed every sign-off check but the clock-pin slew at TT, 84.6 ps against
the specification's 60 ps on 62 of 9,250 register clock pins, and R6 (leaf
buffers under split register nets, run outside the main flow) still left 81 ps
on three long thin leaves. The inner tree was worse than either figure shows.
With the clock-path limit now in both modes' constraints, the new own check
on E17's final layout gives, at SS in ``func``:

.. code-block:: text

   E17 func ss: 13038 clock-tree pins on 1664 nets, worst 204.3 ps at clkbuf_leaf_22_u_drain.capture_clk/A, limit 60.0 ps, 179 over

and 104 pins over at FF. These are the drain's last-level ``capture_clk``
nets, which join leaf buffers in two or three of the macro row's channels.
``clknet_2_3_0_u_drain.capture_clk`` carries nine leaf buffers over
52 × 21 µm and its routed wire is 190 µm long (102 µm on M5, 58 µm on M6),
because the router takes it around the staging banks. The check was seen to
fail on this layout in both modes at both corners.

Cause
=====

The builder balances its tree but bounds neither a net's reach nor its load
below the clusters. Below about 200 registers it forms no clusters at all
and hangs up to 15 registers on each net of its last level; above that, its
last level is a star from one branch point to up to 15 cluster buffers,
which in the drain spans the macro row. Clock wire in ASAP7 takes about
40 Ω per µm once routed, so any net whose far sink lies more than about
30 µm of wire from its driver misses 60 ps.

Fix
===

Commit bd261a1 bounds every net after the builder and balances what that
adds (the specification, section Clock tree):

* the builder buffers its trunks every 20 µm (``-distance_between_buffers``);
* register nets are halved until every group has at most 16 registers within
  22 µm on a side and 36 µm of width and height, each group under a
  ``BUFx12f`` in its middle (1,211 leaf buffers on 442 nets);
* every tree net whose far sink is over 20 µm from its driver is split into
  groups of at most 12 sinks and 16 µm under buffers of their own, or gets
  repeaters every 20 µm (261 nets, 331 repeaters);
* a buffer for each macro clock pin and at each clock port, and clock gates
  sized from ``ICGx1`` to ``ICGx3``;
* the added depth is balanced below each net by pads at the head of each
  shallower branch (761 buffers).

In all the stage adds 2,652 tree buffers. The same constraints carry
``set_max_transition -clock_path 60`` in both modes, and
``scripts/check_clock_slew.tcl`` (``make clock-slew``, one of the own checks
of ``make signoff``) reads the slew at every pin of both trees on the final
layout in both modes at SS and FF.

Judged before routing
=====================

The tree was judged first on the stage's own database before repair, with
placement wires (a probe outside the flow, clock wires at 45 Ω and 0.18 fF
per µm), and then on the global route, whose wires came within 10% of the
extracted ones on R6 for every pin above 40 ps. Both are estimates.

.. list-table::
   :header-rows: 1

   * - At SS unless stated
     - E17 (R5's tree)
     - R7
   * - Register clock pins, placement estimate
     - (routed: 84.6 ps at TT)
     - 25.3 ps at worst
   * - Register clock pins, global route
     -
     - 26.3 ps at worst (22.7 ps at TT)
   * - Tree pins over 60 ps, global route
     - (routed: 179)
     - 5, worst 108.3 ps
   * - Register clock arrival, 5% to 95%, placement estimate
     - 393 to 452 ps
     - 594 to 675 ps
   * - Port registers, largest distance from their mean
     - 54.7 ps (placement estimate)
     - 33.6 ps (placement), 43.2 ps (global route)
   * - Tree stage after repair: setup, hold SS, hold FF
     - −6.7, +18.9, +7.3 ps
     - +7.1, +26.7, +5.6 ps
   * - Global route after repair: setup SS, hold FF, overflow
     - +20.8, +5.0 ps, none (R5)
     - +16.2, +5.2 ps, none (639,151 µm)

The added buffers move the mean clock arrival about 200 ps later. The port
registers stayed within the specification's 47.15 ps of their mean without
help from the timing ECO, which the tree does not aim at directly: every
register sees the same count of added buffers, and the port registers sit
in the west and east columns where the builder's own balance already held.
Hold repair at the tree stage took 6,821 cells (+6.5% of cell area), where
R6's took 1,170 (+6.4%). The area is alike and the count is not; the mix of
cells was not looked into.

The five pins over 60 ps at global route have one cause. The stage judges
reach before legalization, and a buffer that the builder or the split had
put over a staging bank was moved up to 12 µm to a channel, after which its
net crossed two banks. ``clknet_leaf_23_u_drain.capture_clk`` has its
driver at x = 95.6 µm between banks 4 and 5 and two of its four loads at
x = 70 µm between banks 2 and 3. A tree stage that legalizes before it
judges reach, or keeps buffers off the banks, would not leave them; this run
leaves them to the timing ECO instead.

Route and ECO
=============

The route stage (six passes) ended with 9 markers (R6: 106, R5: 38):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23507.
   [INFO DRT-0199]   Number of violations = 4833.
   [INFO DRT-0199]   Number of violations = 4056.
   [INFO DRT-0199]   Number of violations = 449.
   [INFO DRT-0199]   Number of violations = 95.
   [INFO DRT-0199]   Number of violations = 9.

On its extracted wires the register clock pins reached 27.9 ps at worst at
SS, and 20 tree pins on 10 nets were above 54 ps (6 above 60 ps, worst
107.4 ps). Commit 3b8652f added a step to the timing ECO for them: each
clock net with a pin above 90% of the limit gets a buffer in the middle of
those pins, and one more halfway to them where they lie over 20 µm from the
driver. Commit bd261a1's ECO also marks for rerouting every net that the
resizer rebuilt without changing a cell (R6's four open nets) and stops on
a net left without wires.

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Router
     - Setup SS, hold FF after it
   * - route stage
     -
     - 9 markers
     - −48.2, −6.4 ps
   * - ECO 1
     - 8 clock delay buffers, 18 buffers on 10 clock nets, 93 slew buffers,
       200 cells in all, 497 nets routed again, 2 of them rebuilt without a
       changed cell
     - DRT-1231 on net8800 in the first attempt, then 5,032 to 35 markers
     - +4.1, −25.5 ps
   * - ECO 2
     - no clock net over 54 ps, 10 slew buffers, 415 cells, 1,063 nets, 1
       rebuilt without a changed cell
     - 4,874 to 7 markers in eight passes
     - −9.8, +2.6 ps
   * - ECO 3
     - the 8 nets of the 7 markers routed again (commit 0f36c92)
     - 36, 1, 0 markers
     - −9.8, +2.6 ps

The second round's route left three shorts on M2 and one end-of-line
spacing on M4, which neither round can take up, since their nets were not
touched. The third round reroutes only those nets. Its stage has not yet
met a second round without markers, where it has nothing to route.

Sign-off (E18)
==============

``make signoff NUM_CORES=12`` started in a fresh checkout of commit bd261a1
and ran every stage anew (the placed database came out byte for byte as
E17's). The checkout was moved to commit 3b8652f while the route stage ran,
so that the first ECO round had its clock step, and the run was stopped
after the second round's route. ``make signoff NUM_CORES=12
SIGNOFF_JOBS=14`` at commit 0f36c92 then found every earlier stage's stamp
matching its inputs and ran the third round, the GDS, sign-off and the own
checks. Sign-off gave SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 131 s
           fail setup/func/SS: -0.018974 ns (at least 0), td_valid to u_descriptor_queue.g_table[0].u_table_gate.u_icg/ENA; 3 of 19331 endpoints miss, by 0.02602 ns in all
   FAIL  clocks       16 of 17 items passed, 1006 s
           fail pending/*: nothing fails under the pending row cupola_ssu:clocks: remove the row

The clock-pin slew is closed, and the pending row is removed. The setup miss
is new: a west input's budget counts from the mean register clock arrival,
which the added tree levels moved about 200 ps later, while the descriptor
table's clock gates kept their place high in the tree, so ``td_valid`` has
less time to reach a gate enable clocked about 200 ps before that mean. The
flow's own extraction had +4.1 ps after the first ECO round and −9.8 ps
after the second.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - E17
     - E18 (R7)
   * - Register clock-pin slew at TT, worst
     - 84.6 ps, 62 of 9,250 pins over 60 ps
     - 23.7 ps, none over
   * - Every tree pin at SS (own check, ``func``)
     - 204.3 ps, 179 pins over 60 ps
     - pass (both modes, SS and FF)
   * - Port registers from their mean, SS
     - 28.6 ps (after the ECO's gate delays)
     - 40.8 ps
   * - Mean clock arrival at SS
     - 0.372 ns
     - 0.588 ns
   * - Setup SS, hold FF
     - +4.1, +2.9 ps
     - −19.0, +2.7 ps
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Placed cells, cell area
     - 51,609, 8,132.7 µm²
     - 55,151, 9,021.0 µm²
   * - Final utilization (own check)
     - 57.9%
     - 64.2%
   * - Clock power, total power
     - 7.8, 96.7 mW
     - 17.3, 106.3 mW
   * - IR drop
     - 9.56 mV (1.37%)
     - 10.44 mV (1.49%)

The own checks passed but one. The clock-path check passed in both modes
at both corners on the final layout. The spares check failed: the spares
are 1.90% of the final cell area against 2 to 3% (171.3 of 9,021.0 µm²),
since the tree stage and its hold repair added about 890 µm² of cells, and
window 4 0 has no spare BUF, because the tree stage's legalization moved
that window's three BUF spares over its west edge. Both stand in
``signoff/pending``.

What is open
============

* Setup at SS, −19.0 ps on three endpoints from ``td_valid``. The next ECO
  round can delay the descriptor table gates' clocks or speed the fan-out
  of ``td_valid``.
* The spares: the spares stage must size the sets for the final cell area
  and fix them in place before the tree stage, which means a run from the
  spares stage.
* The tree stage judges reach before legalization (above); the ECO's clock
  step covers it on this run.
* The stage doubled clock power (7.8 to 17.3 mW) with 2,652 tree buffers,
  and the 200 ps of added insertion delay costs OCV on paths between
  branches. A tree that reaches the same slews with fewer levels was not
  tried.
* The third ECO round's handling of a second round without markers has not
  been run.

The layout picture of this run is ``r7_floorplan.png``
(``scripts/floorplan_picture.py``).
