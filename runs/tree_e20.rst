==========================================================
Release 1.1: the clock tree rebuilt (B1, K1, E20, K2, E22)
==========================================================

Release 1.0's ``clk`` tree came from the builder, with the tree stage's own
splits, repeaters and pads on top, and hold repair then took about 7,400
cells. Release 1.1 replaces it with a tree built level by level from the
leaves, with every clock gate cloned into the leaves it drives, and scan
chains that follow the leaves. RTL, floorplan, outline, pins and every
stage up to the placement are unchanged. The plan is in the specification,
sections Clock tree and DFT, and its review is CT-1 to CT-5 of the design
review.

Baseline (B1)
=============

B1 is ``make global_route NUM_CORES=12`` in a fresh checkout of 4fe5091
with an empty build folder, release 1.0's flow. Its tree stage and global
route repeated E19's figures (tree stage: setup -1.5 ps at SS, hold +5.4 ps
at FF; global route: +14.6 ps and +5.3 ps). B1 did not go on to detailed
routing, so 1.0's final database was not rebuilt and its sign-off power
groups were not measured in this job. The cell counts below come from
``make clock-census`` style runs of ``scripts/clock_census.tcl`` on B1's
databases, and the arrivals and power from one OpenROAD session on each
database with the global-route estimate, at SS, with the timer's default
activity (every clock net toggling each cycle), so they compare the trees
with each other and are not sign-off figures.

.. list-table:: Tree cells of 1.0 (B1, tree stage)
   :header-rows: 1

   * - Role
     - Cells
   * - builder buffers (``clkbuf``)
     - 1,470
   * - builder delay buffers (``delaybuf``)
     - 67
   * - leaf buffers of the register leaves
     - 1,203
   * - buffers of split tree nets
     - 304
   * - repeaters
     - 341
   * - pads balancing the added levels
     - 758
   * - register file clock buffers
     - 18
   * - port buffers
     - 2
   * - all buffers
     - 4,163
   * - clock gates
     - 257

The tree's cells, gates included, take 1,319.1 µm².

.. list-table:: Hold cells of 1.0 (B1)
   :header-rows: 1

   * - Endpoints served
     - Cells
   * - scan inputs (``SI``)
     - 4,374
   * - register file inputs
     - 1,317
   * - register data inputs
     - 1,049
   * - several kinds
     - 632
   * - all (tree stage 7,220, global route 152)
     - 7,372

E19's ECO rounds added 55, 11 and 2 hold cells more (its run record). In
B1's tree-stage log, the worst endpoint on 591 of the 711 progress lines of
hold repair is a register file's ``wdata_in`` pin (539 of them one pin of
bank 5 at -27.3 ps): the register files were clocked from buffers hung on
register leaves, after the registers that write them.

Building the tree (K1)
======================

K1 is the tree stage run by hand on B1's placement (3 threads, outside
make) from the working tree while the script took shape, so it has no commit
of its own, and judged on the placement estimate.
A first form, with a subtree of its own under each of the 257 gates,
needed 1,461 leaf and 1,311 branch buffers, because the registers of a
slot line spread over about 90 × 50 µm and each of the 177 slot gates got a
subtree across the whole tracker. Cloning each gate into its leaves removed
the gated subtrees: 1,205 clones and 585 buffers, with every register 14
cells from the pin, 361 ps mean at SS and 50 ps from first to last. That
form went through the tree stage's repair (1,055 hold cells, setup +5.0 ps at
SS, hold +10.0 ps at FF) and the global route stage (45 hold cells, setup
+30.0 ps, hold +5.2 ps, no overflow). Its global route showed the one fault
that changed the plan: a level-2 net of ``u_drain.u_capture_gate`` clones in
two channels of the macro row was routed round the north end of the row,
and its 19 registers arrived about 100 ps after the rest (467.8 ps at SS
against a mean of 366.8 ps).

