==========
RTL freeze
==========

The RTL is frozen at the sources of commit d4992e0 (``rtl/``, last changed
there, with ``SLOTS`` = 59), and so is the outline below. Later changes to the
design come as the A1 patch in ``eco/``, applied to a copy, and leave these
sources as they are. From this freeze on, continuous integration also runs
the coverage check.

What the freeze rests on
========================

* The bench (twelve runs) passes on these sources, coverage is 624 of 624
  lines and 217 of 217 branches with no exclusion, and the mutant check
  catches 30 of 30 and 20 of 20 (record ``bench_coverage.rst``).
* The trial netlist of these sources reached detailed routing (run F1 of
  ``runs.rst``) with no global-route overflow and with setup met at SS on
  global-route parasitics.
* No run or test asked for an RTL change. The one target of the specification
  that the RTL could still move is the 100 ps of setup slack on the T2
  advance for the A1 spare gates. It is missed (44.4 ps at global route in
  F1, 6.0 ps in G4), and we do not restructure the tracker for it, because
  the A1 stall change enters the stall from the free count and the tile's
  last-row flag, which are registers. Paths from the free count through the
  T2 advance have 158.2 ps at global route in F1 (100.7 ps in G4). The miss stays listed in ``signoff/pending`` under
  ``a1-slack``.

Outline
=======

At RTL freeze the outline was computed from the synthesized netlist by the
floorplan stage of that time (``build/flow/reports/floorplan_sizing.txt``),
and these figures were then fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 5,877.0 µm²
   * - Scan swap increase (9,123 flops)
     - 665.1 µm²
   * - Spare allowance
     - 2.5%
   * - Area entering placement, A = (5,877.0 + 665.1) × 1.025
     - 6,705.6 µm²
   * - Macro row keep-out with halos, K
     - 3,168.1 µm²
   * - Free core area at 48%, A / 0.48 + K
     - 17,138.1 µm²
   * - Die (W = 2H)
     - 189.072 × 94.536 µm, 17,874.1 µm²
   * - Core, 1.08 µm margins
     - 186.894 × 92.340 µm, 17,257.8 µm²
   * - Row area
     - 14,057.1 µm²
   * - Starting utilization, A over the rows
     - 47.7% computed, 48.4% on the placed database

With a margin m of 1.08 µm on every side, H solves
(2H − 2m)(H − 2m) = A / 0.48 + K. The core height is then rounded up to whole
pairs of rows (0.54 µm), the die height to put an M4 track on the north edge
(a multiple of 48 nm plus 24 nm), and the core width down to whole sites
(54 nm). The placed figure is higher than the computed one because the tie
cells and the spare sets, which the allowance only estimates, are counted as
placed.
