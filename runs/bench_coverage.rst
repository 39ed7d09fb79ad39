=====================================
Testbench coverage and mutant answers
=====================================

The top-level testbench was run on the RTL through the sign-off checks
``coverage`` and ``mutants`` (``signoff run signoff/cupola_ssu.toml --only
coverage`` and ``--only mutants``), then through ``--only design,bench``. This
record gives what the mutant check found, the tests that answer it, and the
figures after.

Mutants before
==============

The first mutants run passed its bars but left three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 756 s
     survivor 2 (all): rtl/descriptor_queue.sv:134: bit 39 of 'entry[read_pointer]' stuck at 0
       ... in the logic of u_descriptor_queue.desc_base_units (Yosys's $mux, pin A, bit 13 of 42)
     survivor 28 (all): rtl/write_tracker.sv:167: u_write_tracker.target_tile_match stuck at 0
       in 'same_line ? {SLOTS{target_tile_match}} : tile_match' ... (pin B, bit 55 of 59)
     survivor 107 (control): rtl/apb_regs.sv:314: '~snapshot_acknowledge' inverted

We put each one into a copy of the RTL under ``build/tb/`` and ran all eleven
runs on it. All three passed every run, so they are real gaps in the bench
and not equivalent changes.

Causes and new tests
====================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Survivor
     - Why the bench missed it
     - New test
   * - 2, base bit 13 of a waiting descriptor stuck at 0
     - Every region base had bits 31 to 6 at zero, and the random bases of
       scattered tiles rarely went through a waiting entry.
     - Region bases now have random bits 31 to 7. The ``latency`` run adds a
       phase with four descriptors ahead of their indices, which fills the
       queue, checks that ``td_ready`` is low, and repeats it with every base
       and pitch bit inverted.
   * - 28, bypass tile match lost for slot 55
     - Only a same-line bypass with slot 55 as the target shows it, and no
       run used slot 55 that way.
     - ``merge_order`` adds pairs of rows whose first row waits behind an
       unacknowledged write of another tile. A waiting write cannot be
       picked, so the second row must join it, and the check is on the
       pairs' write and beat counts and on HELD. Two rounds put the waiting
       write on each of the 59 slots.
   * - 107, snapshot copied on every cycle of the acknowledge
     - Every snapshot was taken with the counters still.
     - ``apb_status`` starts a snapshot with the drain stopped by held credits
       and returns the credits at the third ``pclk`` edge of the write. WRITES
       must equal its value before the write.

For survivor 28 we also tried the opposite fault, the tile match stuck at 1.
It passed every run as well, because no run put the last row of one tile and
the first of the next on one line back to back. ``line_hazard`` now does that
with indices paused until both descriptors are in, so the two rows meet in the
bypass, and checks that the tiles keep separate writes.

The check for survivor 107 rests on our reading of the interface
specification (section Handshakes across a reset): the ``clk`` side acts only
on a rising request, so the copy is made when the request first arrives,
within a ``pclk`` cycle and a few ``clk`` cycles of the setup phase. The
specification does not give that edge in cycles.

Each new check was seen to fail on a copy of the RTL with its fault put in:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault in the copy
     - First failure
   * - waiting entry base bit 13 stuck at 0
     - ``latency``: beat to unit 0x34f26d40af1, where no row is pending
   * - bypass tile match for slot 55 stuck at 0
     - ``merge_order``: ROWS 2820, waiting for 2822 (the extra write fills the
       slots and T2 stalls)
   * - bypass tile match stuck at 1
     - ``line_hazard``: beat carries data not of tile 7 row 0
   * - snapshot acknowledge inverted
     - ``apb_status``: WRITES 144 from a snapshot write that started with the
       drain stopped at 139
   * - ``td_ready`` kept high
     - ``latency``: td_ready high with four descriptors waiting
   * - held event only on a sent slot (the rule before review case R2-2)
     - ``line_hazard``: HELD grew by 0 with rows on open writes, expected 11

Other additions
===============

Review case R2-2 now has a directed count in ``line_hazard``. With credits
held and 40 rows ahead, six rows of a second tile land on open writes of the
first, and with merging off eight rows on three lines follow. HELD must grow
by exactly 11, and WRITES shows that no write behind the first 40 was picked.

The reset runs were compared with the requirement to test each reset alone,
in mid-traffic, with an access in the first cycle after it, at its minimum
length, alone and together, from a random start and in each cycle of a
transfer between clocks. Two things were missing, and we added both:

* A random start in the RTL runs. ``core_reset``, ``apb_reset`` and
  ``reset_both`` now run with ``+verilator+rand+reset+2``, and the first two
  apply their own reset at exactly 8 cycles from power-up. Sign-off passes
  its own ``+verilator+rand+reset`` ahead of the run's plusargs and the last
  one wins, so where the mutant and gate-level checks start every run from
  all ones, these three start from random values seeded by sign-off.
* An access just after both resets together. Two of the three rounds of
  ``reset_both`` offer a tile on every west port and an APB read as the resets
  end, and each must be taken at release edge 6.

We also run one round in each reset run with a pulse that the synchronizer
samples low only 6 times, the fewest that an 8-cycle asynchronous pulse can
give.

The new ``past_bound`` run is the twelfth, and records the rate one and two
cycles of round trip past the bound (design review DR-6). It has no goal.

Figures after
=============

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1032 s
     all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  coverage     3 of 3 items passed, 1069 s
     lines    100 % (at least 90), 624 of 624 covered
     branches 100 % (at least 90), 217 of 217 covered

The draw was the same in both mutant runs, and survivors 2, 28 and 107 were
caught by ``latency``, ``merge_order`` and ``apb_status``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before
     - After
   * - Runs
     - 11
     - 12
   * - Coverage, lines
     - not run in sign-off
     - 624 of 624 (100%)
   * - Coverage, branches
     - not run in sign-off
     - 217 of 217 (100%)
   * - Mutants, all modules
     - 28 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
   * - ``bench_rows_per_kcycle`` (R = 48)
     - 1000
     - 1000
   * - ``bench_index_to_beat_cycles``
     - 12
     - 12
   * - ``bench_rows_per_kcycle_bound_plus1`` (R = 49)
     - none
     - 992
   * - ``bench_rows_per_kcycle_bound_plus2`` (R = 50)
     - none
     - 981
   * - Bench time, all runs (sign-off build)
     - not measured
     - 2.6 s

The original bench already reached every line and branch point of the RTL
in a local Verilator line-coverage run, so coverage needed no new stimulus
and no exclusion. The pending row for coverage was removed, and the
bench keeps no list of its own, since sign-off reads one (``signoff/pending``).

Snapshot registers in reset
===========================

A one-line fault outside the sign-off draw passed every run: the ``clk``-side
WRITES snapshot register left out of ``rst_n`` (``writes_snapshot <= '0``
removed from the reset branch in ``apb_regs``). The interface specification
(section Handshakes across a reset) says that a snapshot taken during the
reset returns zeros, and no run took one. ``core_reset`` snapshots only after
the reset, which copies the counters afresh, and the ``rst_n`` cases of
``reset_both`` cut the handshake near the edge where the reset takes effect,
where the specification leaves the registers undefined.

The top-level testbench is kept as it stands, so the check is a second bench
of the same top, ``cupola_ssu_reset_tb``, which sign-off runs as an extra
bench for the mutants and coverage checks and ``make bench`` and ``make
bench-a1`` run after the twelve. Its run ``snapshot_in_reset`` turns merging
off and sends one tile of eight rows that all land on one line, with each
acknowledge 40 cycles after its write, so every row after the first waits
for the write before it. A snapshot must then read ROWS 8, WRITES 8, HELD 7
and TILES 1. Then ``rst_n`` is held low for 8 ``clk`` cycles, a snapshot write
is made and completes with the reset still low, and after the release all
four registers must read zero and CONTROL must keep its value.

We put the same fault into a copy of the RTL for each of the four registers
and ran the new bench on each copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault in the copy
     - First failure
   * - ``rows_snapshot`` kept through ``rst_n``
     - snapshot taken during rst_n: 0x008 reads 0x00000008
   * - ``writes_snapshot`` kept through ``rst_n``
     - snapshot taken during rst_n: 0x00c reads 0x00000008
   * - ``held_snapshot`` kept through ``rst_n``
     - snapshot taken during rst_n: 0x010 reads 0x00000007
   * - ``tiles_snapshot`` kept through ``rst_n``
     - snapshot taken during rst_n: 0x014 reads 0x00000001

On the unchanged RTL the new run passes, and so do the twelve runs of the
top-level testbench, on A0 (``make bench``) and on the patched A1 sources
(``make bench-a1``). The netlist benches were not run on the new bench.

Open
====

At R = 49 (SLOTS − 10) A0 gives 992 rows per 1,000 cycles, where a slot
lifetime of R + 10 would still give 1,000. At R = 50 it gives 981, close to
the 983 of that model. So A0 has no cycle of round trip to spare beyond the
stated bound of SLOTS − 11. A1 keeps one slot back, and its rate at R = 48 is
not measured here.

The gate-level, netlist and A1 benches were not run for this record.
