================
Detailed routing
================

Runs R1, R2 and F1 take the design through detailed routing. R1 and R2 start
from the G4 database, F1 is the whole flow again from the floorplan at commit
3397f6c. All three route at M2 to M7 with the router's default settings.

North pins left open (R1)
=========================

R1 routed G4 as it stood. The first iteration ended at 17,561 violations
after 34 minutes, and the router then stopped on four north pins that it had
reached but could not join:

.. code-block:: text

   Error: apb_paddr[2] 1 pin not visited #guides = 9
   Error: apb_prdata[26] 1 pin not visited #guides = 8
   Error: apb_prdata[0] 1 pin not visited #guides = 21
   Error: pclk 1 pin not visited #guides = 16
   [ERROR DRT-0206] checkConnectivity error.

The north pins were M4 rectangles spaced evenly along the edge with no regard
to the M5 tracks. The V4 that reaches such a pin from M5 needs 23 nm of M4 on
each side of its track. The four pins had their centres 20 to 26 nm from the
nearest track (offset 20 or 26 of a 48 nm pitch), so a pin 84 nm wide held that
enclosure on neither of its two tracks. The floorplan now centres every north
pin on an M5 track and makes it 192 nm deep (commit 3397f6c). Before, the
route stage redrew the pins taller, which the floorplan and the global route
never saw.

R2 repeated R1 with the pins snapped in the route stage. It was stopped in
its second iteration (about 9,300 violations at 90%) to leave the memory to
F1, since both runs together took 42 of the 47 GB.

Full flow (F1)
==============

F1 rebuilt every stage from the floorplan with the fixed pins. Its global
route had no overflow (M2 53%, M3 51%, M4 41%, M5 30%, M6 39%, M7 12% of the
reduced capacity). The router's iterations, on eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Minutes
   * - 0
     - 24,958
     - 31
   * - 1
     - 6,351
     - 52
   * - 2
     - 5,301
     - 42
   * - 3
     - 866
     - 35
   * - 4
     - 413
     - 23

Most of the first iteration's markers are on M2 to M4 (end-of-line keep-out,
spacing and shorts). The router's report after iteration 5 (255 markers)
puts every one of them in a 40 × 20 µm patch at x = 80 to 120 µm,
y = 50 to 70 µm, in the middle of the tracker cluster, among the slot
tables' clock gates and their gated clock nets. The global route leaves M4 to
M7 reduced by only 0.1 there (the platform's own flow uses 0.25), because
0.2 overflowed at the staging banks' pin edges in G1. We have not yet tried a
larger reduction over the tracker alone.

F1 ran on to 0 markers in 13 iterations and 5 h 41 min. The last eight
iterations, from 413 markers down, took two and a half hours, mostly on one
thread (iteration 9 used 45 minutes of CPU in 44 minutes). The fill step
then stopped on DPL-0050, because only the LVT fillers were listed and the
rows hold RVT and SLVT cells as well, and the database was never written.
The route stage now lists the fillers of all three threshold voltages and
writes ``route_unfilled.odb`` before fill.

Route in two stages (R3, E1)
============================

R3 routes F1's global-route database again with the router stopped after
iteration 5 (``-droute_end_iter 5`` runs iterations 0 to 5). The router is
deterministic at a fixed thread count, and R3 gave F1's marker counts
exactly. It ran beside the experiments of the tracker record, so its
iterations took up to a fifth longer than F1's.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Minutes (R3)
   * - 0
     - 24,958
     - 36
   * - 1
     - 6,351
     - 53
   * - 2
     - 5,301
     - 50
   * - 3
     - 866
     - 41
   * - 4
     - 413
     - 26
   * - 5
     - 255
     - 21

The 255 markers that R3 leaves are those of F1's report after iteration 5,
in the tracker patch::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0     10      0     12      0      3      0
   EOL                  8      3      0      6      0      2      0      0
   Metal Spacing        9     22      0     25      0     15      0      2
   Recheck              9      2      0      0      0      0      0      0
   Short               11     12      0     10      0      8      1      6
   eolKeepOut          30     12      0     22      0      9      0      6

With extracted parasitics, R3 has setup to spare at both corners (SS
+103.8 ps) and misses hold by up to 57.2 ps at SS and 48.5 ps at FF, mostly
at the write inputs of staging banks 6 and 7 and on scan links::

   ss  setup WNS    103.8 ps  TNS        0.0 ps  hold WNS    -57.2 ps  TNS    -1029.8 ps
   ff  setup WNS    336.9 ps  TNS        0.0 ps  hold WNS    -48.5 ps  TNS    -7450.1 ps

The ECO stage (E1) was to repair setup and hold on the extracted database,
route the nets it touched with one more pass of the router, and fill. It
found no setup miss and 1,242 hold endpoints, and its hold repair reached
iteration 310 (WNS −9.95 ps, TNS −1,127 ps, about 60 delay cells) in four
minutes. It then ran for twenty minutes more on one thread without a new
line, while the incremental global route behind the repair went back to
congestion iterations and dropped the non-default rule of 33 clock nets of
the slot tables::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_write_tracker.g_slot\[23\].line_clk

We stopped E1 there, 29 minutes in, so that the sign-off run could be made
on R3's database the same day. R3's ``route.odb`` was written out as
``final.odb``, ``final.def`` and ``final.v`` by hand in ``build/r3`` and
streamed with the flow's own ``gds`` recipe (``make gds FLOW_DIR=build/r3``
with the ECO stage taken as made). The sign-off configuration takes that
folder with ``-D flow=build/r3``. ``make signoff`` runs E1 and would not
give this database, so its results differ from the run recorded here.

The ECO's repair must not wait on a congested incremental global route.
Hold is the larger part of it (1,242 endpoints at FF), so more of it
belongs in the global route stage, where R3's misses at the banks' write
inputs were not seen with global-route parasitics.
