===========================================
E26: the outline held at its frozen figures
===========================================

Fault
=====

The floorplan stage sized the die and core on every run from the
synthesized netlist. It summed the cell area, added the scan swap increase
and a 2.5% spare allowance, solved (2H − 2m)(H − 2m) = A / 0.48 + K for H
and rounded to pairs of rows, an M4 track and whole sites. Pins were then
spread along the edges of whatever outline came out. The only guards were
the floorplan check's W = 2H and the die area goal, which had a maximum and
no minimum.

With a synthesized cell area 0.7% below the freeze's (5,835 against
5,877.0 µm²), which a new Yosys or ABC or a change of the synthesis
settings can give, the stage's own arithmetic gives a die of
187.920 × 93.960 µm (17,657.0 µm²). W = 2H holds and the area is under the
maximum, so such a run would have signed off with every west and east pin
moved and the north pins shifted with W/2.

Fix
===

d50ffaf: the stage takes die 189.072 × 94.536 µm and core
186.894 × 92.340 µm (1.08 µm west and south margins) as given and keeps its
sizing record of the netlist. The floorplan check holds all four edges of
the die and of the core to those figures. The locked limits now hold
``die_area_um2`` from both sides, 17,874.0 to 17,874.2 µm².

The check was run on E26's placed database, where it passed, and on a copy
with the die set 108 nm narrower and 54 nm lower, where it failed:

.. code-block:: text

   die 188.964 x 94.482 um, core 1.080 1.080 to 187.974 93.420 um
   MISS die xMax 188.964 um, frozen at 189.072 um
   MISS die yMax 94.482 um, frozen at 94.536 um
   check_floorplan: 770 misses

The other 768 misses are the east and north pins, which no longer lie on
the moved edges.

The layout does not change
==========================

The frozen figures are the ones that the computation gave at RTL freeze and
on every run since. On E26's synthesized netlist the floorplan stage of
28d6b9c, which computed the outline, and that of d50ffaf, which takes it as
given, wrote byte-identical databases:

