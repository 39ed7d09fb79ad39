=============
The ECO on R5
=============

R5's routed database (``runs/route_r5.rst``) went through the ECO stage
three times. E7 is the first whole ECO run with ``make signoff`` behind it,
E8 a set of trials of the ECO's detailed route, and E9 the ECO that
followed from both.

E7: the ECO of commit 32543e6, judged by sign-off
=================================================

``make signoff`` ran in a fresh checkout of 32543e6 on 12 threads, with the
build folder of the earlier runs. Every stage's inputs matched their stamps
up to the ECO, so only ``eco_route``, the GDS and the checks ran. The ECO's
detailed route made one pass, as the script then asked, stopped once on
DRT-1231 and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_write_tracker.g_slot\[3\].row1\[3\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 3194.
   ss  setup WNS      1.1 ps  TNS        0.0 ps  hold WNS     18.7 ps  TNS        0.0 ps
   ff  setup WNS    280.2 ps  TNS        0.0 ps  hold WNS      1.2 ps  TNS        0.0 ps

Sign-off agreed on timing (setup +1.1 ps at SS, hold +1.2 ps at FF, both
modes), so the ECO closed R5's setup and hold misses. It counted 1,486 of
the router's 3,194 markers. The other 1,708 were the old clock wires beside
rail pins, which the router checks against the clock nets' non-default
spacing and sign-off against the technology's. The 1,486 were real: the
128 nets that the ECO stage had routed again (22 cells added) had had only
the router's first pass, in a die where every other wire stays fixed.

.. list-table::
   :header-rows: 1

   * - Check
     - E7
   * - setup, hold
     - pass (+1.1 ps SS, +1.2 ps FF)
   * - electrical
     - 71 pins over 0.32 ns at SS, worst ``place9711/A`` 0.389 ns at every
       corner, on a net of 38 loads over 55 µm
   * - clocks
     - port registers 61.3 ps from the mean at SS (limit 47.15 ps, 493 of
       1,881 over), clock-pin slew 84.3 ps at TT (limit 60 ps, 69 of
       9,250 pins over)
   * - routing, DRC, LVS
     - 1,486 router markers, 77 DRC markers, 31 shorts
   * - IR drop
     - VDD 9.52 mV (1.36%)
   * - own checks
     - all pass

The ECO's ``repair_design`` judges slew by its own wire estimate
(EST-0027), so it found only 24 nets to mend and left the select net above
untouched. The clock misses come from the tree. The port registers fell
into three groups at SS: the west input registers behind the tile write
gate at 334 to 351 ps, the east output registers at 385 to 393 ps and the
ungated port registers at up to 426 ps. The tree builder balanced the
gated subtrees only coarsely against the ungated register tree, which
starts behind nine delay buffers. The slow clock pins sat on leaves of the
slot line gates in the tracker, driven by BUFx16f over 13 to 19 pins, where
routing detours lengthen the leaf wires.

E8: trials of the ECO's detailed route
======================================

Both trials started from E7's ECO database on 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - router passes set one by one (``detailed_route -single_step_dr`` and
       ``drt::detailed_route_step_drt``), to skip the stock second and
       third passes over the whole die
     - stopped after 30 minutes in its first pass with DRT-0206 (broken
       connectivity on ``net17128``); dropped
   * - the clock nets' non-default rule removed before routing, stock
       passes up to the fourth
     - 1,486, 51, 17 and 3 markers after the four passes, 13 minutes 48
       seconds in all; the first pass took 6.5 minutes (22.6 before)

The non-default rule only guided the route stage. Once it is removed, the
kept clock wires are checked as sign-off checks them, and the router works
on the real markers alone. The ECO's detailed route now removes the rule
and runs up to eight passes.

E9: the ECO with its clock and slew steps
=========================================

Three steps joined the ECO stage ahead of its timing repair, each for one
of E7's misses:

- Port register clocks. A clock gate whose port registers arrive more than
  10 ps before the median of all port registers gets a BUFx4f ahead of its
  clock pin, one a round, up to four rounds. On R5 the first round
  delayed six gates (tile write input, index intake, the descriptor queue's
  head, table 3 and entries 0 and 1) and the second three, nine buffers
  in all, and the tile write registers moved from 343.6 to about 378 ps
  against a median of 385 ps.
- Clock leaves with slow edges. A clock net whose pins see more than 56 ps
  of slew at SS (about 51 ps at TT) is split along its longer side, and
  the half that moves gets a copy of the net's buffer on the same input.
  39 nets were split, 23 of them leaves of slot line gates.
- Slew on the extracted wires. Each net with a pin above 90% of the
  320 ps limit gets a BUFx6f for every 25 µm of its loads' spread, or one
  beside a weak driver whose loads stand together: 74 buffers on 54 nets.

The hold repair then had 598 endpoints to mend, most of them the west
input registers, whose clock now comes later than their ports' data, and
inserted 588 hold buffers. In all the ECO added 713 cells and routed 1,506
nets again.

