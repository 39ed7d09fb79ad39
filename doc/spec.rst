==============================
Cupola-SSU block specification
==============================

Cupola-SSU is the indexed scatter row-store unit of a shader core. It sits
between the core's datapath and its L1 store path, one per shader core (144 on
the chip). The core hands it tiles of up to 32 rows of 64 bytes together with
one 32-bit destination index per row, and the block writes every row to
base + index × pitch in L1. It merges rows that land in the same 128-byte
line, keeps writes to one line in order, and returns each tile buffer to the
core once every row of the tile is done.

The block is one flat level, ``cupola_ssu``, built in ASAP7 at 1.06 GHz with
about 50,000 placed instances and nine SRAM macros. A metal-only A1 stepping
follows A0 on the same placement. Everything seen at the ports and registers
is specified in the interface specification. This document explains how the
block works inside and how its sizes were derived.

Function and data flow
======================

Follow one tile through the block.

1. The core writes the tile into one of four tile buffers in the staging
   buffer, one 64-byte transfer a cycle. Eight banks and an XOR swizzle
   (chunk c of row r in bank c ^ r[2:0]) let it write in row or column order
   without bank conflicts.
2. It then sends the tile descriptor (buffer, rows, base, pitch, byte mask)
   and the row indices, two per beat. Indices wait in a 64-beat queue.
3. The address generator pairs each index with its tile, computes the row's
   address in 64-byte units in two multiply stages, and emits a row record
   {line, half, tile, row, last}.
4. The write tracker matches the row's line against every open or in-flight
   write. The row starts a new write, joins an open one, or starts a write
   that waits behind an in-flight write to the same line.
5. The drain takes ready writes in order, reads their rows from the staging
   buffer, undoes the swizzle and sends one beat per half on the east port,
   spending one east credit per beat.
6. The L1 store path acknowledges each write with its byte count. The
   acknowledge frees the slot, releases any write waiting on it, and marks
   the rows it carried as done. When every row of a tile is done, the
   acknowledge counter returns the tile buffer on ``rc_``.

For example, take a tile with base 0 and pitch 64 whose first three indices
are 6, 6 and 7. Row 0 lands in line 3 half 0 and gets a new slot. Row 1 also
lands in half 0 of line 3 and, if the slot has not been picked yet, replaces
row 0, which is then done without being written. Row 2 lands in half 1 and
joins the same slot, so one two-beat write carries rows 1 and 2.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Unit
     - Module
     - Job
   * - tile write
     - ``tile_write``
     - west input register, per-bank write of the staging macros
   * - staging buffer
     - ``staging_bank`` ×8
     - wrapper of ``fakeregfile_128x64``, write mask tied high
   * - index intake
     - ``index_intake``, ``index_ram``
     - input register, 64-beat queue in ``fakeregfile_64x64``, bypass when
       empty
   * - descriptor queue
     - ``descriptor_queue``
     - four descriptors with the head prefetched, per-buffer tile table
   * - address generator
     - ``address_gen``
     - index × pitch in two stages, base add, row record
   * - write tracker
     - ``write_tracker``
     - slot table, match (T1), update (T2), free count, ready queue
   * - drain
     - ``drain``
     - pick, slot read, staging read, de-swizzle, east output registers,
       east credits
   * - acknowledge counter
     - ``ack_counter``
     - acknowledge intake, rows and bytes per tile, buffer return queue
   * - registers
     - ``apb_regs``
     - APB completer, CONTROL, STATUS, counters and snapshots, handshakes
   * - wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``, ``keep_buffer``
     - clock gate with test enable, two-flop synchronizer, reset
       synchronizer, kept buffer

Per 48 slots we estimate about 7,900 flops and 21,000 other cells, with the
tracker about 45% of the area. These are estimates until the first synthesis.

Pipeline
========

The latency budget is 16 cycles from the edge that accepts an index beat to
the edge at which the east port takes the row's first beat, with an empty
pipeline. The core's store-fence timer relies on it. We plan 12 stages, each
ending in a register, which leaves four for timing fixes. Cycle 1 ends on the
edge that accepts the index beat.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Unit
     - Work
   * - 1
     - index intake
     - index input register
   * - 2
     - index intake
     - queue bypass to the address generator (3 cycles through the queue)
   * - 3
     - address generator
     - first multiply stage
   * - 4
     - address generator
     - second multiply stage and base add, row record
   * - 5
     - write tracker
     - T1: line compare, hit reduction, bypass of T2
   * - 6
     - write tracker
     - T2: slot update, ready queue push
   * - 7
     - drain
     - pick from the ready queue
   * - 8
     - drain
     - slot read, staging read address
   * - 9
     - staging buffer
     - SRAM read
   * - 10
     - drain
     - read data capture beside the banks
   * - 11
     - drain
     - de-swizzle and transport to the east edge
   * - 12
     - drain
     - east output register, beat taken on the next edge

A stage added ahead of the tracker costs one slot of the SLOTS cap, and a
stage added in the drain costs one cycle of permitted acknowledge round trip
(section Derived sizes and margins). The bench measures the latency in its
latency run.