.. code-block:: text

   b706e294c7c79f6f594695b7cd48812f7ea0aecc7ea679bc2d12a36393e3502c  floorplan.odb (28d6b9c's stage)
   b706e294c7c79f6f594695b7cd48812f7ea0aecc7ea679bc2d12a36393e3502c  floorplan.odb (d50ffaf's stage)

The power grid stage's stamp lists that checksum, so every stage from the
power grid on has the inputs it would have had without the change. No ECO
or metal change script lost its purpose.

E26
===

E26 is the flow at d50ffaf from synthesis in an empty build folder, at
12 threads (synthesis at 00:11, GDS at 02:41). Its checkout lies at E25's
path, and every stage gave E25's figures:

.. code-block:: text

   cts      952 hold cells; ss setup WNS +5.8 ps, ff hold WNS +10.0 ps
   groute   ss setup WNS +30.1 ps, ff hold WNS +5.0 ps
   route    9 markers; ss setup WNS -17.6 ps, ff hold -6.3 ps
   eco      98 cells added, 176 nets rerouted; 9 markers after its route
   eco2     8 cells added, 36 nets rerouted; 0 markers after its route
   eco3     nothing to change; route skipped
   final    ss setup WNS +7.2 ps, ff hold WNS +3.1 ps (flow timing)

Sign-off
========

``make signoff`` at d50ffaf (``SIGNOFF_JOBS=8``, ``A1_SIGNOFF_JOBS=7``)
signed off A0 on E26 from 02:41 to 04:23: **SIGNOFF PASS** for
``cupola_ssu``, 28 checks passed and 6 not applicable. The die area goal
now reads from both sides:

.. code-block:: text

   goals die_area_um2/min | 17874 (at least 17874) | pass
   goals die_area_um2/max | 17874 (at most 17874) | pass
   goals macro_power_mw   | 74.006 (at most 74.05) | pass

.. list-table:: A0 on E26, sign-off figures
   :header-rows: 1

   * - Figure
     - E26
     - E24 (ca8f88a)
   * - setup, ``func`` SS
     - +7.2 ps
     - +3.7 ps
   * - hold, FF
     - +3.1 ps
     - +3.6 ps
   * - setup, ``shift`` SS
     - +740.2 ps
     - +750.1 ps
   * - port registers from the mean, SS
     - 30.8 ps
     - 30.8 ps
   * - clock pin slew, TT
     - 31.4 ps
     - 35.9 ps
   * - IR drop, VDD and VSS
     - 9.28 and 7.90 mV
     - 9.24 and 8.60 mV
   * - clock, sequential, combinational, macro power
     - 7.88, 8.17, 6.14, 74.01 mW
     - 7.87, 8.18, 6.00, 74.07 mW
   * - total power, and less the clock network
     - 96.20 and 88.32 mW
     - 96.12 and 88.25 mW
   * - mean clock latency, register skew
     - 0.367 and 0.070 ns
     - 0.363 and 0.062 ns
   * - placed cells, cell area
     - 46,229, 7,539.9 µm²
     - 46,188, 7,534.3 µm²

The own checks of A0 all passed: floorplan (die 189.072 × 94.536 µm,
core 1.080 1.080 to 187.974 93.420 µm), utilization 48.7% at placement
and 53.6% final, clock-path transition 44.6 ps at SS and 28.7 ps at FF on
12,863 tree pins, four-state reset on the RTL and the final netlist, scan
shift through 17 of 17 chains, A1 readiness, A1 slack (T2 advance 159.5 ps,
STATUS read 2,561.3 ps), SLVT 8.23% and spares 2.55% with a full set in
32 of 32 windows.

A1 on E26
=========

Beside A0's sign-off, ``make signoff`` ran the A1 stage on E26's final
database: 16 spare gates and 3 spare flops used, 46 nets routed, no router
marker, flow timing +7.2 ps setup at SS and +3.1 ps hold at FF, T2 advance
+97.5 ps, STATUS read +2,467.7 ps, held flag +664.0 ps, and in mode
``shift`` +747.1 ps setup at SS. A1's sign-off had passed 22 checks when
that work stopped after 2 h 45 min, with the gate-level bench still
compiling beside the other runs.

``make signoff-a1`` was then run alone in the same build folder, from a
checkout of 1d154db (later commits than d50ffaf change documents, records
and one comment only) with ``A1_SIGNOFF_JOBS=12``, from 06:35 to 09:25.
The A1 stage's stamp was unchanged, so its database of the first run was
used as it stood. The sign-off took 2 h 0 min, most of it the gate-level
compiles, and the views with their checks took 48 min more.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 6792 s
   PASS  gatesim      24 of 24 items passed, 7075 s
   PASS  mutants      2 of 2 items passed, 7103 s
   PASS  ir           2 of 2 items passed, 7206 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS cupola_ssu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: A1 against A0 on E26, sign-off figures
   :header-rows: 1

   * - Figure
     - A1
     - A0
   * - setup, ``func`` SS
     - +7.2 ps
     - +7.2 ps
   * - hold, FF
     - +3.1 ps
     - +3.1 ps
   * - setup, ``shift`` SS
     - +747.1 ps
     - +740.2 ps
   * - port registers from the mean, SS, TT, FF
     - 30.8, 22.9, 18.2 ps
     - 30.8, 22.9, 18.2 ps
   * - clock pin slew, TT
     - 31.4 ps, 9,163 pins
     - 31.4 ps, 9,163 pins
   * - IR drop, VDD and VSS
     - 9.26 and 7.88 mV
     - 9.28 and 7.90 mV
   * - clock, sequential, combinational, macro power
     - 7.86, 8.10, 6.08, 74.01 mW
     - 7.88, 8.17, 6.14, 74.01 mW
   * - total power, and less the clock network
     - 96.06 and 88.19 mW
     - 96.20 and 88.32 mW
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     -
   * - equivalence with the patched RTL
     - 9,161 registers, 672 outputs, 1,312 macro inputs
     -
   * - mutants, coverage
     - 30 of 30, lines and branches 100%
     - 100%, 100%

The power figures come from each stepping's own workload run, so they
differ by the activity of A1's stall rule as well as by its gates.

A1's own checks then passed. The layer comparison found no difference on
any of the 16 base layers (well to V0, SDT and the threshold layers) and
the same 278,108 placed cells in both GDS files, in 219 s. The scan shift
passed all 17 chains of A1's netlist (9,163 flops, 1,572 shift cycles).
The hand-off views of both steppings were built and both ``views-check``
runs passed: the parent session at SS and FF, the views against flat timing
in both modes at both corners, and the LEF pins against the GDS (1,571 of
1,571). On A0's views the parent session gives ``clk`` insertion of 247.1
to 431.3 ps at SS and 145.5 to 247.2 ps at FF, and its east capture
registers, clocked at the midpoint of that range, miss hold on
``st_valid`` by 3.5 ps at SS and 22.7 ps at FF and on ``st_data[511]`` by
12.7 ps at FF. The check loads and times the views and does not judge these
slacks. The integration notes, section Clocks, give E19's figures
(24.1 and 29.8 ps at FF) and were not rewritten for E26.

Not run on E26: ``signoff run --release``, so E26 is not a release.