.. code-block:: text

   clkbranch_272 (72.4, 15.4)  ->  clkbranch_68 (94.4, 8.6)     90.6 ps to clkbranch_68/Y
   clkbranch_68                ->  clones at x = 69.7 to 94.4   77.0 ps to the clone's GCLK
   guide of clkbranch_272_net: M5 north from y = 23.4 to 63.8, M6 east, and back south

The fixes that followed, each judged on the placement estimate at the
tree stage:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells from the pin
     - clk at SS, mean (ps)
     - clk at SS, first to last (ps)
     - Buffers
   * - clones, lone nodes walking 20 µm to the middle
     - 14
     - 361.4
     - 50.1
     - 585
   * - sparse passes paired, equal repeaters
     - 13
     - 349.9
     - 56.2
     - 579
   * - (groups of four instead of pairs)
     - 12
     - 331.8
     - 70.3
     - 589
   * - leaves and dense passes kept within one channel of the macro row
     - 13
     - 347.7
     - 47.9
     - 602
   * - gate clones sized for four and eight registers
     - 13
     - 348.1
     - 47.1
     - 602

The last change came from the register clock pins' slew, which reached
50.8 ps at SS on the estimate with ICGx3 up to six registers and ICGx5 up
to eleven (mean 21.6 ps, 1.0: 12.8 ps), and is now 37.5 ps at worst (mean
18.1 ps).

The scan order changed once more after E20a reached global route: walking
bands of leaves and rows inside them gave 45.2 mm of wire from QN to SI
against 17.8 mm for 1.0's bands, and 0.7 mW more sequential power on the
global-route estimate. The nearest-leaf walk gives 32.8 mm. It also shortens
the links inside a leaf, so the tree stage's hold repair took 349 scan
input cells against 204.

E20
===

E20 is ``make gds NUM_CORES=12`` in a fresh checkout of aa68c27 whose build
folder was empty at the start of this job. The stages to the placement were
built at dc0d19b, the first commit of the run, and did not run again, since
their inputs were unchanged. E20a, the same run at 900e56a with the chains
in bands, reached the global route (setup +28.4 ps at SS, hold
+5.0 ps at FF, no overflow) and was stopped in the route for the scan
order above.

.. code-block:: text

   scan_stitch   1,555 leaves; 16 chains of 568 or 569 on clk, 194 on pclk; 32.8 mm QN to SI
   cts           1,386 gates at the leaves (1,129 clones), 413 branch, 169 leaf, 18 register file,
                 2 port and 2 trunk buffers; 13 cells from the clk pin, 4 from the pclk pin
                 before repair: ss setup WNS -387.7 ps, ff hold WNS -23.2 ps
                 1,487 hold endpoints, 1,127 hold cells; ss setup WNS +4.5 ps, ff hold WNS +10.0 ps
   groute        no overflow, 605.5 mm (B1: 640.9 mm)
                 before repair: ss setup WNS -68.6 ps, ff hold WNS +2.4 ps
                 4 hold cells; ss setup WNS +30.0 ps, ff hold WNS +6.6 ps

Against B1, on the same estimate and at the same stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - B1 (1.0)
     - E20
   * - tree buffers, gates
     - 4,163, 257
     - 604, 1,386
   * - tree cell area, gates included
     - 1,319.1 µm²
     - 731.8 µm²
   * - hold cells, tree stage and global route
     - 7,372
     - 1,131
   * - of them on scan inputs, register file inputs, register data
     - 4,374, 1,317, 1,049
     - 350, 0, 778
   * - clk arrival at SS, mean and first to last (global route)
     - 629.3 ps, 165.0 ps
     - 330.9 ps, 55.3 ps
   * - clk arrival at FF, mean and first to last (global route)
     - 337.6 ps, 105.8 ps
     - 176.3 ps, 23.1 ps
   * - bank 0 read clock at SS, FF (global route)
     - 674.8 ps, 364.0 ps, after the mean
     - 243.7 ps, 134.6 ps, before the mean
   * - clock network power at SS, default activity (global route)
     - 30.7 mW
     - 11.9 mW
   * - setup at SS, hold at FF after the global route's repair
     - +14.6 ps, +5.3 ps
     - +30.0 ps, +6.6 ps