The route and the flow's extracted timing of E9 (sign-off was not run on
it):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6184.
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 219.       (passes 2 to 15)
   ss  setup WNS    -20.9 ps  TNS     -286.0 ps  hold WNS    -21.7 ps  TNS     -459.0 ps
   ff  setup WNS    289.2 ps  TNS        0.0 ps  hold WNS    -40.2 ps  TNS    -5612.9 ps

The worst hold misses were scan links between slot line registers in the
tracker (``u_write_tracker.g_slot[8].line[23]`` at −40.2 ps), on leaves
that the clock step had split. The ECO's timer had no wires for the new
halves and the old wires of the leaves they came from, so it saw neither
the new arrivals nor the misses. The port register step did what it was
for. Measured by our own script on the flow's extraction, the port
registers of E9 arrived between 394.4 and 438.3 ps at SS, at most 27.4 ps
from their mean (E7: 61.3 ps at sign-off), although each added buffer
delayed its gate by about twice the 17 ps that the ECO had estimated. The
219 markers that the router could not take up lay around the new cells,
partly on the nets of the split leaves. The clock leaf step was taken out
again, so the clock-pin slew stays open for the tree stage of the next
full run.

E10: the ECO without the clock leaf step
========================================

E10 is E9 without the clock leaf step, with the router's passes capped at
eight. The ECO added 240 cells (9 clock delay buffers, 74 slew buffers,
154 hold buffers and 3 from ``repair_design``) and routed 526 nets again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3360.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.       (passes 5 to 8)
   ss  setup WNS    -17.3 ps  TNS      -20.6 ps  hold WNS      2.5 ps  TNS        0.0 ps
   ff  setup WNS    287.2 ps  TNS        0.0 ps  hold WNS    -10.3 ps  TNS     -338.2 ps

The route is nearly clean: two shorts on M2 remain. The timing misses are
again the first round's estimate. The hold misses lie on the west input
registers (``u_tile_write.input_row[0]`` at −10.3 ps from its port), whose
clock came later than the ECO had reckoned, and the setup miss is the pick
path (``u_drain.read_slot`` into ``u_drain.bank_read_row``) through a slew
buffer that the slew step put on one of its select nets, 65 ps at SS.
A second ECO round (``eco2``) now repairs the routed first round on its own
extracted wires.

E11: the second ECO round
=========================

``eco2`` reads the routed first round with the SPEF that ``eco_route``
extracted, runs the slew step and the timing repair again and routes what
changed (``eco2_route``). Its clock step is off, so the gates keep the
first round's delays. ``make eco2_route`` ran rounds one and two in a row
on 12 threads: the first round again gave exactly E10, and the second
added 178 cells (4 slew buffers, 173 hold buffers, 11 cells swapped to a
faster threshold voltage for setup) and routed 386 nets again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 445.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ss  setup WNS      4.3 ps  TNS        0.0 ps  hold WNS     11.7 ps  TNS        0.0 ps
   ff  setup WNS    287.4 ps  TNS        0.0 ps  hold WNS      2.9 ps  TNS        0.0 ps

``make signoff`` then streamed the GDS and judged E11. Slack, electrical
and DRC failed only because their rows in the pending list no longer had
anything under them (lines shortened):

