======
Run R5
======

R5 is the whole flow from synthesis to GDS, run by ``make`` in ``build/flow``
on 12 threads, with the fixes that the sign-off run on R4 asked for. Each fix
was first tried on R4's databases, as recorded below.

What R4 left open, and the fixes
================================

Functional constraint of ``scan_in``
------------------------------------

The specification gives the scan ports no functional budget. R4's
constraints gave ``scan_in`` a 2.0 ns delay in ``func``, which ``sdc``
rejects and which fails setup at the scan inputs by 1.44 ns, and a false path
in its place fails ``constrained`` and ``exceptions``. Case analysis holds
``scan_in`` at 0 in ``func`` instead, as ``scan_en`` is held. The parent
holds both steady outside shift (integration notes, section Scan). Timing
checks alone on R4 with that SDC (``signoff run --only
constrained,exceptions,sdc,slack``, run sdc_try2) passed ``constrained``,
``exceptions`` and ``sdc``, and the 1.44 ns setup miss was gone. The flow
frees ``scan_in`` again and gives it a minimum delay, so that hold repair
still covers the first flop of each chain.

Reset inputs in ``shift``
-------------------------

The shift mode times ``rst_n`` and ``presetn`` as 2.0 ns inputs with a hold
check into the first stage of their synchronisers, which the functional mode
excludes, and the flow repairs only the functional mode. R4 missed it by
56.1 ps at SS (``rst_n``). The flow's constraints now drop the functional
hold exception on both and give them a minimum delay from the mean clock
arrival. On R4 the flow's timer then reads −85.1 ps at SS and −62.3 ps at FF
on ``rst_n``, more than sign-off's figures, so the repair covers them.

Drain read registers
--------------------

``u_drain.read_beat`` missed hold by 33.3 ps at FF on its 53 paths from the
slot lines. Its gated clock arrived 75 ps after theirs on the routed
database, while the tree stage's estimate had only about 20 ps. The tree
builder had hung the drain's read gate behind four balancing delay buffers,
one of which also drove the index queue's input gate at the west edge, so
that net spanned 108 µm. The short paths from the slot lines share their
last gates with the long path from the pick register through the slot mux,
which kept only 9 ps of setup slack at SS, so hold repair stopped short.
Two changes follow:

- After the tree is built, a clock net whose loads spread over more than
  70 µm is cut into parts of at most 35 µm, each driven by a copy of its
  buffer. On R5 this split four nets: two delay nets that again served the
  index queue's input gate at the west edge together with branches 89 µm
  east of it, the leaf of ``macro_clk`` (74 µm on R5, 86 µm on R4, where its
  clock pins had 118.5 ps of slew) and a leaf of ``swizzle_clk`` over
  126 µm. The drain's read gate now sits behind delay buffers within 30 µm
  of it.
- Hold repair at global route and in the ECO first runs with
  ``-allow_setup_violations``, then setup repair mends the long paths, then a
  last hold pass fixes what it can without breaking setup. On R4's routed
  database with sign-off's parasitics, the single pass had stopped
  at −22.0 ps (E3). With the three passes (E4) it inserted 165 hold cells,
  the setup pass resized 294 cells to bring setup back from −294.8 ps to
  +5.3 ps, and hold ended at −7.0 ps on 7 endpoints.

IR drop in the pin channel between banks 4 and 5
------------------------------------------------

R4's VDD drop reached 23.8 mV (3.40%) at the south end of the channel, with
15 to 19 mV under the whole macro row. Sign-off takes each register file's
power from the kit's typical Liberty view, 5.83 mW at the workload, where
the specification budgets 2.5 mW for a staging bank and 1.5 mW for the index
queue, so the macro row carries more than twice the current that the budget
assumes. The feed points are where the parent's M9 crosses the block's M8
supply straps, so the M8 pitch sets how far the current runs in the lower
layers. The M8 pitch went from 21.6 to 10.8 µm (153 feed points instead of
81) and the M7 pitch from 10.8 to 5.4 µm.

The ECO's detailed route
------------------------