The other power groups on this estimate moved with the timer's default
activity as much as with the design (combinational 78.6 mW in B1 and
56.9 mW in E20, but 71.4 mW in E20a, whose only change was the scan
order), so only the clock group is compared here, and the sign-off run on
the workload decides the goals. B1's first-to-last spread of 165.0 ps
equals 1.0's sign-off ``clock_skew_ns``.

E20 went on to GDS. Its stages took 1 h 53 min at 12 threads, by the
times its databases were written: synthesis 2.5 min, floorplan to placement
6 min, scan stitch 16 s, tree stage 7 min, global route 21 min, route 21 min,
the three ECO rounds 6.5, 6.5 and 6 min and their routes 13, 10 and 10 min,
GDS 3 min. The detailed route left 3 markers (E19: 1 h 56 min and 9).

.. code-block:: text

   route    3 markers; ss setup WNS -20.3 ps, ff hold -4.4 ps (the route session's own timing)
   eco      before: ss setup +14.4 ps, ff hold +6.2 ps; 4 clock slew buffers, 87 cells added,
            144 nets rerouted; its route left 6 markers, ss setup -18.9 ps
   eco2     6 setup endpoints repaired, 5 hold cells, 18 cells added, 47 nets rerouted;
            2 markers, ss setup +14.2 ps, ff hold -0.3 ps
   eco3     46 hold cells, 52 cells added, 107 nets rerouted; 0 markers,
            ss setup +14.2 ps, ff hold -4.3 ps (TNS -22.7 ps, u_tile_write.bank_write_data)
   final    46,550 cells, 7,805.9 um2; 2,002 tree cells (604 buffers at the tree stage,
            8 clock slew buffers of the ECO rounds, 1,386 gates); 1,182 hold cells
            (tree stage 1,127, global route 4, eco2 5, eco3 46)

The third round's route left seven ``bank_write_data`` registers short of
hold at FF by up to 4.3 ps in the flow's own timing, and sign-off agrees
(below). The capture clock of the worst one passes three buffers that the
three rounds' clock slew step put one after another beside the driver of
the same level-2 net, which carries eight ``ICGx8DC`` clock pins (52.7 fF)
over a channel of the macro row:

.. code-block:: text

   clkbranch_270/Y          1   3.0 fF   15.5 ps  0.1733 ns
   eco_clock_slew_211893/Y  1   3.1 fF   10.5 ps  0.1838 ns
   eco2_clock_slew_211972/Y 1   3.1 fF   10.3 ps  0.1941 ns
   eco3_clock_slew_211988/Y 8  52.7 fF   18.5 ps  0.2126 ns
   u_tile_write.u_output_gate.u_icg_leaf536/GCLK     0.2368 ns

A buffer beside the driver moves the load but shortens no wire, so each
round found the same pins slow and added one more. The route stage's own timing gave
-20.3 ps at SS where a fresh session on the same SPEF, as the first ECO
round and sign-off read it, gave +14.4 ps (the T1 compare path
``record_line[5]`` to ``t1_hit_same_tile[46]``: -20.3 and +46.2 ps). The
ECO-route sessions agreed with the next round's fresh session (-18.9 ps
both). The cause was not found.

The spares take 230.7 µm², 2.96% of the final cell area, inside the 2 to 3%
that the specification asks for. They were sized for 1.35 times the spares
stage's area, from 1.0's growth, and 1.1's cells grow by about 13%.

.. figure:: e20_clock_tree.png

   E20's ``clk`` tree (red trunk, orange upper passes, blue lower levels,
   green leaf nets, pale green register pins) and ``pclk`` tree (purple) over
   the floorplan at global route, each edge drawn as an L from driver to load
   (``make tree-picture``). The register files are grey. The subtrees of the
   macro row's channels enter from the north.

Sign-off on E20
===============

