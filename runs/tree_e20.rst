=====================================================
Release 1.1: the clock tree rebuilt (B1, K1, E20)
=====================================================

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

E20's detailed route started at 02:55 and had not finished when this record
was written. Its route, ECO rounds, sign-off, the A1 stage on it and its
views are the next steps, and every 1.1 goal is open until then.

.. figure:: e20_clock_tree.png

   E20's ``clk`` tree (red trunk, orange upper passes, blue lower levels,
   green leaf nets, pale green register pins) and ``pclk`` tree (purple) over
   the floorplan at global route, each edge drawn as an L from driver to load
   (``make tree-picture``). The register files are grey. The subtrees of the
   macro row's channels enter from the north.
