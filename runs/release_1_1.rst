=====================================================
E24 and S2: the flow and sign-off of release 1.1
=====================================================

E24 is the flow of release 1.1 from an empty build folder, at 12 threads,
made in parts whose stamps matched at each hand-over. The stages up to the
scan swap were built for E22 at f0cad4a, the spares stage to the first ECO
round at 0cda71f, and the first ECO round's route onwards at 34d6dbb,
after two faults of the ECO route stage had been fixed (below). Nothing
upstream of a stage changed at a hand-over, so each stage's result is the
one that the release commit gives.

The flow
========

.. code-block:: text

   spares        169 gate sets and 40 spare flops (32 on clk, 8 on pclk), 192.0 um2, 2.84% at the stage
   cts           952 hold cells; ss setup WNS +5.8 ps, ff hold WNS +10.0 ps
   groute        no overflow, 608.5 mm; ss setup WNS +30.0 ps, ff hold WNS +7.4 ps
   route         3 markers; ss setup WNS -11.0 ps (TNS -28.8 ps), ff hold -0.5 ps
   eco           71 slew buffers; 83 cells added; ss +3.7 ps, ff +3.5 ps before its route;
                 4 markers after its route (in a new session, below)
   eco2          6 cells added, 17 nets rerouted; 0 markers
   eco3          nothing to change; route skipped
   final         46,188 cells, 7,534.3 um2; flow timing ss +3.7 ps, ff hold +3.7 ps

The first ECO route
===================

The first ECO round's route stopped in its pin access, as R5's once did, on
a scan input's enable pin whose net kept its old wire:

.. code-block:: text

   [ERROR DRT-1231] Pin u_drain.st_data\[379\]$_SDFF_PP0_/SE does not have access point
   ECO route: net9956 routed again for u_drain.st_data\[379\]$_SDFF_PP0_/SE

The stage then took the wire off that net (a branch of ``scan_en`` with 35
pins), gave it its guides back and called the router again in the same
session. The second call began with 4,187 markers and stopped at 1,899
after its seven passes, most of them shorts between the round's new nets
and kept wires, spread over the whole band. E22's first ECO route, one call
on a round of the same size, had begun at 2,644 and ended at 8. The second
round's route stopped on the same pin, and its second call began at 19,607
markers and stood at 9,186 after two passes, so the run was stopped there.
Nothing near the pin had moved between the route stage and the ECO round.

The retry now runs in a new session (a4fbf04). The stage writes the
database with the net reset, and starts itself again on it in another
OpenROAD process. On E24 that session began at 2,292 markers and ended
at 4:

.. code-block:: text

   ECO route: attempt 2 in a new session
   [INFO DRT-0199]   Number of violations = 2292.
   ...
   [INFO DRT-0199]   Number of violations = 4.

The cause inside the router was not looked for. Two calls in one session
after a failed pin access are what the stage no longer makes.

With the retry fixed, the second round added 6 cells and routed 17 nets to
0 markers, and the third round found nothing to change. Its route then
stopped, because a round without a changed net leaves the router no guides:

.. code-block:: text

   ECO: 0 cells added, 0 nets rerouted
   [INFO DRT-0157] Number of guides:     0
   [ERROR DRT-0626] Guide loading failed.

E22's and E19's third rounds had each changed a few cells, so the case had
not come up. A round without guides now skips the router and keeps the
previous round's wires (34d6dbb). Both fixes are in the ECO route stage,
which every ECO round's route sources, so E24 ran again from the first
ECO round's route.

.. figure:: e24_clock_tree.png

   E24's ``clk`` tree (red trunk, orange upper passes, blue lower levels,
   green leaf nets) and ``pclk`` tree (purple) over the floorplan at global
   route (``make tree-picture``).

The A1 stage on E24
===================

``make a1`` on E24's final database, in ``make signoff`` at ca8f88a,
stopped before it changed anything:

.. code-block:: text

   Error: a1_eco.tcl, 459 two inputs of _67137_ could be the merge hit

The stage finds the T2 advance anchor's OR3 and tells its three inputs
apart: the one on ``t1_valid``'s QN, the one whose fan-in reaches the free
count, and the merge hit. On E24 the tree stage's setup repair had put two
buffers (``rebuffer10381``, ``rebuffer10380``) between ``t1_valid``'s QN and
the OR3, so the first input no longer matched the register's net and was
counted as a second merge hit. The inputs are now compared ahead of any
buffers (8971fe5).

The next try stopped at the incremental global route:

.. code-block:: text

   Error: a1_eco.tcl, 635 _05269_ is to be routed and has no guides

