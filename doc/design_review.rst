========================
Cupola-SSU design review
========================

The block's architecture was reviewed against its requirements by working
concrete cases through it, and each fault below was fixed before design work.
R2-1 to R2-3 came up later, when the tracker rules were worked through again
cycle by cycle, and went through the same review. CT-1 to CT-5 came from the
review of the rebuilt clock tree and scan order of release 1.1 (specification,
sections Clock tree and DFT), hunting in shift mode, at the register files'
clock pins, in the ``pclk`` tree and against the A1 stepping's needs. CT-6 to
CT-9 came from the same review of the tree's second form, with buffers and
gates sized for their loads, wider gated leaves and chains by cluster. Bench
runs are selected by
``+test=NAME``. The Murphi models run with ``make model``. Results are kept in
the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 17 31 8 22 16

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - T2 merges into a slot after the drain has read it
     - Pitch 64, indices 6, 6, 7, drain idle. Row 1 replaces row 0 in S in
       the cycle that S is picked. Row 2 took S as open through the T2
       bypass and merges into half 1 while the drain reads S with one beat,
       so row 2 is never written and the tile never completes. With 6, 7, 6
       the line keeps row 0.
     - serious
     - T1 passes only hit and H. T2 reads H's valid, sent and tile from the
       table in its own cycle.
     - pipeline model with a pick in T1's cycle, ``+test=merge_order``
   * - DR-2
     - Completion by byte sum releases a buffer early, or never
     - A tile with ``td_mask`` = 0 tracks and acknowledges 0 bytes, so it is
       complete when its last row is tracked and its buffer returns with rows
       unread. A high ``ak_bytes`` does the same, a low one holds the buffer
       for ever.
     - serious
     - Completion counted in rows. Bytes summed per tile and a difference
       flagged. Completions queue for ``rc_``.
     - message model (no buffer released with a row unread);
       ``+test=tile_errors``, ``+test=credits_acks``
   * - DR-3
     - A core reset loses east credits and strands its neighbours
     - All 32 credits held when ``rst_n`` alone clears the counter to 0. The
       store path owes none, so the first write after reset waits for ever.
       A write cut after its first beat never sends ``st_last``.
     - serious
     - ``rst_n`` is shared with the core datapath and the store path. The
       credit counter resets to 32. Readys stay low for the stated cycles.
     - ``+test=core_reset`` (mid-traffic, at the minimum length, access in
       the first cycle after), ``+test=apb_reset``, ``+test=reset_both``
   * - DR-4
     - Clock-gated flops miss their synchronous reset
     - Slot 7 valid and queued when ``rst_n`` is asserted. Its gate enable is
       low, so it stays valid, and after reset a row on its line merges into a
       slot that is in no queue and is never sent. At power-up such bits stay
       unknown.
     - serious
     - ``clock_gate`` ORs the synchronized reset into its enable. Valid and
       control bits on ungated flops.
     - ``+test=core_reset`` with slots occupied, ``+test=reset_both``;
       ``scripts/xcheck_reset`` (four-state Icarus), sign-off gate-level
       bench from random starts
   * - DR-5
     - The A1 stall change has no single point to edit
     - Synthesis computes allocate as needs_slot & (free_count != 0) apart
       from the stall. An ECO on the stall alone holds the upstream row while
       T2 still allocates, so a new slot is written each time one frees. A
       spare flop on a gated leaf misses the flag's set and clear.
     - serious
     - T2 advance, held event and STATUS read select are single nets behind
       kept buffers, read by every user. Spare flops on ungated leaves.
     - ``scripts/check_a1_readiness`` (anchors and their loads on the A0
       netlist), ``scripts/check_spares``, A1 sign-off (equivalence, bench)
   * - DR-6
     - 48 slots do not sustain one row a cycle at a port round trip of 48
     - A slot lives R + 10 cycles, so at R = 48 the rate is 48 / 58, about
       828 rows per 1,000 cycles.
     - serious
     - The round trip in the rate target is the slot lifetime. The workload
       acknowledges at R = SLOTS − 11, and each added drain stage costs one
       cycle of R.
     - ``+test=workload`` (rows_per_kcycle), ``+test=past_bound`` (R one
       and two cycles past the bound, recorded without a goal)
   * - DR-7
     - The outline was sized before scan and spares
     - A core of 166 × 83 µm held 5,422 µm² of logic at 48%. Scan (+576 µm²),
       spares and ties bring the starting netlist to about 6,000 µm², 53%,
       and past 60% after tree and hold buffers.
     - serious
     - Utilization counts the netlist entering placement over the core less
       macros and halos. First estimate 176 × 88 µm, recomputed from the
       first synthesis.
     - ``scripts/check_floorplan`` on the placed database, first synthesis
       run record
   * - DR-8
     - The SRAM supply bars cover the whole macro, not its south edge
     - Each ``fakeregfile_128x64`` has 44 M4 bars per rail over its 33.6 µm
       height. Fed only where they meet the core grid, sixteen minimum M5
       straps drop about 72 mV against a 21 mV budget.
     - serious
     - M5 straps over the full macro height with a V4 on every bar, M6 straps
       across the macro row every 5 to 10 µm.
     - sign-off ``ir`` at 3%, drop map of the macro row from a whole
       sign-off run (``make ir-map``)
   * - DR-9
     - A STATUS read straight after a clear returns the old flags
     - The clear completes at P0 and the next read samples the two-flop copy
       at P2, before the cleared value has arrived.
     - minor
     - The clear write holds ``apb_pready`` low until its four-phase
       handshake has finished.
     - ``+test=apb_status``
   * - DR-10
     - The T1 compare has about 35 ps of margin in LVT and fails in RVT
     - T1 is about 880 ps with OCV against about 915 ps available in LVT, and
       about 135 ps short in RVT.
     - minor
     - Tracker mapped to LVT, SLVT only within its 28% share, long paths fixed
       in RTL.
     - sign-off ``slack`` and ``clocks`` at SS, ``scripts/check_slvt``
   * - R2-1
     - A stalled row whose hit slot is freed could lose its tail bit
     - A row waits in T2 with hit H (sent) and no free slot. H is
       acknowledged, freed and becomes the free candidate, F = H. T2 still
       sees a hit, writes F as tail waiting on H and then clears H's tail,
       which is F's. Later rows on the line miss and overtake it.
     - serious
     - A hit whose H is no longer valid is a miss, and F is always written as
       tail.
     - pipeline model, ``+test=slots_full``
   * - R2-2
     - The held event missed some held rows
     - Counting only waits on a sent slot misses a row that waits on an open
       slot (merging off, or another tile) which the drain picks in the same
       cycle, although the row is then held behind an in-flight write.
     - minor
     - The held event is every T2 allocation that waits.
     - pipeline model, ``+test=line_hazard`` (HELD read back exactly after
       two crowded tiles with merging off and acknowledges held)
   * - R2-3
     - The size rule could choose 64 slots
     - With SLOTS = 64 the workload acknowledges at R = 53, but the four tile
       buffers allow R ≤ 61 − L = 49, so one row a cycle cannot be reached.
     - serious
     - SLOTS capped at 59 (one less per stage ahead of the tracker) before the
       size rule picks it.
     - first synthesis run record, ``+test=workload``, ``+test=latency``
       (L = 12 behind the cap)
   * - CT-1
     - The A1 stall change may find no net for the allocation
     - A0 anchors the T2 advance, not the allocate term that A1 must AND with
       fewer than two free slots. If synthesis folds the 59-way merge hit into
       the stall's OR, the ECO has no point to connect to.
     - none
     - No change. Synthesis is the same in 1.1. On E19 the A1 stage found
       the merge hit among the inputs of the T2 advance anchor's driver and
       made the change with it, ``t1_valid``, ``t1_last`` and the free count,
       and its equivalence with the patched RTL passed.
     - ``make a1`` and A1 sign-off ``equiv`` on the 1.1 database
   * - CT-2
     - A gate clone's enable path is shorter than a cycle
     - A clone's clock pin is a level-1 input, so it sees the clock one leaf
       driver (about 25 ps at SS) before the registers that launch its
       enable. The row gates' enables come from the T2 advance, which keeps
       100 ps for A1.
     - minor
     - The plan states the enable budget as the cycle less one leaf driver
       and the gate's setup. The T2 advance reserve counts paths into gate
       enables.
     - sign-off ``slack`` (clock gating checks), own check ``a1-slack``
   * - CT-3
     - The register files' lead still leaves hold repair at their inputs
     - At a 40 ps lead at FF, a 50 ps hold time, 25 ps clock-to-output and
       8 ps uncertainty leave about +7 ps before OCV and +3 ps after it,
       under the tree stage's 10 ps hold margin, so most of the 1,300 inputs
       are still repaired.
     - minor
     - One lead per corner, measured at the tree stage, and the hold cells
       counted by the endpoint kind they serve, so the clock lead can be set from
       the count.
     - tree stage record, sign-off ``slack`` hold at FF
   * - CT-4
     - The port-register ECO step corrects early gated registers only
     - The timing ECO delays a gate whose port registers arrive more than
       10 ps before the median. A late port register, or an early one on an
       ungated leaf, is not corrected.
     - minor
     - The tree gives every register the same number of cells, so port
       registers are meant to meet 47.15 ps by construction. The ECO step
       now acts only on a gate whose earliest port register is more than
       40 ps before the mean of all port registers.
     - sign-off ``clocks`` (port registers at every corner)
   * - CT-5
     - The read address crosses the whole macro row
     - One ``bank_read_row`` register drives all eight banks over about
       131 µm, and the register files' lead of about 80 ps at SS comes off
       that path.
     - minor
     - None in the plan. The path is timed like any other.
     - tree stage and global route setup at SS, sign-off ``slack``
   * - CT-6
     - A gate sized by load alone can lose its enable's setup
     - An ``ICGx8DC`` needs about 85 ps of enable setup at SS against about
       52 ps for an ``ICGx5``. A gate of 16 registers over 28 × 12 µm was two
       ``ICGx5`` leaves under the narrower bound and is one ``ICGx8DC`` leaf
       under the wider one, which takes about 34 ps from its enable path.
     - serious
     - None in the sizing. The tree stage and global route repair setup at
       SS with the clones in place, A1 resizes nothing, and the A1 reserve is
       checked on the A0 database. Gate enable slack is reported by clone
       size in the run record.
     - tree stage and global route setup at SS, sign-off ``slack``, own
       check ``a1-slack``
   * - CT-7
     - The ECO's slew step can resize a gate in a round that runs no port
       check after it
     - The step ran in all three rounds, after the first round's port
       register step. An ``ICGx5`` made an ``ICGx8DC`` clocks its registers
       about 15 ps earlier, and in the third round only the route follows.
     - minor
     - Gates are resized in the first round only, ahead of its port
       register step. Later rounds resize buffers only.
     - sign-off ``clocks`` (port registers), own check ``clock-slew``
   * - CT-8
     - The sparse passes never pair nodes
     - With node weights in whole fF (``BUFx12f`` 3), the pairing call's
       weight limit of 2 leaves every node alone, so each walks 20 µm to
       the middle and the tree gets a level more than paired nodes need
       (E21: 14 cells from the pin against E20's 13).
     - minor
     - Pairing by count was tried (E22's first tree stage) and spread the
       register arrivals over 81.7 ps at SS on the global route, against
       59.4 ps with every node stepping alone (K2). The sparse passes now
       step every node alone, and the plan says so.
     - tree stage and global route arrivals in the run record, clock
       latency and skew goals
   * - CT-9
     - The tree stage can split a cluster that the scan stitch formed
     - The first pass checks each cluster with its drivers' spots, up to
       half a cell from the leaf's middle, and after the stitch's
       legalization. A cluster at its 30 µm bound can then split under two
       drivers, and a chain step inside it sees the upper tree's skew.
     - minor
     - No change. The tree stage counts the split clusters in its log, and
       hold repair covers those steps.
     - tree stage log, sign-off ``slack`` hold in ``shift``
