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