``signoff run signoff/cupola_ssu.toml --only timing,power -j 10`` in the
checkout of E20 (aa68c27), 23 min. The own checks that read only the final database
ran beside it.

.. code-block:: text

   PASS  parasitics, electrical, corners, clocks, constrained, exceptions, sdc
   FAIL  slack   34 of 36 items passed
         hold/func/FF  -0.004265 ns, u_tile_write.input_data[369] to bank_write_data[369]; 11 of 20,491 endpoints, -0.02275 ns in all
         hold/shift/FF the same 11 endpoints
   PASS  power   4 of 4 items passed, 1,390 s
   setup at SS in func +14.2 ps (1.0: +1.3 ps), at FF +302.1 ps; worst hold at SS +11.5 ps

.. list-table:: Release 1.1's goals on E20 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.0 (S1)
     - E20
     - Goal
   * - ``clock_power_mw``
     - 17.17
     - 11.16
     - at most 10.0, missed
   * - ``power_mw``, and less the clock network
     - 106.32, 89.15
     - 99.51, 88.35
     - at most 89.15 without the clock network, met
   * - ``sequential_power_mw``
     - 8.28
     - 8.41
     - at most 8.28, missed
   * - ``combinational_power_mw``
     - 6.82
     - 5.89
     - at most 6.82, met
   * - ``macro_power_mw``
     - 74.05
     - 74.05
     - at most 74.05, met
   * - ``clock_latency_ns``
     - 0.583
     - 0.306
     - at most 0.400, met
   * - ``clock_skew_ns``
     - 0.165
     - 0.084
     - at most 0.100, met
   * - ``placed_cells``
     - 55,723
     - 46,550
     - at most 51,500, met
   * - ``cell_area_um2``
     - 9,080.8
     - 7,805.9
     - at most 8,500, met
   * - setup at SS, hold at FF
     - +1.3 ps, +3.3 ps
     - +14.2 ps, -4.3 ps
     - at least 0, hold missed

The clock network's 11.16 mW, split by cell from sign-off's power report of
each instance (internal power and the switching of the net each drives):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - branch buffers
     - 413
     - 6.18
   * - gate clones ``ICGx8DC``
     - 354
     - 2.27
   * - leaf buffers
     - 169
     - 1.44
   * - register file clock buffers
     - 18
     - 0.35
   * - gate clones ``ICGx3`` and ``ICGx5``
     - 775
     - 0.50
   * - the 257 gates themselves
     - 257
     - 0.21
   * - ECO clock slew buffers, trunk and port buffers
     - 16
     - 0.22

An ``ICGx8DC`` clone takes about 6.4 µW and its 5.7 fF clock pin loads the
branch above it, where an ``ICGx3`` clone takes 0.5 µW. Leaves of at most
eight registers under ``ICGx3`` or ``ICGx5`` clones, and branch buffers sized
for their loads, are the next attempt's means to reach 10 mW.

The ports' registers stood within 43.8 ps of the mean at SS (limit 47.15 ps,
1.0: 33.9 ps) and the register clock pins' slew at TT was 34.5 ps at worst.
The goals themselves were not judged, as the run had no ``goals`` check;
the table reads its figures from the run's report.

.. list-table:: Own checks on E20's final database
   :header-rows: 1

   * - Check
     - Result
   * - clock-path transition (``make clock-slew``)
     - fail: 69.6 ps at SS on ``u_drain.u_capture_gate.u_icg_leaf307/CLK``, 28 of
       13,314 tree pins over 60 ps in both modes at SS; 49.5 ps at FF
   * - utilization
     - 49.0% at the start, 55.5% final (1.0: 64.6%)
   * - spares
     - pass, 32 of 32 windows with a full set
   * - SLVT share
     - pass, 7.39% of 46,550 cells
   * - A1 readiness, A1 slack
     - pass, T2 advance 116.8 ps, STATUS read 2,567.8 ps

