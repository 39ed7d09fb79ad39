=======================================================
E19: spares sized for the final area, ECO port timing
=======================================================

E18, the whole run of R7, left two misses. Setup at SS in ``func`` was
−19.0 ps on three endpoints, from ``td_valid`` to the enables of the
descriptor table clock gates, and the spares came to 1.90% of the final cell
area with window 4 0 lacking a spare BUF. Both had causes in the flow rather
than in the design, and E19 is a whole run from the spares stage with both
fixed.

ECO port timing
===============

The ECO rounds timed the failing path at −9.8 ps while sign-off timed it at
−19.0 ps, so the rounds saw nothing left to repair. Both read the same
extracted wires, and the whole gap was on the launch side of the input delay:

.. code-block:: text

   flow (eco3)   619.42  clock network delay (propagated)   360.00  979.42 v input external delay
   sign-off      0.6286 ^ spare_3_2_2_flop/CLK               0.3600  0.9886 v input external delay

The port budgets count from the mean clock arrival, and ``at_mean_arrival``
picks the register nearest that mean when the constraints are read. The ECO
script read the constraints before the parasitics, so the register was
picked on unloaded wires and stood 9 ps before the mean on the real ones.
Input paths looked 9 ps shorter than they are, and output paths 9 ps longer.
Sign-off reads the parasitics first, as the views script already did.

Commit d13dbae reads the parasitics before the constraints in the ECO rounds,
and again after them. A round on E18's final database (E18b, run by hand in a
folder of its own, not a flow result) then started from exactly sign-off's
figure and closed it by resizing four cells:

.. code-block:: text

   ss  setup WNS    -19.0 ps  TNS      -26.0 ps  hold WNS     20.0 ps
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   final |  0 |  4 |  0 |  0 |  0 |  +0.0% |  2.373 | ...

Its route left no marker, and sign-off's timing group on it
(``--only timing``) passed every item but the stale pending row: setup at SS
in ``func`` +2.4 ps, hold at FF +3.1 ps.

The route and global-route stages still read their constraints before their
parasitics, so their reports carry the same offset on port paths. They
repair with 30 ps of margin and only report after routing, so they were left
as they are.

A step that took hold cells off paths still short of setup was written and
tried on E18 before it reached a run. ``remove_buffers`` with a list of two
instances removed 17,005 buffers, so the step was taken out again
(7f50014). The rounds do not need it once they see the true slack.

Spares
======

The spares stage sized its sets at 2.5% of the cell area it saw, 6,573 µm²
on E18. The tree, repair and hold buffers then grew the cells to 8,850 µm²
(spares aside), 1.35 times as much, and the share fell to 1.90%. The BUF
spares of window 4 0 stood at the window's west edge, were left free after
the place stage and moved 0.5 to 0.9 µm into window 3 0 during the tree
stage's legalization.

Commit 9627749 sizes the sets for 1.35 times the stage's area (161 sets
instead of 119, five in each window), keeps each run 1 µm inside its
window, and fixes every spare once the place stage has legalized it.

E19
===

E19 ran ``make gds`` in a fresh checkout from the spares stage on, at 12
threads, with the stages up to the scan swap taken from E18 (their stamps
matched). It started at 9627749; the checkout moved to d13dbae while the tree
stage ran and to 7f50014 during the route, before the ECO stage began.

.. code-block:: text

   spares   161 sets (5 a window, 1 window one more), 1,941 cells, 230.7 um2, 3.39% of the stage's area
   place    6,887.4 um2 of cells, 49.0% of the rows; every window holds a full set
   cts      ss setup WNS  -1.5 ps  hold 21.4 ps   ff hold  5.4 ps   (placement estimate)
   groute   ss setup WNS  14.6 ps  hold 26.7 ps   ff hold  5.3 ps   no overflow
   route    9 markers after 1 h 56 min; ss setup WNS -55.0 ps, ff hold -7.2 ps (extracted)
   eco      11 clock gate delays, 15 clock slew buffers, 108 slew buffers, 22 resized, 55 hold cells; 196 cells added
   eco_rt   269 markers (100 shorts, 65 end-of-line keep-outs, 54 cut spacing), spread over the core
   eco2     2 resized, 11 hold cells; 166 nets routed again, marker nets among them
   eco2_rt  1 marker; ss setup -5.6 ps on u_write_tracker.t1_hit_same_tile[46] (timed after the
            fact with the parasitics read first), ff hold +2.5 ps

The first round's route ended with far more markers than on E18 (35), mostly
where new cells stand beside kept clock and signal wires. The second round
routed their nets again and left one. Its route moved an internal tracker
path from the round's +2 ps to -5.6 ps, which the third round, a marker-only
reroute until then, could not repair. Commit 669030b makes the third round a
timing round like the second, which also takes the second round's marker
nets, and the flow restarted there (``make signoff`` at 669030b).

The third round found the tracker path at -5.6 ps, as timed after the
second round's route, and closed it with a pin swap. It added two slew and
two hold cells and routed 11 nets again, to no marker:

.. code-block:: text

   eco3     ss setup WNS -5.6 ps before; 1 pin swap, 2 slew buffers, 2 hold cells; 11 nets routed again
   eco3_rt  0 markers; ss setup +1.3 ps, ff hold +3.3 ps (parasitics read before the constraints)