.. code-block:: text

   FAIL  slack        fail pending/*: nothing fails under the pending row cupola_ssu:slack: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row cupola_ssu:electrical: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row cupola_ssu:drc: remove the row
   OPEN  clocks       fail slew/func/TT: 84.609 ps (at most 60), u_write_tracker.g_slot[35].line[0]$_DFF_P_/CLK; 62 of 9250 pins over
   OPEN  routing      fail opens: 33 of 51429 signal nets open: tw_data[510] (hold17708/A on M1 at 2.835 10.944 um does not reach port tw_data[510]), ...
   FAIL  parasitics   fail SS: 33 of 51388 loaded nets have no or partial parasitics (unrouted or open?): _02510_, _02780_, ...
   OPEN  lvs          fail opens: 33 of 51431 nets open: tw_data[510] ...
   PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - E7
     - E11
   * - setup SS, hold FF
     - +1.1 ps, +1.2 ps
     - +4.3 ps, +2.9 ps
   * - slew over 0.32 ns
     - 71 pins at SS
     - none
   * - port register skew at SS
     - 61.3 ps, 493 of 1,881 over
     - 28.6 ps, none over
   * - clock-pin slew at TT
     - 84.3 ps, 69 pins over
     - 84.6 ps, 62 pins over
   * - router's check, DRC
     - 1,486 markers, 77 DRC markers
     - none, none
   * - LVS
     - 31 shorts
     - 33 opens
   * - own checks
     - pass
     - pass

The 33 open nets belong to 11 cells that the second round's last setup
pass swapped to a faster threshold voltage. The stage removed the wires of
every net of a changed cell, but the incremental global route of the
second round gave guides only to nets that it had seen change, so these
nets went to the router with neither wires nor guides. In the first round
the same global route had given every net new guides, which is why E10
had no open net.

E12 and E13: guides for every net that is routed again
======================================================

E12 connected a pin of every touched net again, in both rounds, so that
the global router would take those nets up. It changed the first round's
guides, and the route went from 3,586 markers after its first pass and
121 after its second to 3,693 after its third, so it was stopped. Run on
the second round alone, the same step still left 33 nets without guides;
the stage now stops in that case, and it did.

E13 kept the wires of a cell swapped to another threshold voltage in the
same place from the second round on, and gave any touched net still
without guides the guides that the previous round left or saved: 10 nets,
seven port nets of ``tw_data`` and three nets of the first round's
markers. It ran the second round with the stage scripts directly in a
folder of its own, on E10's routed database from ``make`` and on 12
threads as ``make`` runs it. The router ended with no marker (381, 5, 1
and 0 after its passes), with setup +4.3 ps at SS and hold +2.9 ps at FF.
A sign-off run on it (``-D flow=``, stopped after the checks below) found
the port nets connected, but 27 of the kept wires did not reach their new
pins, because the threshold voltage variants' pins differ:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  lvs          fail opens: 27 of 51431 nets open: _07854_ (rebuffer16961/A on M1 at 155.925 47.330 um does not reach _49141_/A), ...

E14 therefore routes the nets of swapped cells again, like any other
touched net, and gives them the previous round's guides as well.

E14: nets of swapped cells routed again
=======================================

E14 is E13 with the nets of swapped cells routed again like any other
touched net. The second round gave 33 nets the previous round's guides,
and the router ended clean:

.. code-block:: text

   ECO: 178 cells added, 386 nets rerouted
   ECO: 33 nets take the previous round's guides
   [INFO DRT-0199]   Number of violations = 622.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   ss  setup WNS      4.1 ps  TNS        0.0 ps  hold WNS     11.7 ps  TNS        0.0 ps
   ff  setup WNS    287.3 ps  TNS        0.0 ps  hold WNS      2.9 ps  TNS        0.0 ps

E14 was streamed with the flow's ``gds`` target and judged by
``signoff run signoff/cupola_ssu.toml -D flow=build/eco8 -j 14 --record``.
The own checks ran on the same database with ``make`` and their database
variables pointed at it, and all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - E11 (``make signoff``)
     - E14 (``-D flow=``)
   * - setup SS, hold FF
     - +4.3 ps, +2.9 ps
     - +4.1 ps, +2.9 ps
   * - routing, LVS, parasitics
     - 33 open nets
     - clean
   * - port register skew at SS
     - 28.6 ps
     - 28.6 ps
   * - clock-pin slew at TT
     - 84.6 ps, 62 pins over
     - 84.6 ps, 62 pins over
   * - DRC, electrical, IR drop
     - pass, pass, 1.37%
     - pass, pass, 1.37%

The sign-off run on E14 ended ``SIGNOFF FAIL`` only because the pending
list still held the rows for routing, LVS and parasitics from E11, which
had nothing left under them. With those rows removed, the clock-pin slew
is the one open item. It was not run again after the removal. The drop map
in ``ir_macro_row.png`` is from E11, whose grid and drop equal E14's.

E15 to E17: ``make signoff`` on the final ECO scripts
=====================================================

E15 was ``make signoff`` on commit 5de5d0f in a fresh checkout, with the
stages up to routing taken from the build folder by their stamps. Since
4464491 changed ``eco.tcl``, both ECO rounds ran again. The first round no
longer gave E10: the first pass of its route ended with 3,656 markers
instead of 3,360, and eight passes left 135. The cause is the order of two
steps. 4464491 took the touched nets' wires up after the incremental
global route had ended rather than before, so the global router saw other
nets change and wrote other guides. The second round then stopped in its
route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tile_write.bank_write_row\[12\]$_SDFF_PP0_/SE does not have access point
   Error: eco2_route.tcl, 3 no saved guides for net9842

The route takes a net that stops it (here a branch of ``scan_en`` beside a
new cell) up again with its saved guides. In the second round most
untouched nets have no guides left, and the stage's guide file held none
for this one. The guide file of each round now carries the previous
round's guides for such nets (fad06ab). E16 ran the same chain with that
fix and got through the route, but on E15's first round the second round
also ended with 78 markers that eight passes could not take up, so it was
stopped during its sign-off run.

The first round now takes the wires up before its incremental global route
ends, as E10 did, and the second round after it, as E14 did (60e4a1f).
E17 is ``make signoff NUM_CORES=12`` on that commit. Both rounds gave
exactly E10 and E14:

.. code-block:: text

   ECO: 240 cells added, 526 nets rerouted                 (first round)
   [ERROR DRT-1231] Pin u_write_tracker.g_slot\[3\].row1\[3\]$_DFF_P_/SE does not have access point
   ECO route: net9917 routed again for u_write_tracker.g_slot\[3\].row1\[3\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 3360.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 4.       (passes 4 and 5)
   [INFO DRT-0199]   Number of violations = 2.       (passes 6 to 8)
   ECO: 178 cells added, 386 nets rerouted                 (second round)
   ECO: 33 nets take the previous round's guides
   [INFO DRT-0199]   Number of violations = 622.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