Write tracker
=============

Slots
-----

The tracker has ``SLOTS`` slots. A slot is one write and its number is the
write ID. Each slot holds:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - slot allocated
   * - sent
     - 1
     - picked by the drain
   * - waiting
     - 1
     - may not be picked until slot ``wait_id`` is acknowledged
   * - tail
     - 1
     - newest slot of its line, the only one that T1 matches
   * - wait_id
     - 6
     - slot this one waits on
   * - line
     - 41
     - 128-byte line address
   * - tile
     - 2
     - tile buffer of its rows (a slot holds rows of one tile)
   * - half valid
     - 2
     - per half, a row is present
   * - half row
     - 2 × 5
     - per half, the row number

Valid, sent, waiting and tail sit on ungated flops. The payload fields are
behind clock gates.

Match and update
----------------

T1 compares the row's line with the line of every slot that is valid and tail,
ignoring a slot that is being acknowledged in the same cycle. It passes only a
hit bit and the hit slot number H to T2. T2 then reads H's valid, sent, tile
and halves from the table in its own cycle, so that every decision rests on
the table as it stands, and acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - T2 case
     - Action
   * - miss, or hit on a slot H that is no longer valid
     - allocate the free candidate F as valid, open, tail and not waiting, and
       push F to the ready queue
   * - hit on open H (valid, not sent), same tile, merging enabled
     - put the row into H's empty half, or replace the older row in the same
       half (the replaced row is done)
   * - any other hit
     - allocate F waiting on H and clear H's tail. If H is acknowledged in
       this cycle, F does not wait and is pushed at once

F is always written as tail. The first row of the table covers H being freed
while the row was stalled in T2, and in that case F can be the very slot H,
so T2 must not clear H's tail after writing F.

A held event is a T2 allocation that writes F as waiting, that is, a row that
advances out of T2 with a new slot while its hit slot H is valid and is not
acknowledged in that cycle. That includes waits on an open slot, as with
merging disabled or a row of another tile, as well as waits on a sent slot.
A miss, a merge, a replace and an allocation whose H is acknowledged in the
same cycle are not held events, and a row that stalls in T2 makes one held
event, in the cycle it advances. The tracker registers the event, so
``held_event`` follows the allocation by one cycle, and passes it through
``u_held_event_keep``. That net feeds the HELD counter and, in A1, the held
flag.

Stalls and bypasses
-------------------

These five rules are all the stalls and bypasses in the tracker. The RTL and
the pipeline model use exactly these.

1. **T1 bypass of T2.** If the row in T2 has the same line as the row in T1,
   T1 takes T2's target slot (F or H) as its hit. For example, rows on
   line 3 half 0 and line 3 half 1 arrive back to back. When the first is in
   T2 allocating slot 9, the table does not yet show slot 9, so T1 takes the
   bypass and the second row merges into slot 9 the next cycle.
2. **Acknowledge bypass.** A registered acknowledge of slot A frees A and
   clears the waiting bit of the slot waiting on A at the end of its cycle.
   In that cycle T1 ignores A, and a T2 allocation that would wait on A does
   not wait. The released waiter is pushed to the ready queue.
3. **Drain pick.** The drain pops the ready queue and marks the slot sent at
   the end of the cycle. It reads the slot's halves in the next cycle, so a
   merge made by T2 in the pick cycle goes out with the write. From the next
   cycle T2 reads sent, so a row on that line gets a new slot that waits.
   Take pitch 64 and indices 6, 6, 7 again, with the drain idle. Row 0
   allocates S, row 1 replaces row 0 in S in the cycle that the drain picks
   S, and row 2 reaches T2 one cycle later. It reads S as sent and gets a new
   slot waiting on S, rather than merging into a write that has already been
   read.
4. **T2 stall.** T2 stalls when it must allocate and ``free_count`` is 0.
   T1 and everything upstream hold. While held, T1 recomputes every cycle and
   T2 re-reads H every cycle, so an H that is acknowledged meanwhile means the
   row no longer waits, and an H that is freed makes it a miss.
5. **Free count and free candidate.** ``free_count`` and F are registers over
   the same set of free slots, so F is valid exactly when ``free_count`` is at
   least 1. A slot freed by an acknowledge joins that set one cycle later.

In A1, rule 4 has a second case. T2 also stalls when it must allocate, the
row in T2 is not the last of its tile and ``free_count`` is 1, so the last
free slot is kept for a tile's last row. Everything else in rule 4 holds as
written (section A1 stepping).

Ready queue
-----------

The ready queue is a FIFO of slot numbers with ``SLOTS`` entries. A slot is in
it at most once, so it never overflows. It takes up to two pushes a cycle, the waiter released by an acknowledge
first and then T2's slot, and one pop by the drain. The two slots of one
cycle are always on different lines, so their order cannot be seen in L1 and
the pipeline model takes them the other way round. Writes therefore leave oldest-ready first and none starves. A chain of
waiting slots always ends in a slot that does not wait, which is in the queue
or already sent, so the tracker cannot deadlock while credits and
acknowledges return.

Drain
-----