E3 had routed every net again from the guides of its incremental global
route (1.43 million markers on the first pass). The routed database keeps
every net's guides, and the detailed router routes each net that has a guide
again over its old wires. Trials on R4's routed database, each with the
router's first pass:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets with guides
     - First pass
   * - E3
     - every net
     - 1,431,168 markers, stopped
   * - E5a (5 nets' wires removed, no repair, no extraction)
     - those 5 nets
     - 1,457 markers in 21 minutes on 12 threads, almost all between the
       pins of clock nets and the rails on M1 and M2, where the old clock
       wires were checked against their non-default spacing
   * - E5b (repair, then the clock nets' non-default rule removed)
     - touched nets
     - 2.3 million markers, then a crash in the router's connectivity
       check
   * - E5c (repair, detailed route in a session of its own)
     - touched nets and clock nets, clock wires kept
     - 878,675 markers at 30%, stopped
   * - E5d (repair, clock wires removed)
     - touched nets and clock nets
     - 799,559 markers at 30%, stopped

Every trial with a repair had also extracted the database to time it, as E3
had. Extraction rewrites the wires in the database: on the first 3,000 nets
of R4 their wire encodings held 163,015 entries before ``extract_parasitics``
and 30,539 after, without the router's patches. The route stage writes its
database before it extracts, but the ECO stage had extracted the database
that it then went on to route. It now reads the route stage's SPEF instead.

The ECO stage also locks every unchanged cell while it legalizes, so only
new and resized cells move, routes again the nets of the route stage's own
markers and every clock net in full (their old wires are removed, which
avoids E5a's markers), and clears the guides of every other net. Its
detailed route runs as a stage of its own (``eco_route``), so that a failed
route restarts from the repaired database. None of this was tried on R4
before R5, since a second detailed route beside R5's would not fit in memory.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     -
     -
     -
     - starting utilization 48.5% (6,820.6 µm² on 14,057.1 µm² of rows)
   * - clock tree
     - −6.7 (1 endpoint)
     - +18.9
     - +7.3
     - four clock nets split; hold repair added 6.4% to the cell area
   * - global route
     - +20.8
     - +17.2
     - +5.0
     - no overflow (M2 58.8%, M7 10.6% of their tracks)
   * - detailed route, extracted
     - −38.3 (TNS −77.4)
     - +16.3
     - −3.3 (TNS −6.0)
     - 38 router markers, all in the tracker (x 80 to 110 µm, y 50 to 70 µm)

R4 at global route had kept a hold miss of −23.8 ps at FF on the drain's
read registers. With the split clock nets and the hold pass that may break
setup, R5 entered detailed routing with hold met at both corners. The router
ran six passes in 2 hours 11 minutes on 12 threads and left about as many
violations as R4 after each pass:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - R4
     - 21,441
     - 4,256
     - 3,364
     - 420
     - 155
     - 35
   * - R5
     - 21,625
     - 4,096
     - 3,272
     - 397
     - 108
     - 38

The ECO on R5 (E6)
==================

The repair on R5 read the route stage's SPEF (setup −38.3 ps at SS, hold
−3.3 ps at FF) and ended with setup +4.0 ps and hold +3.0 ps in the resizer,
after 24 slew repairs, with 22 cells added and 128 nets to route again,
among them the nets of the route stage's 38 markers. Its detailed route has
not finished a run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What the router did
   * - clock nets routed again in full
     - DRT-1231 on ``u_write_tracker.g_slot[3].row1[3]/SE``, a pin beside a
       new cell on a branch of ``scan_en``; with that net routed again, 8,643
       markers after 80% of the first pass, stopped. The route stage had left
       38.
   * - clock nets keep their old wires
     - the same DRT-1231, then the first pass ended with 3,194 markers, and
       the script stopped because ``tee`` ran the router's command without
       substituting the report's path (ODB-0269)
   * - the same, the command built before ``tee``
     - DRT-1231 again, then one pass with 3,194 markers; this is E7, which
       ``runs/eco_r5.rst`` follows up

Sign-off on R5 without its ECO
==============================

R5's route database was copied to ``build/r5``, its DEF and netlist written
and its GDS streamed by hand, and ``signoff run signoff/cupola_ssu.toml -D
flow=build/r5 -j 10 --record`` judged it. Against R4, the shift-mode hold
miss on ``rst_n`` and the hold miss on ``read_beat`` are gone, and the
remaining setup miss lies on the pick register's path into the staging read
address.

.. list-table::
   :header-rows: 1

   * - Check
     - R4
     - R5
   * - setup, SS
     - −27.0 ps (−1.44 ns from ``scan_in``)
     - −38.3 ps, 6 endpoints
   * - hold
     - −33.3 ps FF (53), −56.1 ps SS shift (2)
     - −3.3 ps FF (5 scan links)
   * - IR drop, VDD and VSS
     - 23.8 mV (3.40%), 16.6 mV
     - 9.51 mV (1.36%), 8.34 mV (1.19%)
   * - slew over 0.32 ns at SS
     - 65 pins
     - 75 pins
   * - router check, DRC, LVS
     - 35 markers, 1 DRC marker, 2 shorts
     - 13 markers, 4 DRC markers (M4.AUX.3), 6 shorts, all in the tracker
   * - ``sdc``, ``constrained``, ``exceptions``
     - ``sdc`` failed on the ``scan_in`` delay
     - pass on R4's timing-only run and on R5's placed database
       (``signoff --early``)

The denser M8 straps took the drop on VDD from 3.40% to 1.36%, with the
register files' Liberty power, more than twice the specification's budget.
Bench, coverage, mutants, gate-level simulation, equivalence, crossings,
power, placement and grid passed. The clock check (clock-pin slew and port
skew) and the goals had not finished when this record was written, and the
run was stopped there, so it wrote no row to ``signoff.csv``. The own
checks were not run on R5.