Every pin over the limit is a clone's clock pin on a level-2 net of the
512-bit stage gates. Their leaves hold 9 to 16 registers and take
``ICGx8DC`` clones, whose clock pins load 5.7 fF each, and a pass groups up
to eight nodes by count, so one ``BUFx12f`` drove about 45 fF of pins over a
channel of the macro row. The ECO's slew step made it worse, as shown above.
The fix is in the tree stage (a pass bounds each driver's load by
capacitance) and in the ECO's slew step (a buffer among the loads, not at
the driver), and it needs a run from the tree stage.

Open after E20
==============

* Hold at FF and the clock-path transition above, both in
  ``signoff/pending``.
* Clock network power 11.16 mW against 10.0 and sequential power 8.41 mW
  against 8.28, in ``signoff/pending``; neither is split by cell yet.
* 1.0's final database was not rebuilt, so its sign-off power groups (the
  goals' bounds) are taken from release 1.0's sign-off, not measured again.
* The A1 stage on E20, the A1 sign-off, the layer comparison and the views
  of both steppings on E20's final database have not run.
* In OpenROAD sessions of the project's own, mode ``shift`` shows no path
  into the scan inputs of registers behind clock gates, on B1 and on E20
  alike, while sign-off's shift timing counts 20,510 endpoints. The
  views' comparison in ``shift`` therefore covers four scan pins only.
* The route stage's own timing disagrees with a fresh session on the same
  SPEF (above).

E21, E20 with each tree pass's load bounded to 24 fF (c215a38), started from the
tree stage at the end of this job and was stopped in its detailed route.

.. code-block:: text

   cts      446 branch buffers, 14 cells from the clk pin; worst clone clock pin 39.9 ps at SS
            on the estimate (E20: 77.7 ps); 1,140 hold cells; ss setup +5.1 ps, ff hold +10.0 ps
   groute   no overflow, 619.3 mm; 59 hold cells; ss setup +30.1 ps, ff hold +5.0 ps;
            46,614 cells, 7,818.8 um2; clk at SS 360.4 ps mean, 59.8 ps first to last,
            at FF 187.6 ps and 36.7 ps (global-route estimate)

Second attempt (K2a, K2, E22a)
==============================

E20's sign-off split its clock network power by cell (above): the leaf and
branch buffers, all ``BUFx12f``, took 7.6 of the 11.16 mW, and each took
about 6 µW of internal power whatever it drove, while by their switching
power 408 of the 582 drove less than 16 fF. The branch buffers also toggle
every cycle over the gate clones, most of them clones of mostly closed
gates: 999 ``ICGx3`` and ``ICGx5`` clones held 3,599 registers, about four
a clone, because a slot field's registers are bit-sliced across the
tracker and a 22 µm leaf catches few of them. The second attempt changes
three things (specification, Clock tree and DFT):

* leaf and branch buffers that drive at most 12 fF on the placement
  estimate are ``BUFx6f``, which has half the internal power and half the
  input pin of a ``BUFx12f``, and each gate clone is sized for its leaf's
  load rather than its register count;
* a leaf of a clock gate may span the reach of a tree pass (30 µm on a
  side, 40 µm together), since its net toggles only while the gate is
  enabled, and every clone saved is one load less on a net that always
  toggles;
* the scan stitch groups the leaves into clusters, which the tree's first
  pass takes as its groups, and the chains walk cluster by cluster
  (28.2 mm from QN to SI, pin to pin, against 35.2 mm on E20).

The ECO's slew step now makes a slow clock net's driver stronger rather
than buffering its loads beside it, which was the cause of E20's hold miss.