``_05269_`` is the scan input net of the first synchronizer stage of the
held flag (``spare_5_3_0_apb_flop``). On 1.1's chains the second stage's
spare flop already follows the first in chain 16. The stage moves the
first stage out of its chain place and in again ahead of the second, so
the second joined the first stage's scan input net and then left it again
for the first stage's QN. The net ended on its own pins, its wire had been
taken up with the pin moves, and the global route, seeing no change, gave
it no guides.

The first fix kept the wire of a net whose pins came back to the same set
(074ed30). The A1 stage then routed to 0 markers, but A1's sign-off found
the net open, because the pin moves had already taken its wire:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 236 s
         fail opens: 1 of 45972 nets open: _05269_ (u_apb_regs.g_status_sync[0].u_status_sync.data_out$_DFF_P_/QN
         on M1 at 143.057 91.026 um does not reach _41012_/A)

That run was stopped. The stage now leaves the chain as it is when the
second stage already follows the first alone, and it stops when a signal
net is left without a wire after its route (30a025f), as the ECO rounds
do. On the A1 database of 074ed30 that check stops with
``1 nets without wires after the route: _05269_``.

``make signoff-a1`` at 30a025f then ran the stage again (12 threads):

.. code-block:: text

   A1: 1730 unused spare cells
   A1: 46 nets to route
   route    107 markers after the first pass, 0 after the last; no net without a wire
   func SS  T2 advance +87.5 ps, STATUS read +2,478.6 ps, held flag +664.7 ps
   shift    SS setup +749.7 ps, FF hold +9.5 ps
   scan     17 chains as in A0, 560 or 561 flops on clk and 194 on pclk

It used 16 spare gates and 3 spare flops, as on E19 and E22. The T2
advance keeps more slack than on E19 (+25.3 ps) and E22 (+8.2 ps). ``make
layer-compare`` between E24 and this A1 passed: 16 base layers and 278,382
placed cells equal, in 96 s. The picture shows the wiring that A1 added
(red) and took up (blue) in the 123 × 47 µm window around the change,
1,400 shapes added and 527 taken up on M1 to M7.

.. image:: a1_changes_e24.png

A0's sign-off on E24
====================

``make signoff`` at ca8f88a (``SIGNOFF_JOBS=8``), on the E24 flow with
every stage current, ran A0's sign-off and own checks from 14:22 to 15:48.
Its A1 part stopped in the A1 stage (above), and A1 was signed off apart
at 30a025f. A0's verdict:

.. code-block:: text

   FAIL  goals        11 of 12 items passed, 0 s
           fail macro_power_mw: 74.069 (at most 74.05)
   SIGNOFF FAIL cupola_ssu (not signed off): 27 passed; failed: goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own check floorplan-check, utilization, clock-slew, xcheck-rtl, xcheck-netlist, scan-shift,
   a1-readiness, a1-slack, slvt, spares-check: pass

Every other check passed, with the sequential power row already taken out
of the pending list. The macro power miss is 0.019 mW. By sign-off's
instance report it is the output switching of staging bank 5, 0.026 mW
against 0.005 mW on E22, while the other eight macros moved by less than
0.001 mW together. Each bank output drives one read-data AND2. E24 placed
bank 5's 64 gates in the pin channel between banks 4 and 5 but spread up
it, a median 10.9 µm from their pins (E22 3.1 µm, farthest 47.3 against
24.0 µm). The capture registers that these gates feed sit 20 to 50 µm
east in both runs. The goal stands in ``signoff/pending`` with this cause.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's name)
     - 1.0 (E19)
     - E22
     - E24
     - Goal
   * - ``clock_power_mw``
     - 17.17
     - 7.99
     - 7.87
     - at most 10.0
   * - ``sequential_power_mw``
     - 8.28
     - 8.38
     - 8.18
     - at most 8.28
   * - ``combinational_power_mw``
     - 6.82
     - 5.97
     - 6.00
     - at most 6.82
   * - ``macro_power_mw``
     - 74.05
     - 74.05
     - 74.07
     - at most 74.05
   * - ``power_mw``, and less the clock network
     - 106.32, 89.15
     - 96.39, 88.39
     - 96.12, 88.25
     - less the clock network at most 89.15
   * - ``clock_latency_ns``
     - 0.583
     - 0.344
     - 0.363
     - at most 0.400
   * - ``clock_skew_ns``
     - 0.165
     - 0.052
     - 0.062
     - at most 0.100
   * - ``placed_cells``, ``cell_area_um2``
     - 55,723, 9,080.8
     - 46,303, 7,574.6
     - 46,188, 7,534.3
     - at most 51,500, 8,500
   * - setup at SS, hold at FF (``func``)
     - +1.3 ps, +3.3 ps
     - +10.9 ps, +4.7 ps
     - +3.7 ps, +3.6 ps
     - at least 0
   * - setup at SS, hold at FF (``shift``)
     - +760.8 ps, +3.3 ps
     - +770.7 ps, +4.7 ps
     - +750.1 ps, +3.6 ps
     - at least 0
   * - port registers from the mean, SS
     - 33.9 ps
     - 23.0 ps
     - 30.8 ps
     - at most 47.15 ps
   * - clock pin slew at TT (``clock_slew_ps``)
     - 27.7 ps
     - 36.9 ps
     - 35.9 ps
     - at most 60 ps
   * - static IR drop, VDD and VSS (estimates)
     - 12.80, 9.46 mV
     - not run
     - 9.24, 8.60 mV
     - at most 21 mV