The drain pops a slot from the ready queue whenever its pick register, or the
one register behind it, is free, and the tracker marks the slot sent in that
cycle. The pop does not wait for east credits, so up to two writes can count
as sent while the credit count is 0. A row on one of their lines then gets a
new write that waits, exactly as for a write already on the port. Each beat
takes its credit in the cycle its staging read is issued, half 0 first, and
leaves the east output register four cycles later.

Models
------

Because line order and the acknowledge rules are the tracker's main job, they
are model-checked in Murphi (``make model``, outside CI). The message model
covers rows, writes, acknowledges and credits, and treats a message that a
state does not expect as an error. The pipeline model steps T1, T2, the drain
pick and the acknowledge cycle by cycle with the tables and the five rules
above. Both check that no buffer is released with a row unread, that final
line content follows row order, that IDs are not reused while in flight, and
that the tracker does not deadlock. Each model states at its head the size it
runs at and what it leaves out. The pipeline model also runs with the A1
stall rule.

Tile completion
===============

The acknowledge counter keeps, per tile buffer, the row count from the tile
table, the number of rows done, a flag that the tile's last row has passed
T2, and two byte sums. A row is done when T2 replaces it, or when the write
carrying it is acknowledged (one or two rows, read from the slot). The tile
is complete when its last row has passed T2 and rows done equals its row
count. Its buffer then goes into a four-entry return queue, which drives
``rc_`` one buffer a cycle.

Completion is counted in rows so that a zero mask or a wrong ``ak_bytes`` can
neither release a buffer early nor hold it for ever. Only an acknowledge can
complete a tile, because the last row of a tile can only be done by the write
that carries it, so at most one tile completes in a cycle. The bytes are
still summed, tracked bytes (beats × popcount of the mask per write) against
acknowledged bytes, and a difference sets ``byte_mismatch`` at completion.

The return follows the completing acknowledge by a fixed delay. With
``ak_valid`` sampled at clock edge n, the counts are updated at edge n + 2,
the buffer enters the return queue at edge n + 3 and ``rc_valid`` is high for
the cycle after edge n + 4, unless an earlier completion is still waiting.

The per-buffer tile table (mask and rows) is written when the descriptor is
accepted. The block owns the buffer from that moment until it returns it, so
the buffer's previous tile is always complete by then.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 16 30

   * - Use
     - Macro
     - Count
     - Size (µm)
     - Notes
   * - staging banks 0 to 7
     - ``fakeregfile_128x64``
     - 8
     - 8.36 × 33.6
     - two-port, address {buffer, row}
   * - index queue
     - ``fakeregfile_64x64``
     - 1
     - 8.36 × 28.0
     - 64 beats of two indices

Both macros are two-port register files with one address per port. All their
pins are on the west edge on M4, so they are placed R0 or MY only. A read is
clocked at the edge, and its data appears 218 ps later and is captured at the
following edge, so a staging read takes one cycle plus a capture register.
Reading a word in the cycle it is written returns the old data. The block
never does this to a staging word because the core and the block never own a
buffer at the same time, and the index queue uses its bypass in the only case
where it could.

The drain reads row r of buffer b by reading all eight banks at {b, r} with
one shared address and un-swizzles: chunk c comes from bank c ^ r[2:0].

The kit provides only typical Liberty views for these macros, and a
behavioural model whose ports do not match the LEF, so the project keeps its
own models with the LEF's pin names. Every figure below that rests on these
views (read timing at the slow corner, SRAM power) is an estimate. The macros
have no GDS, so DRC and LVS treat them as black boxes. Their timing is derated
by 10% rather than the 5% used for cells and nets.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 26 22 20

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``pclk``
     - 5.0 ns, asynchronous
     - 10 ns
     - 28 ps, 8 ps

Both modes are timed at SS (0.63 V, 100 °C, maximum RC) and FF (minimum RC),
with 5% OCV on cells and nets. ``scan_en`` is 0 in ``func`` and 1 in
``shift``.

Every crossing between ``clk`` and ``pclk`` goes through a ``sync_bit`` or is
a multi-bit value held stable by a four-phase handshake (the counter
snapshots). The constraints bound every crossing path to one ``clk`` period
with ``set_max_delay -ignore_clock_latency`` and remove its hold check with
``set_false_path -hold``. We do not use a clock group, which would leave these
paths unbounded.

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each domain's reset pin passes through ``reset_sync`` (two
synchronizer flops and an output register) and reaches the domain as an
active-high synchronous reset, ``core_reset`` or ``apb_reset``. The two stages
of a ``sync_bit`` carry no reset. A register that only tracks a synchronized
value, such as a handshake acknowledge, loads that value during reset, so
that leaving reset never looks like a new request. RAM contents are not reset.

``rst_n`` is shared with the core datapath and the L1 store path, which is why
the east credit counter can safely return to 32. ``presetn`` resets only the
APB side. The exact cycles of each reset and the minimum lengths are given in
the interface specification, section Resets.

Clock gating
------------

``clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_R`` with ENA = enable | reset
and SE = ``scan_en``. ORing the reset into the enable lets gated flops see
their synchronous reset, and the test enable keeps every gate open in shift.
We gate the slot payload fields (line, rows, tile, wait_id), the 512-bit data
stages and the descriptor entries. Valid and control bits stay on ungated
flops.

Clock tree
----------

One ``clk`` tree starts at the middle of the north edge, and one ``pclk`` tree
at its pin in the east half of that edge. Both are built by the tree stage's
own script, level by level from the registers up, so that every register
sees the same number of tree cells from its clock pin and the tree needs no
padding.

The registers of each clock net (a clock port or a clock gate's output) are
first cut into leaves of at most 16 registers. A leaf of a clock port spans
at most 22 µm on either side and 36 µm of width and height together. Longer
or larger leaves gave 80 to 90 ps of slew at TT on routed wires (E14, R6).
A leaf of a clock gate may span the reach of a tree pass, 30 µm on a side
and 40 µm together. Its net toggles only while the gate is enabled, whereas
every further clone of the gate (below) is one more load on a branch net
that toggles every cycle. On E20, with the narrower bound for every leaf,
999 clones of mostly closed gates held 3,599 registers, about four a
clone. The leaves of each clock are
then grouped into clusters as the tree's first pass will group their
drivers (below). The scan stitch forms both, so that it can order the
chains by them, and marks each register with its leaf and cluster numbers.
There are about 1,400 leaves in about 300 clusters.

Every leaf gets one driver in its middle. An ungated leaf gets a leaf
buffer, sized for its load as the branch buffers are. A gated leaf gets a clock gate of its own, so a gate whose
registers spread over several leaves is cloned, one copy to each leaf, each
copy with the gate's enable and test enable. The slot line registers, for
example, are bit-sliced by the slot read and spread over about
90 × 50 µm, so each line gate becomes about ten clones. Cloning puts every
gate at the middle of the registers it drives, takes the gated subtrees
out of the tree (1.0 had one under each of the 257 gates), and clocks every
gate as late as a leaf buffer. An enable path then has the cycle less one
leaf driver's delay (about 25 ps at SS) and the gate's setup, where a gate
over a subtree of its own lost the whole subtree's delay. A copy is sized
for its leaf's load on the placement estimate (0.49 fF a register and the
wire as estimated below): ``ICGx3`` up to 6 fF, ``ICGx5`` up to 10 fF and
``ICGx8DC`` above. At SS they then take 31, 37 and 25 to 38 ps, against 23
to 31 ps for a leaf buffer. The equivalence check compares each register's gated clock,
and it fails when one clone is given another gate's enable.

The leaf drivers are level 1. Each pass then groups the nodes of one level
under branch buffers of the next, at most 24 fF of input pins to a driver
(eight ``BUFx12f`` or four ``ICGx8DC``) and within 40 µm of width and height
together, so that no input lies more than 20 µm from its driver. In E20,
which counted eight nodes of any kind, eight ``ICGx8DC`` clock pins on one
driver reached 69.6 ps at SS. The first pass takes the scan stitch's
clusters as its groups, each checked against the same bounds. A node that finds no partner gets its driver 20 µm towards
the middle of the core, so that the sparse corners close in on the dense
middle a few levels up, and the pass ends with one node. Near the top, where
a pass would group fewer than two nodes in five, every node of the pass
steps alone, so the upper levels are nets of one load and about 20 µm.
Pairs driven from their midpoints looked better on the placement estimate,
but on a global route one pair of the top pass came out 27 ps apart on its
two 30 µm branches, and the register arrivals spread over 81.7 ps at SS
against 59.4 ps with every node stepping alone (E22's first tree stage and
K2). Below the top of the macro row, leaves and tree
nets never join two gaps between register files, because the grid's M5 and
M6 straps over the row leave a clock net no way across it. On the first
tree one such net was routed 110 µm round the north end of the row and
its registers arrived 100 ps late. A lone node in a gap steps north. The clock pin's
buffer drives it through a buffer every 20 µm. The port buffer is needed
because the constraints drive the ports with ``BUFx2`` cells, which gave
104 ps at a root buffer 45 µm away (E17). The ``pclk`` tree is built the same
way towards the middle of its 194 registers.

Leaf and branch buffers are sized for their loads. A buffer that drives at
most 12 fF on the placement estimate (input pins, and the net's half
perimeter grown by the square root of an eighth of its pin count at
0.17 fF/µm) is a ``BUFx6f``, and any other a ``BUFx12f``. The register file
buffers, the port buffers and the trunks stay ``BUFx12f``. The table gives
the Liberty delays at SS with a 30 ps input slew.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Load
     - ``BUFx6f``
     - ``BUFx12f``
     - ``ICGx5``
   * - 8 fF
     - 27.6 ps
     - 24.0 ps
     - 34.6 ps
   * - 16 fF
     - 34.8 ps
     - 28.1 ps
     - 43.5 ps
   * - 30 fF
     - 46.9 ps
     - 34.7 ps
     - 58.3 ps