K2a (sizing and clusters only, from the working tree, 8 threads) and K2
(all three, 30b854e, 6 threads for the tree stage and 8 for the global
route) ran the scan stitch, tree stage and global route by hand on E20's
placement, which the rebuild below repeated. The power is a session of
the project's own at SS on each database's estimate with the workload
activity of E20's sign-off run mapped onto it by name (clone pins take
their gate's figures), so the trees compare with each other and with E20,
and the sign-off run on the workload decides the goal. On E20's tree
stage this reads 8.82 mW against sign-off's 11.16 mW on the routed E20.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage unless stated)
     - E20
     - K2a
     - K2
   * - leaves, clusters
     - 1,555, none
     - 1,555, 355
     - 1,395, 303
   * - gates at the leaves (clones), branch buffers
     - 1,386 (1,129), 413
     - 1,386 (1,129), 505
     - 1,226 (969), 434
   * - cells from the ``clk`` pin to the registers
     - 13
     - 15
     - 14
   * - hold cells at the tree stage
     - 1,127
     - 929
     - 992
   * - clock network power, workload activity, SS estimate
     - 8.82 mW
     - 8.38 mW
     - 6.36 mW (global route 6.66 mW)
   * - clk arrival at SS, first to last (placement estimate)
     - 322.5 to 369.7 ps
     - 345.9 to 401.4 ps
     - 332.3 to 387.5 ps
   * - clk arrival at SS, first to last (global route)
     - 330.9 ps mean, 55.3 ps
     -
     - 338.4 to 397.8 ps, 59.4 ps
   * - worst clock pin slew at SS (placement estimate)
     - 77.7 ps
     - 41.8 ps
     - 38.7 ps
   * - global route: setup at SS, hold at FF, overflow
     - +30.0 ps, +6.6 ps, none
     - +30.2 ps, +7.6 ps, none
     - +30.1 ps, +6.8 ps, none

The sizing alone saved 5% of the clock power, since most of the branch
buffers sit at level 2 over clones whose clock pins add up to more than
12 fF. The wider gated leaves saved a further 24%: 160 fewer clones and 71
fewer branch buffers, and lighter level-2 nets, which now take ``BUFx6f``
(227 of 311 level-2 buffers, against none on E20). By cell on K2's global
route: branch buffers 3.54 mW, gate clones 2.01 mW, leaf buffers 0.81 mW,
register file buffers 0.28 mW (the gate figure counts the 257 gates with their clones).

A review of the second form (design review, CT-6 to CT-9) found that the
sparse passes had not paired nodes since their weights became whole fF,
so every node of a sparse pass stepped alone. E22a (1b9583e, the rebuild
below to global route) paired them by count again: one cell fewer from
the pin, but the two 30 µm branches of the top pass's pair came out 27 ps
apart on the global route, one branch pin reached 62.8 ps of slew, and the
arrivals spread from 348.3 to 430.0 ps (81.7 ps) at SS. The sparse passes
now step every node alone, as in K2, and the pairing code is gone. CT-6
asked for the gates' enable slack by clone size, since an ``ICGx8DC`` needs
about 34 ps more enable setup than an ``ICGx5``; on E22a's tree stage the
worst enables were +5.3 ps (``ICGx3``), +35.2 ps (``ICGx5``) and +24.3 ps
(``ICGx8DC``) at SS after the stage's repair.

E22
===

E22 is the release candidate's flow from an empty build folder at 12
threads: the stages to the scan stitch were built at f0cad4a, and the tree
stage onwards at 3b4b5ec, whose scan stitch inputs are the same (the
stamps matched). Its tree stage and global route repeated K2's figures
exactly (K2 ran the tree stage at 6 threads and the global route at 8).

.. code-block:: text

   scan_stitch   1,395 leaves in 303 clusters; 16 chains of 568 or 569 on clk, 194 on pclk;
                 28.2 mm QN to SI, pin to pin
   cts           1,226 gates at the leaves (969 clones), 434 branch, 169 leaf, 18 register file,
                 2 port and 2 trunk buffers; 14 cells from the clk pin, 4 from the pclk pin;
                 300 clusters, 3 split by the first pass
                 992 hold cells; ss setup WNS +4.5 ps, ff hold WNS +10.0 ps
   groute        no overflow, 608.1 mm; 1 hold cell; ss setup WNS +30.1 ps, ff hold WNS +6.8 ps
                 clk at SS 338.4 to 397.8 ps (global-route estimate)
   census        1,851 tree cells, 510.6 um2 (E20: 1,990 and 731.8 um2 at the same stage);
                 993 hold cells: 782 register data, 206 scan inputs, 5 several