E22's figures come from its partial sign-off run (``--only``), E24's from
this run. The own checks on E24: starting utilization 48.7% and final
53.6%, clock-path transition at every tree pin 46.3 ps at SS and 33.2 ps
at FF in both modes (12,863 pins, 0 over 60 ps), SLVT 7.72% of cells,
spares 2.55% of the final cell area with a full set in all 32 windows and
40 spare flops (32 on ``clk``), A1 readiness pass, A1 slack 148.7 ps on
the T2 advance and 2,557.4 ps on the STATUS read (limit 100 ps), scan
shift through all 17 chains, and the four-state reset check on the RTL
and the final netlist.

A1's sign-off, ``signoff run signoff/cupola_ssu_a1.toml`` in ``make
signoff-a1`` at 30a025f (``-j 7``, 15:25 to 17:20), failed on the same goal,
whose pending row that commit did not yet hold:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  goals        15 of 16 items passed, 0 s
           fail macro_power_mw: 74.07 (at most 74.05)
   SIGNOFF FAIL cupola_ssu_a1 (not signed off): 28 passed; failed: goals; not applicable:
   antenna, rebuilt, levels, faults, record

Every other check passed: setup +3.7 ps at SS and hold +3.9 ps at FF in
``func``, +749.7 ps and +3.9 ps in ``shift``, 0 changes to ports, pins,
placement, base layers and clock tree, IR drop 9.22 and 8.57 mV, total
power 95.98 mW, and 1,000, 982 and 966 rows per 1,000 cycles at the bound
and one and two cycles past it. The own checks after it passed:
``layer-compare``, ``a1-scan-shift`` (17 chains), and ``views-check`` and
``views-check-a1`` on both steppings' views of E24, which now time every
scan port in mode ``shift`` (at SS the scan inputs' hold slack is 8.2 ps
through the view against 8.0 ps flat, and no group is more than 0.2 ps
optimistic).

E25: the register file output gates beside their pins
=====================================================

Each register file output has one load, a read-data gate. The placement
stage now places that gate beside its pin, just outside the macro's halo,
before repair and legalization (c6aa2d4), so the weak macro output drives
a short wire and the gate drives the long one to the capture registers.
E25 is the flow at c6aa2d4 in a new build folder. Its checkout lies at
another path than E24's, and the synthesis netlist's source attributes
carry that path, so every stage ran again from synthesis. At the
placement stage the stage placed 576 gates (nine macros, 64 outputs
each):

.. list-table:: Read-data gates from their macro pins, sum and median over 64 (µm)
   :header-rows: 1

   * - Bank
     - E22 final
     - E24 final
     - E25 placement
     - E25 global route
   * - 4
     - 290, 4.8
     - 298, 5.0
     - 121, 1.9
     - 121, 1.9
   * - 5
     - 260, 3.1
     - 1,041, 10.9
     - 142, 2.2
     - 154, 2.3

.. code-block:: text

   cts      952 hold cells; ss setup WNS +5.8 ps, ff hold WNS +10.0 ps (E24 the same)
   groute   no overflow, 611.1 mm; 22 hold cells; ss setup WNS +30.1 ps, ff hold WNS +5.0 ps
            (E24 +30.0 and +7.4 ps)

E25 went on to GDS (synthesis at 15:47, GDS at 17:22, 12 threads). The
flow's own timing after the third round gives +7.2 ps setup at SS and
+3.1 ps hold at FF.

.. code-block:: text

   route    9 markers; ss setup WNS -17.6 ps, ff hold -6.3 ps (the route session's own timing)
   eco      1 clock driver made stronger, 80 slew buffers; 98 cells added; its route left 9 markers
   eco2     8 cells added, 36 nets rerouted; 0 markers
   eco3     nothing to change; route skipped
   final    46,229 cells, 7,539.9 um2, 53.6% of the rows; bank 5's gates a median 2.3 um from
            their pins

Its macro power and sign-off were measured on E26, the same flow from synthesis with the outline taken as given, which gave E25's figures at every stage: macro power 74.006 mW, and SIGNOFF PASS for A0 and for A1 (record ``outline_e26.rst``).