A ``BUFx6f`` at 16 fF is as slow as a ``BUFx12f`` at 30 fF, so the delays
of one level stay within the range that ``BUFx12f`` alone gave over the
tree's loads, and its slew stays under 40 ps. The margin from 12 to 16 fF
is for routed wire, which the estimate undercounts. A ``BUFx6f`` has half
the input pin and half the internal power of a ``BUFx12f`` (3.3 against
6.2 µW at the clock rate at TT with 24 fF). On E20, where every leaf and
branch buffer was a ``BUFx12f``, they took 7.6 of the 11.16 mW of clock
network power, and by their switching power in sign-off's report 408 of
the 582 drove less than 16 fF.

The register files' clock pins each get a buffer beside the pin, as two
pins of a bank load 25 fF each and lie 31 µm apart. These buffers join the
tree at level 4, so a register file is clocked three levels before the
registers around it, about 80 ps at SS and 40 ps at FF. A register file
input needs 50 ps of hold and the registers that write it launch about
25 ps after their clock at FF, so a register file clocked with the
registers needed about five hold buffers on each of its 1,300 inputs (1.0).
The same lead is setup margin on the read data into the capture registers
and is taken from the write and read address paths, which start at
registers beside the banks.

Every pin of both trees is held to a clock-path transition of 60 ps, set in
both modes' constraints and met at SS. The specification's bar is 60 ps at
the register clock pins at TT. On the routed trees of R6, pins between 50
and 80 ps at SS came out 4 to 10% above the same pins at TT, and FF lies
below TT, so a tree that meets 60 ps at SS meets the bar everywhere.
An own check reads the slew at every pin of the trees on the final layout,
in both modes at both corners, and fails where one is over.

A driver whose spot falls over a register file or its 1 µm halo is moved to
the nearest side of it before legalization, because legalization put such
cells up to 12 µm away on the far side of a bank (R7). Every timing ECO
round gives each clock net with a pin above 54 ps on the extracted wires a
stronger driver (``BUFx6f`` to ``BUFx12f`` to ``BUFx16f``, ``ICGx3`` to
``ICGx5`` to ``ICGx8DC``), and buffers the slow pins only where the driver is
already the strongest. On E20 the rounds buffered such nets at the middle of
their slow pins, which for a net whose every pin was slow is beside the
driver, and three buffers in a row on one level-2 net left 11 register
inputs 4.3 ps short of hold at FF. Every port register must stay within 5% of the period (47.15 ps) of
the mean arrival. Because all registers have the same number of tree cells,
the tree is meant to meet this by itself. The timing ECO corrects only what
is left, with a buffer ahead of the clock pin of a gate whose earliest port
register arrives more than 40 ps before the mean of all port registers.

Hold repair after the tree and after global routing may use the kit's HB
delay cells, which the platform otherwise keeps out of mapping. They need
about a third as many cells as buffers for the same repair.

Release 1.1 holds the tree to goals of its own, against release 1.0's
sign-off figures, in ``signoff/cupola_ssu.goals.toml`` for both steppings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off's name)
     - Release 1.0
     - Goal
   * - clock network power at the workload (``clock_power_mw``)
     - 17.17 mW
     - at most 10.0 mW
   * - total power less the clock network (``power_mw`` less ``clock_power_mw``)
     - 89.15 mW
     - at most 89.15 mW
   * - sequential, combinational and register file power
     - 8.28, 6.82, 74.05 mW
     - no higher
   * - mean ``clk`` arrival at the registers at SS (``clock_latency_ns``)
     - 0.583 ns
     - at most 0.400 ns
   * - register clock arrivals, first to last (``clock_skew_ns``)
     - 0.165 ns
     - at most 0.100 ns
   * - placed cells, taps aside (``placed_cells``)
     - 55,723
     - at most 51,500
   * - cell area (``cell_area_um2``)
     - 9,080.8 µm²
     - at most 8,500 µm²

Shift mode uses the same tree. Every clock gate, clones included, is held
open by ``scan_en`` on its test enable, so in shift every leaf is clocked and
the gated leaves see exactly the delays of ``func``.

DFT
===

The design is full scan. After synthesis a script swaps every flop for
``SDFH`` and, after placement, stitches 16 chains on ``clk`` and one on
``pclk``, with ``scan_in[k]`` and ``scan_out[k]`` as chain k. The chains
follow the clock clusters. From the core's north-west corner a chain goes
to the unvisited cluster whose middle is nearest its last register, and
through each cluster from the register nearest where it entered to the
nearest one left, so it leaves a cluster only after passing through all of
it. A chain step inside a cluster sees at most the difference between two
leaf drivers on one branch buffer (up to about 15 ps at SS, less at FF), and
only the steps between clusters can see the skew of the upper tree.
Walking leaf by leaf (E20) cost wire, because the leaves of the slot lines
interleave: the chains spanned 35.2 mm from QN to SI (the sum of pin to pin
distances after the scan stitch), and 28.2 mm by clusters. The
chains are balanced to within two flops: the 16 ``clk`` chains hold 568 or
569 flops and the ``pclk`` chain 194, spare flops included. Every stage
inverts, since ``SDFH`` has only QN, so a chain of odd length delivers
``scan_in[k]`` inverted at ``scan_out[k]``, which the chain report states.