.. figure:: e22_clock_tree.png

   E22's ``clk`` tree (red trunk, orange upper passes, blue lower levels,
   green leaf nets, pale green register pins) and ``pclk`` tree (purple) over
   the floorplan at global route (``make tree-picture``). The upper passes
   are nets of one load that step towards the middle of the core, where the
   trunk from the north pin meets them.

E22 went on to GDS. By the times its databases were written, at 12
threads: synthesis 2 min, floorplan to placement 6 min, scan stitch 20 s,
tree stage 6.5 min, global route 19.5 min, route 22 min, the three ECO
rounds 7.5, 7 and 6.5 min and their routes 13.5, 10.5 and 9.5 min, GDS
3 min, 1 h 54 min in all.

.. code-block:: text

   route    4 markers; ss setup WNS -13.3 ps, ff hold -3.4 ps (the route session's own timing,
            which the first ECO round's fresh session repeated)
   eco      0 clock drivers made stronger, 0 clock delay buffers, 91 slew buffers, 9 hold cells;
            103 cells added, 172 nets rerouted; its route left 8 markers;
            ss setup +10.7 ps, ff hold +2.9 ps
   eco2     1 hold cell, 12 cells added, 35 nets rerouted; 1 marker; ss +10.9 ps, ff +4.5 ps
   eco3     4 cells added, 9 nets rerouted; 0 markers; ss +10.9 ps, ff +4.5 ps
   final    46,303 cells, 7,574.6 um2; 1,851 tree cells, 510.6 um2; 1,003 hold cells
            (tree stage 992, global route 1, eco 9, eco2 1): 791 register data, 207 scan inputs

``signoff run --only slack,clocks,power,placement,goals,electrical -j 10``
on E22 (3b4b5ec, the run's own output folder), 23 min: slack, clocks,
power, placement and electrical passed, and the goals that it could judge
did, all but sequential power. The two bench goals need the bench, which
this run left out.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's name)
     - 1.0 (E19)
     - E20
     - E22
     - Goal
   * - ``clock_power_mw``
     - 17.17
     - 11.16
     - 7.99
     - at most 10.0
   * - ``sequential_power_mw``
     - 8.28
     - 8.41
     - 8.38
     - at most 8.28
   * - ``combinational_power_mw``
     - 6.82
     - 5.89
     - 5.97
     - at most 6.82
   * - ``macro_power_mw``
     - 74.05
     - 74.05
     - 74.05
     - at most 74.05
   * - ``power_mw``, and less the clock network
     - 106.32, 89.15
     - 99.51, 88.35
     - 96.39, 88.39
     - less the clock network at most 89.15
   * - ``clock_latency_ns``
     - 0.583
     - 0.306
     - 0.344
     - at most 0.400
   * - ``clock_skew_ns``
     - 0.165
     - 0.084
     - 0.052
     - at most 0.100
   * - ``placed_cells``, ``cell_area_um2``
     - 55,723, 9,080.8
     - 46,550, 7,805.9
     - 46,303, 7,574.6
     - at most 51,500, 8,500
   * - setup at SS, hold at FF
     - +1.3 ps, +3.3 ps
     - +14.2 ps, -4.3 ps
     - +10.9 ps, +4.7 ps
     - at least 0
   * - clock pin slew at TT (``clock_slew_ps``)
     - 27.7 ps
     - 34.5 ps
     - 36.9 ps
     - at most 60 ps

The own checks on E22's final database: clock-path transition at every
tree pin 47.0 ps at SS and 34.9 ps at FF in both modes (limit 60 ps, 0
over), utilization 49.0% at placement and 53.9% final, SLVT 7.02%, A1
readiness pass, A1 slack 120.5 ps on the T2 advance and 2,559.2 ps on the
STATUS read (limit 100 ps). The spares failed: 230.7 µm² is 3.05% of the
final cell area, over 3%, because they were sized for 1.0's growth of 1.35
times the spares stage's area and 1.1's cells grow 1.12 times.

Sequential power is the group of the registers' internal power and the
switching of their output nets. On the global-route estimate at SS with
E20's workload activity, the registers' internal power is the same in 1.0's
tree (B1) and 1.1's (E22a), 6.02 mW, and their output switching is 0.733
against 0.828 mW: 1.0's 4,374 hold cells on scan inputs took the scan wire
off the registers' outputs and into the combinational group (5.76 against
4.34 mW on the same estimate), where 1.1's registers drive their scan wire
themselves. Walking the chains by cluster moved the group by less than 1%.
By sign-off's instance report on E22, the 169 spare flops (161 on ``clk``,
129 of them in windows that already had one) took 0.22 mW, all of it internal
power on clock pins that an ungated leaf toggles every cycle.