Sign-off
========

``make signoff`` at 669030b ran A0's sign-off beside the A1 stage. A0 failed
only on the two pending rows that E18 had left (``slack`` passed every item
but its row), so the run was stopped, the rows were removed, and ``make
signoff-a0 SIGNOFF_JOBS=10`` ran A0's whole sign-off and own checks again on
the same database.

At f21a7a2 A0 gave SIGNOFF PASS, with every own check passing:

.. code-block:: text

   SIGNOFF PASS cupola_ssu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack        36 of 36 items passed     setup func SS +1.3 ps, shift SS +760.8 ps; hold FF +3.3 ps
   clocks       16 of 16 items passed     port registers 33.9 ps from the mean at SS; clock pins 27.7 ps at TT
   ir           2 of 2 items passed       VDD 12.8 mV (1.83%), VSS 9.46 mV (1.35%)
   routing      5 of 5 items passed       0 of 55,206 signal nets open, 0 shorts

.. list-table::
   :header-rows: 1

   * - Figure
     - E18
     - E19
   * - setup, ``func``, SS (sign-off)
     - −19.0 ps (3 endpoints)
     - +1.3 ps
   * - hold, FF
     - +2.7 ps
     - +3.3 ps
   * - port registers from the mean, SS
     - 40.8 ps
     - 33.9 ps
   * - clock-pin slew, TT
     - 23.7 ps
     - 27.7 ps
   * - placed cells
     - 55,151
     - 55,723
   * - cell area
     - 9,021.0 µm²
     - 9,080.8 µm²
   * - spares
     - 1.90%, 31 of 32 windows
     - 2.54%, 32 of 32 windows
   * - static IR, ``VDD``
     - 10.44 mV (1.49%)
     - 12.80 mV (1.83%)
   * - route markers after the last ECO round
     - 0
     - 0

A1 on E19
=========

The A1 stage took 15 spare gates and 3 spare flops and routed 45 nets to no
marker, and A1's sign-off passed every check but ``slack``: setup at SS in
``func`` was -59.9 ps (TNS -1,699 ps) on reset paths into clock gate
enables, which A0 meets with 27.4 ps to spare.

.. code-block:: text

                                       A0 (E19)   A1 (E19)
   u_core_reset_sync.reset/QN  load     1.3 fF    14.6 fF
                               delay   60.2 ps   124.3 ps
   u_drain.u_swizzle_gate/ENA  slack  +27.4 ps   -59.9 ps

The held flag's AO22 takes the core reset on two pins, and the script
connected them to the reset synchronizer's QN, the root of the reset tree.
The spare set it used stood about 50 µm from the synchronizer, so the new
wire loaded the root with 13 fF. On E18 the A1 stage met these paths. The
script now takes the reset through a spare buffer beside the synchronizer
(``spare_2_3_3_buf``). ``make a1`` with it on E19 took 16 spare gates and 3
spare flops and routed 47 nets to no marker; its own timing shows the A0
paths alone at the top (internal +1.28 ps, the same as A0's sign-off), the
T2 advance path +25.3 ps, the STATUS read +2,483.6 ps and the held flag
+652.9 ps. The A1 stage times port paths with the constraints read before
the parasitics, so its -15.5 ps on ``td_mask[24]`` to ``zero_mask_event`` is
the reference offset described above (A0's sign-off has the path positive).
A1's sign-off was then run on this database (``signoff run
signoff/cupola_ssu_a1.toml -j 8 --record -D flow=build/flow_a1_fix -D
a0=build/flow`` at 4560304, with the A1 row taken out of the pending list).
Every check that finished passed: lock, placement, size, structure, grid,
crossings, design, frozen, parasitics, electrical, slack (setup at SS in
``func`` +1.3 ps, hold at FF +3.3 ps), corners, LVS and equivalence. The
bench, gate-level, mutant, power, IR, DRC, routing and clock checks were
still running after 80 minutes, held up by two netlist compiles, and the run
gave no verdict before this record was written. The layer comparison with
A0 (16 base layers, 235,057 cells, 82 s), the scan shift of A1's 17 chains
and both steppings' views with ``views-check`` and ``views-check-a1`` passed
on the same databases.

Not run or left open
====================

* A whole A1 sign-off run with the fixed script, and therefore the release.
  Both were made later on this database (record S1: sign-off of both
  steppings, release 1.0).
* A single uninterrupted ``make signoff`` from a clean checkout: A0's verdict
  came from ``make signoff-a0`` after the stopped ``make signoff``, on the
  same database. Made later in S1.
* The route, global-route, ECO-route and A1 timing reports still read their
  constraints before their parasitics. They are reports only, and sign-off
  and the ECO rounds time port paths correctly.
* Why the first ECO round's route left 269 markers where E18's left 35 was
  not analysed to the end. The router's marker report, read after the run,
  puts 185 of them in the macro row (below y = 40 µm), 157 on nets that the
  round itself created (mostly slew buffer nets), 49 on clock nets and 19
  against a register file's obstruction. So most of them stand where the
  round put slew buffers in the channels between and beside the register
  files. The round's buffer count on E18 was not compared. The second and
  third rounds cleared them.
* The ECO rounds repair setup to 2 ps over their estimate, and each route
  after them moved slack by up to 8 ps. A larger margin was not tried,
  because it changes every round.