No chain ends on the first stage of a synchronizer, which always shifts
straight into its own second stage. The two stages count as one unit in
the leaves and in the chain cut, so they share a leaf. Shift runs at
100 MHz in ``shift`` mode, where every clock gate is held open by its test
enable. Spare flops hang on ungated leaves of the root trees and sit in the
chains, so the A1 stepping can use them without touching a gate. The macros
are not scanned. A scan shift simulation through every chain checks the
stitching.

Spare cells
===========

Spare cells take 2 to 3% of the standard-cell area, and every 25 × 25 µm
window of placed logic holds at least one set. A set is one cell of each
common kind (INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21, AO22), and
the first set of each window also holds one spare scan flop on a ``clk``
leaf. A spare flop on an ungated leaf is clocked every cycle, so a window
gets no more than it needs: on E22, with a flop in every set, the 169
spare flops took 0.22 mW at the workload. Windows with ``pclk`` leaves also
get a ``pclk`` spare flop, and at least four ``pclk`` spares sit beside the status
logic for the A1 flag. Spare flops hang on existing ungated clock leaves and
sit in the scan chains, so A1 can use them without touching the tree. Spares
are placed after a trial global placement with their inputs tied, and count
towards utilization. The share is judged on the final layout, so the sets are
sized for the final cell area. The clock tree, repair and hold buffers add
about 12% to the cell area after the spares stage with release 1.1's tree
(E22; 35% with release 1.0's), so the spares stage aims at 2.5% of 1.12
times its own area, about 2.8% when it runs. Once the
place stage has legalized them, spares are fixed, so later legalization
cannot move them out of their windows.

A1 readiness
============

The A1 changes must be made with spare cells and metal alone, so A0 carries
three nets that synthesis may not restructure. Each is the output of a
``keep_buffer`` (one ``BUFx2_ASAP7_75t_R`` with dont_touch) and every user
reads the kept net.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Net
     - Instance
     - Users
   * - ``t2_advance``
     - ``u_t2_advance_keep``
     - every T2 effect (allocate, merge, replace, push, free count, held
       count) and the upstream hold
   * - ``held_event``
     - ``u_held_event_keep``
     - HELD counter, A1 held flag
   * - ``status_read_select``
     - ``u_status_read_select_keep``
     - STATUS into the read data register

If allocation were computed apart from the stall net, an ECO on the stall
alone would hold the upstream row while T2 still allocated, writing a new
slot every time one freed. The T2 advance and STATUS read paths keep at least
100 ps of setup slack for the spare gates that A1 adds.

A1 stepping
===========

A1 is a metal-only respin of A0. Its RTL is A0's with one patch, which
``make a1-sources`` applies to a copy of the sources in ``build/a1/src``, so
A0's sources stay as they are. The patch touches ``write_tracker`` and
``apb_regs`` and nothing else. Every gate it adds is a two- or three-input
function of a kind found in the spare sets, and its three flops fit spare
flops on ungated leaves, one on ``clk`` and two on ``pclk`` beside the status
logic. No clock gate is added.

Stall
-----

A0 stalls T2 on ``t1_valid & allocate & free_none``. A1 widens the last
term:

.. code-block:: systemverilog

   stall = t1_valid & allocate & (free_none | (free_below_two & ~t1_last))

where ``free_below_two`` is the NOR of ``free_count[5:1]`` and ``t1_last`` is
the last-row flag of the row in T2. Both are registers, so the new gates sit
on the early side of the T2 advance path and only the existing input of
``u_t2_advance_keep`` moves. Because the allocation, the merge, the push, the
free count, the held event and the upstream hold all read the kept net, the
stall holds every one of them together, exactly as in A0. A merge or a
replace needs no slot, so it still passes T2 with one slot or none free.

For example, with SLOTS = 59 and every acknowledge held back, three tiles of
32 rows on distinct lines fill 58 slots: all 32 rows of the first tile and
rows 0 to 25 of the second. Row 26 of the second tile then stalls with one
slot free. In A0 it would take that slot. A last row that reaches T2 with
one slot free takes it.

The tracker still cannot deadlock while credits and acknowledges return,
provided SLOTS is at least 2. A row stalled on the last slot waits only for
slots that are already allocated. Each of them can be sent and acknowledged
without any row behind the stalled one, so ``free_count`` reaches 2.
With one slot, a tile of two or more rows would never pass. The pipeline
model checks this at two and three slots (section Models).

Because a row that is not its tile's last cannot take the last slot, one row
a cycle needs R ≤ SLOTS − 11 in A1, one cycle less than in A0. The rate
target is stated at that round trip (section Slot lifetime and round trip).

Held flag
---------

STATUS bit 4 is the held flag, a sticky flag in ``clk`` like the four error
flags. A1 widens the flag register, its events and its synchronizers from
four bits to five, so the held flag is bit 4 of ``status_flags`` and shares
their update:

.. code-block:: systemverilog

   status_events = {held_event, byte_mismatch_event, zero_mask_event,
                    unknown_ack_event, credit_overflow_event};
   status_flags <= core_reset   ? '0
                 : clear_action ? status_events
                 :                status_flags | status_events;

``held_event`` is the output of ``u_held_event_keep``, the same net that the
HELD counter adds, so the flag is set at the edge at which HELD counts the
row. ``clear_action`` is the one ``clk`` cycle of the CONTROL clear handshake
in which the flags are cleared. An event in that cycle wins, so the flag
stays set and no held event is lost. ``core_reset`` clears the flag, and
``apb_reset`` does not.

The flag reaches ``pclk`` through a fifth ``sync_bit``, whose two stages
carry no reset, as for the other flags. The read data register takes it as
bit 4 when ``u_status_read_select_keep`` selects STATUS, so a held event
reaches STATUS as an error flag does. In A0 bit 4 of STATUS is tied to 0.

Floorplan
=========

The outline is a rectangle twice as wide as it is tall (W = 2H), a slot in the
shader core's floorplan. It was sized for 48% starting utilization on the
first synthesis (section Derived sizes and margins) and fixed at RTL freeze:

* die 189.072 × 94.536 µm (17,874.1 µm²)
* core 186.894 × 92.340 µm, 1.08 µm in from the west and south edges, which
  is 171 pairs of rows and 3,461 sites

The floorplan stage takes these figures as given, and the floorplan check
holds every die and core edge to them.

Macro row
---------

The nine macros stand in one row flush with the south core edge, so that no
strip of rows narrower than 14 µm is left without taps. From west to east:

* the index queue, R0, with its pins facing west toward the index registers
* banks 0 to 7 as four facing pairs, even bank MY and odd bank R0, so that the
  two banks of a pair face each other across a 12 µm pin channel

Pairs stand 2 µm apart, back to back.

Each channel holds its two banks' read capture registers and their hold
buffers. The row is about 131 µm wide (8.36 + 2 + 4 × 28.72 + 3 × 2).

Placement regions
-----------------

The west input registers form a column along the west edge and the east
output registers a column along the east edge. The band above the macro row
carries the write lanes into the banks and the read data east. The tracker is
one compact cluster in the middle of that band, with the address generator and
descriptor queue west of it and the drain east of it. The APB logic sits under
its pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 12

   * - Edge
     - Groups, in order
     - Pins
   * - west
     - north to south: ``td_``, ``tw_`` lanes 0 to 7, ``ix_``, ``rc_``
     - 801
   * - east
     - north to south: ``st_`` data lanes, ``st_be``, ``st_addr``, ``st_id``,
       ``st_valid``, ``st_last``, then ``st_credit`` and ``ak_``
     - 648
   * - north
     - ``clk`` and ``rst_n`` at the middle, with APB, ``pclk``, ``presetn`` and
       scan in the east half
     - 120

Every signal pin is on M4 or M6, north pins included. A north pin is an M4
rectangle 84 nm wide and 216 nm deep, centred on an M5 track, so that a V4
from that track lands inside it. The depth is one of the M4 widths that the
design rules allow (24, 120, 216, 312 or 408 nm), and 192 nm breaks M4.W.3. Pins that straddled two M5 tracks were left
open by the router. On an 88 µm edge the
west pins take about one M4 track in four and one M6 track in three when split
evenly between the layers. Signals route on M2 to M7.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps over the core, plus M5 straps over the full height of every
       macro with a V4 on every supply bar, and M6 straps crossing the macro
       row every 5 to 10 µm
   * - M7, M8
     - straps, with the M8 straps as the block's supply pins

The parent's M9 is assumed to cross the M8 straps every 20 µm. Those crossings
are the feed points given to sign-off, never the whole strap. Each SRAM has 44
thin M4 bars per rail spread over its whole height (one every 0.77 µm on a
staging bank), not one bar at an edge. A staging macro draws 2.5 mW and the
index macro 1.5 mW, which at 0.7 V is 3.6 mA and 2.1 mA. Fed only where the
bars meet the core grid, minimum M5 straps would drop about 70 mV, so the
macro grid above is needed to stay within budget.

The limit is 3% static IR drop per rail, 21 mV of 0.7 V on VDD and the same on
VSS, measured from the M9 feed points. The parent's drop down to those points
is in the parent's own budget.

Derived sizes and margins
=========================

Outline
-------

Starting utilization counts the standard-cell area of the netlist that enters
placement, with scan flops swapped and spares inserted, over the core area
less the macro footprints and their halos:

   2H² = A_cells / 0.48 + A_macros

With A_cells about 6,000 µm² (5,300 of logic, 580 from the scan swap, about
130 of spares) and A_macros about 3,000 µm² (2,481 of footprints plus halos),
2H² = 12,500 + 3,000 and H = 88 µm, W = 176 µm. Clock tree, repair and hold
buffers then add 8 to 24% of cell area. Applied to the first synthesis with
1.08 µm core margins, the core height rounded up to pairs of rows and the die
height to an M4 track on the north edge, the same formula gave
H = 94.536 µm, and that outline was frozen (section Floorplan).

Slot lifetime and round trip
----------------------------

A slot is busy from its allocation in T2 until T2 can allocate it again. With
the pipeline above that is 7 cycles to the last beat of a one-beat write, the
round trip R from that beat to the edge that takes its acknowledge, and
3 cycles to free the slot, return it to the free set and allocate it. The
lifetime is R + 10. With every row on its own line, one row a cycle needs one
slot a cycle, so R ≤ SLOTS − 10. A1 keeps one slot back for a tile's last row,
so the workload acknowledges at R = SLOTS − 11 and A1 loses no rate. At 48
slots that is R = 37. Every stage added to the drain lengthens the lifetime
and lowers the permitted R by one.

Four-buffer bound and SLOTS
---------------------------

At one row a cycle each of the four tile buffers must be written again
4 × 32 = 128 cycles after its previous first write. From that first write a
buffer passes through these steps:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Step
     - Cycles
   * - first write to the descriptor, which is taken on the edge of the
       tile's last write
     - 31
   * - descriptor to the first east beat, L
     - 12 with the tile's first index beat taken on the descriptor's edge,
       12 + k when that beat trails by k cycles, and 11 when the tile's
       indices are already queued (the descriptor queue takes one register,
       the index intake two)
   * - first beat to last beat
     - 31
   * - last beat to its acknowledge
     - R
   * - completing acknowledge at edge n to the buffer's next first write
     - 6 (``rc_valid`` in the cycle after edge n + 4, taken by the core at
       edge n + 5, and the buffer's first write taken at edge n + 6)

The steps must fit in the 128 cycles:

   31 + L + 31 + R + 6 ≤ 128, so R ≤ 60 − L

That is R ≤ 48 with the first index beat on the descriptor's edge, 48 − k
when it trails by k cycles, and 49 with the indices queued a tile ahead.
Slots beyond R + 10 = 59 could never be used at a round trip the buffers
allow, so SLOTS is capped at 59. A stage added ahead of the tracker raises L
without lengthening the slot lifetime and lowers the cap by one. A stage in
the drain raises both, and leaves the cap where it is.

SLOTS is set by the first synthesis within 32 to 59: the value whose estimated
placed instance count comes nearest the planned 50,000, but never above the cap. If
the count is still far off, the planned size is corrected rather than padded.

The first synthesis and placement gave 37,998 placed standard cells at 48
slots and 42,011 at 59, so a slot costs about 365 placed cells. Clock tree,
hold and repair buffers are expected to add 4,000 to 8,000 more (about five
hold buffers on each SRAM input, and hold buffers on scan paths). At 59 the
block then lands at 46,000 to 50,000 cells, nearest the plan, so SLOTS = 59,
the cap. The workload then runs at R = 48, the buffer bound when each tile's
first index beat comes no later than its descriptor, so the sustained rate
has no margin, and a stage added anywhere ahead of the tracker must lower
SLOTS.

Spare share
-----------

A set of the gate kinds above in the kit sizes used, with its tie cell,
is about 1.05 µm², and each window's spare ``SDFHx1`` adds 0.36 µm². The
placed logic covers 32 windows, so the flops take about 12 µm². On the
final 7,500 µm² of cells, 2.5% is about 190 µm², or about 170 gate sets,
five or six a window. These counts are recomputed from the placed design.

Threshold voltage
-----------------

SLVT cells are at most 28% of all cells, LVT is unrestricted. The T1 compare
broadcasts a 41-bit line to SLOTS comparators and reduces the hits in one
cycle. We estimate it at about 880 ps with OCV, which leaves about 35 ps in
LVT and is about 135 ps short in RVT, so the tracker is mapped to LVT and SLVT
is used only within the share. These figures are estimates until placed
timing.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Item
     - Target
   * - ``clk`` period, ``func``
     - 0.943 ns at SS, setup uncertainty 28 ps, hold 8 ps
   * - ``pclk`` period, ``func``
     - 5.0 ns
   * - both clocks, ``shift``
     - 10 ns
   * - port budgets
     - west 360 ps, east 470 ps, APB 2.0 ns, all 2.0 ns in ``shift``
   * - port register clock arrival
     - within 5% of the period (47 ps) of the mean arrival
   * - T2 advance and STATUS read paths
     - at least 100 ps setup slack
   * - SRAM inputs
     - hold met against the macros' 50 ps hold requirement, which the
       typical-only views give for every corner (estimate)
   * - clock crossings
     - one ``clk`` period, hold not checked
   * - SLVT share
     - at most 28% of cells
   * - static IR drop
     - 3% per rail (21 mV)
   * - index to first beat
     - at most 16 cycles (12 planned)
   * - sustained rate
     - 1,000 rows per 1,000 cycles at R = SLOTS − 11

Risks
=====

* The T1 compare, hit reduction and bypass in one cycle (section Threshold
  voltage).
* The 512-bit read, de-swizzle and drain past the macros to the east edge,
  with about 1,450 signal pins on the two short edges.
* IR drop at the SRAM supply bars.
* Hold at the SRAM inputs (50 ps at every corner), and port register skew
  across 176 µm.