Both fixes change the spares stage (edf10cd and 0cda71f): the sets are
sized for 1.12 times the spares stage's area, and each window gets one
spare ``clk`` flop with its first set (32 in all, with the 8 on ``pclk``)
rather than one a set. E23, the flow from the spares stage with the first
fix alone, was stopped in its global route for the second. E24 is the flow
again from the spares stage with both.

The A1 stage ran once on E22's final database as a trial of its script on
the new tree (``make a1`` with its own folders, 3 threads, outside
``make signoff``): 1,779 unused spares, 47 nets routed, ``func`` setup
+8.2 ps at SS and hold +4.5 ps at FF, ``shift`` +757.9 ps and +9.1 ps. The
A1 paths: T2 advance +8.2 ps (1.0's A1: +25.3 ps), STATUS read +2,488.2 ps,
held flag +660.2 ps. ``make layer-compare`` between E22 and this A1 passed
(16 base layers and 277,133 cells in 135 s). The held flag took a spare
flop of a window's fifth set, which one flop a window no longer has, so
A1 on E24 takes another.

The views were built and checked once on E22's final database as well
(``make views_build views-check`` with their own folders, 3 threads). The
views with the sign-off derates compared with flat timing within the
5 ps bar in every port group, in both modes at SS and FF (the largest
difference 12.0 ps pessimistic, on the west outputs' setup in ``func`` at
SS), and the 1,571 LEF pins matched the GDS. In ``shift`` every scan port
was compared. The parent session read ``clk`` insertion delays of 231.0 to
392.5 ps at SS and 134.6 to 225.8 ps at FF (1.0: 507.1 to 698.1 and 315.7
to 442.1 ps), and at FF a parent register clocked at the parent's mean
(180.2 ps) missed hold on ``st_valid`` by 11.8 ps and met it on
``st_data[511]`` by 5.8 ps (1.0: -24.1 and -29.8 ps). These are E22's
figures; the integration notes are to take E24's.

Open
====

* E24, the flow from the spares stage with both spare changes, was under
  way (ECO rounds) at the end of this job. Its spare share and sequential
  power are not measured.
* Sequential power 8.38 mW on E22 against 8.28 mW, in ``signoff/pending``
  with its cause.
* The whole ``make signoff`` of both steppings on 1.1, A1's sign-off, the
  views of the release candidate and their comparison with flat timing (tried on E22), and
  ``signoff run --release`` have not run. The integration notes still give
  1.0's insertion delays and output hold figures.
* In OpenROAD sessions of the project's own, mode ``shift`` shows no path
  into the scan inputs of registers behind clock gates, while sign-off's
  shift timing counts about 20,500 endpoints (E20, not looked at again).
* The route stage's own timing disagreed with a fresh session on E20's
  SPEF (-20.3 against +14.4 ps); on E22 the first ECO round's fresh session
  gave the route's own -13.3 ps. The cause was not found.
* 1.0's final database was not rebuilt, so its sign-off power groups are
  taken from release 1.0's sign-off. The comparison of the sequential group
  rests on the global-route estimate of B1.
