===========================================
S1: sign-off of both steppings, release 1.0
===========================================

S1 is ``make signoff`` at commit c93591d on the E19 database, followed by
``signoff run --release`` on both configurations. It is the first run in
which one ``make signoff`` gave SIGNOFF PASS for A0 and A1 together with
every own check passing. Before it, A0's verdict on E19 came from ``make
signoff-a0`` after a stopped ``make signoff``, and A1's sign-off with the
fixed A1 script had no verdict.

The run
=======

The checkout was fresh at c93591d, with its build folder kept from E19. Every
flow stage up to ``gds`` had a matching stamp, so none ran again, and the A0
views were current. The A1 stage ran again, because the folder still held
the A1 made with the script before b67605a, and with it A1's views.

.. code-block:: text

   make signoff                         10:54 to 13:45 (2 h 51 min), exit 0
     signoff-a0  -j 8   SIGNOFF PASS cupola_ssu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                        own checks: floorplan-check utilization clock-slew xcheck-rtl xcheck-netlist
                                    scan-shift a1-readiness a1-slack slvt spares-check, all pass
     signoff-a1  make a1 (about 25 min), then -j 6
                        SIGNOFF PASS cupola_ssu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                        views a1, then own checks: layer-compare a1-scan-shift views-check views-check-a1, all pass

A0's sign-off gave its verdict at 12:07, 73 minutes after it started, and
its own checks had finished by 12:27. A1's sign-off started after the A1
stage and its mutants finished last, 2 h 13 min later. In both, the builds
of the netlist simulators for the bench, gate-level and mutant checks,
which ran one after another, took most of the time.

The A1 stage made the same change as in E19's trial with the fixed script:

.. code-block:: text

   spares   16 gates and 3 flops, 47 nets, 0 router markers
   func SS  T2 advance +25.3 ps, STATUS read +2,483.6 ps, held flag +652.9 ps
   shift    SS setup +760.0 ps, FF hold +6.6 ps
   scan     17 chains as in A0, 16 of 568 or 569 flops on clk and one of 194 on pclk

Its own timing report gives −15.5 ps at SS on A0's paths, where sign-off
gives +1.3 ps, because the A1 stage reads the constraints before the
parasitics (listed as open in the README).

After the run, ``make layer-compare LAYER_PICTURE=runs/a1_changes_s1.png`` drew the wiring
that A1 added (red) and took up (blue) over A0's cells, in the 120 × 46 µm
window around the change: 1,337 shapes added and 513 taken up on M1 to M7.

.. image:: a1_changes_s1.png

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - setup at SS, ``func``
     - +1.3 ps
     - +1.3 ps
   * - setup at SS, ``shift``
     - +760.8 ps
     - +760.0 ps
   * - hold at FF, both modes
     - +3.3 ps
     - +3.4 ps
   * - port registers from the mean, SS
     - 33.9 ps
     - 33.9 ps
   * - clock-pin slew, TT
     - 27.7 ps
     - 27.7 ps
   * - IR drop, ``VDD`` and ``VSS`` (estimates)
     - 12.80 and 9.46 mV
     - 12.73 and 9.38 mV
   * - power at the workload, TT
     - 106.3 mW
     - 106.1 mW
   * - rows per 1,000 cycles at the bound, +1 and +2 cycles
     - 1,000, 992, 981
     - 1,000, 982, 966
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - layer comparison with A0
     -
     - clean, 16 base layers, 235,057 placed cells, 81 s
   * - scan shift
     - 17 of 17 chains, 9,292 flops
     - 17 of 17 chains, 9,292 flops
   * - parent session and pin check of the views
     - pass at SS and FF, 1,571 pins
     - pass at SS and FF, 1,571 pins

A1 gives fewer rows at one and two cycles past the round-trip bound than
A0, as expected, since it keeps the last slot for a tile's last row. The
bound itself still gives 1,000.

The equivalence check notes for both steppings that 31 of 29,471 compare
points (the acknowledge counter's mask byte counts) rest on 20,000 random
cycles rather than a proof. It passes the check, and the note stands as the
tool printed it.

Release
=======

``signoff run signoff/cupola_ssu.toml --release -j 8`` at c93591d gave
SIGNOFF PASS (29 passed, the record check among them, 19 of 19 figures
within 2% of ``runs/signoff.csv``) in 56 minutes. The figures of both
steppings were then committed as b68f279, which changes nothing else that
the flow or sign-off reads, and A1's release run was made there:

.. code-block:: text

   signoff run signoff/cupola_ssu_a1.toml --release -j 12 -D flow=build/flow_a1 -D a0=build/flow
   ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cupola_ssu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 71 minutes. A second release run of A0, at b68f279 on four cores
beside it, passed as the first had:

.. code-block:: text

   signoff run signoff/cupola_ssu.toml --release -j 4
   ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cupola_ssu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1 h 53 min, most of it in the netlist simulators' builds on four
cores.

Not run
=======

The flow was not rebuilt from synthesis in this run. Its stages up to the
scan swap were made in E18 and the rest in E19, and their stamps, which hash
each stage's inputs, matched c93591d. From an empty build folder the flow
to GDS would take about five hours at 12 threads, by the stage times of E18
and E19, and ``make signoff`` about three more. That rebuild was not made
for the release.
