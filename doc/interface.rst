=======================
Cupola-SSU interface
=======================

Cupola-SSU (top module ``cupola_ssu``) takes tiles of up to 32 rows of 64 bytes
from the shader core on its west edge and writes each row to its own L1
address on its east edge. Register access and scan come in on the north edge.
This document gives everything that can be seen at the ports and registers,
so that the block can be checked without looking inside it. The internal
mechanism behind each rule is described in the block specification.

Conventions
===========

A valid/ready transfer takes place on a rising edge of its clock at which
both signals are high. The east port has no ready: a beat is taken on every
edge at which ``st_valid`` is high, and the block sends one only when it
holds an east credit. Cycles are counted in edges of ``clk`` unless
``pclk`` is named. All vectors are packed, with bit 0 the least significant.

``SLOTS`` is the number of write tracker slots, a parameter of ``cupola_ssu``
whose default is the implemented value, SLOTS = 59 (the block specification,
section Derived sizes and margins). A write ID is a slot number, so IDs run from 0 to SLOTS − 1.

Ports
=====

West edge (core datapath)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tw_valid``
     - in
     - 1
     - clk
     - tile write offered
   * - ``tw_ready``
     - out
     - 1
     - clk
     - tile write taken (registered)
   * - ``tw_bank_en``
     - in
     - 8
     - clk
     - bit k: bank k is written by this transfer
   * - ``tw_row``
     - in
     - 56
     - clk
     - bank k row address at [7k+6:7k], as {buffer[1:0], row[4:0]}
   * - ``tw_data``
     - in
     - 512
     - clk
     - bank k data at [64k+63:64k]
   * - ``ix_valid``
     - in
     - 1
     - clk
     - index beat offered
   * - ``ix_ready``
     - out
     - 1
     - clk
     - index beat taken (registered)
   * - ``ix_data``
     - in
     - 64
     - clk
     - two 32-bit unsigned row indices, the earlier row at [31:0]
   * - ``td_valid``
     - in
     - 1
     - clk
     - tile descriptor offered
   * - ``td_ready``
     - out
     - 1
     - clk
     - tile descriptor taken (registered)
   * - ``td_buffer``
     - in
     - 2
     - clk
     - tile buffer that holds the tile
   * - ``td_rows``
     - in
     - 6
     - clk
     - number of rows in the tile, 1 to 32
   * - ``td_base``
     - in
     - 48
     - clk
     - byte address of index 0, bits [5:0] ignored
   * - ``td_pitch``
     - in
     - 32
     - clk
     - bytes between consecutive indices, bits [5:0] ignored
   * - ``td_mask``
     - in
     - 64
     - clk
     - byte enables for every row of the tile
   * - ``rc_valid``
     - out
     - 1
     - clk
     - a tile buffer is returned to the core this cycle
   * - ``rc_buffer``
     - out
     - 2
     - clk
     - the buffer returned

East edge (L1 store path)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``st_valid``
     - out
     - 1
     - clk
     - one beat of a write
   * - ``st_last``
     - out
     - 1
     - clk
     - this beat is the last of its write
   * - ``st_id``
     - out
     - 6
     - clk
     - write ID (slot number)
   * - ``st_addr``
     - out
     - 48
     - clk
     - byte address of the beat, {line[40:0], half, 6'b0}
   * - ``st_be``
     - out
     - 64
     - clk
     - byte enables, the tile's ``td_mask``
   * - ``st_data``
     - out
     - 512
     - clk
     - the row, byte i at [8i+7:8i]
   * - ``st_credit``
     - in
     - 1
     - clk
     - one beat credit returned
   * - ``ak_valid``
     - in
     - 1
     - clk
     - one write acknowledged
   * - ``ak_id``
     - in
     - 6
     - clk
     - ID of the acknowledged write
   * - ``ak_bytes``
     - in
     - 8
     - clk
     - bytes written by that write

North edge (clocks, APB, scan)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, asynchronous to both clocks at the pin
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, asynchronous at the pin
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data (registered)
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access complete (registered)
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access to an unmapped address (registered)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     - clk, pclk
     - chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     - clk, pclk
     - chain outputs, as ``scan_in``

In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, because the
chains are stitched after placement. ``scan_en`` must be 0 in functional
operation.

Port timing
-----------

Each budget is the time taken outside the block, counted from the mean
arrival of the clock at the block's registers. An input may change up to the
budget after that arrival, and an output must be stable for the budget before
the next one. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Ports
     - Clock
     - ``func`` mode
     - ``shift`` mode
   * - ``tw_*``, ``ix_*``, ``td_*``, ``rc_*``
     - clk
     - 360 ps
     - 2.0 ns
   * - ``st_*``, ``ak_*``
     - clk
     - 470 ps
     - 2.0 ns
   * - ``apb_*``
     - pclk
     - 2.0 ns
     - 2.0 ns
   * - ``scan_*``, ``rst_n``, ``presetn``
     - clk, pclk
     - no budget
     - 2.0 ns

In ``func`` mode ``clk`` has a period of 0.943 ns and ``pclk`` 5.0 ns. In
``shift`` mode both run at 10 ns with ``scan_en`` at 1.

Tiles and indices
=================

Tile buffers
------------

The staging buffer holds four tile buffers of 32 rows. After ``rst_n`` the
core owns all four. A buffer passes to the block when the descriptor that
names it is accepted, and back to the core when the block returns it on
``rc_``. The core writes only buffers that it owns, and the block reads only
buffers that it owns.

Tile write
----------

A row is eight 64-bit chunks, chunk c holding bytes 8c to 8c+7. The core
writes chunk c of row r of buffer b into bank c ^ r[2:0] at row address
{b, r}. With this swizzle, chunk c of eight consecutive rows, or all eight
chunks of one row, fall in eight different banks, so either order can be
written at one transfer a cycle. For example, chunk 3 of row 5 is bank 6 at
row address {b, 5'd5}.

A transfer writes ``tw_data[64k+63:64k]`` into bank k at ``tw_row[7k+6:7k]``
for every k with ``tw_bank_en[k]`` set. A transfer with no bank enabled is
accepted and does nothing. When one bank word is written twice, the later
transfer wins. ``tw_ready`` is low only in and just after a reset (section
Resets). The tile's data is in the staging buffer before any of its rows is
read, provided the core keeps the descriptor rule below.

Tile descriptor
---------------

The descriptor is sent no earlier than the cycle in which the tile's last
data write is accepted. Tiles are processed in descriptor order. ``td_rows``
must be 1 to 32, and a descriptor may only name a buffer that the core owns.
The block holds up to four descriptors, counting the current tile's until it
has read the tile's last index from the index queue, so ``td_ready`` is low
only while it holds four, when a core that keeps the ownership rule owns no
buffer to describe, and in and just after a reset.

A descriptor with ``td_mask`` equal to 0 is legal. Its tile is processed as
any other, with every beat carrying no enabled byte, and ``zero_mask`` is set
in STATUS.

Indices
-------

The indices of a tile follow each other on ``ix_`` in row order, two to a
beat, the lower row at [31:0]. Each tile starts a new beat, so a tile of n
rows takes ceil(n / 2) beats, and the upper index of the last beat of a tile
with an odd row count is ignored. For example, a 5-row tile is sent as
{r1, r0}, {r3, r2}, {x, r4}, and the next tile's row 0 is the low index of
the following beat.

The index stream and the descriptor stream are paired in order: the n-th
tile's beats belong to the n-th descriptor. Either stream may run ahead of the
other. The block holds at least 64 beats that it has not started (four tiles
of 32 rows), and ``ix_ready`` is low only while its queue is full and in and
just after a reset.

Addressing
----------

Row r of a tile with index i goes to byte address
(``td_base`` + i × ``td_pitch``) mod 2^48, with bits [5:0] of base and pitch
taken as 0. In 64-byte units this is

   U = (``td_base``\[47:6\] + i × ``td_pitch``\[31:6\]) mod 2^42

where the index and pitch are unsigned. The row lies in half U[0] of the
128-byte line U[41:1]. For example, with base 0 and pitch 64, indices 6 and 7
are the two halves of line 3 (``st_addr`` 0x180 and 0x1C0).

Writes and acknowledges
=======================

Writes
------

A write carries one or two rows of one tile that fall in the same line, at
most one in each half. It is one or two beats with the same ``st_id``: half 0
first when both halves are present, and ``st_last`` set on the final beat.
Every beat of a write has:

* ``st_addr`` = {line, half, 6'b0}, the byte address of that half
* ``st_be`` = the tile's ``td_mask``
* ``st_data`` = the row. Chunk c of row r of buffer b is taken from bank
  c ^ r[2:0] at row address {b, r} and placed at ``st_data[64c+63:64c]``.

No beat of another write comes between the two beats of a write, though the
second beat may follow after idle cycles (for example while no credit is
held). A write ID is not reused until that write has been acknowledged, so two
writes in flight never share an ID.

Credits
-------

Every beat uses one east credit. The block holds 32 credits after ``rst_n``
(the size of the store path's beat buffer) and sends a beat only while it
holds at least one, so beats sent minus credits returned never exceeds 32.
The store path returns one ``st_credit`` for each beat it has taken. At 0
credits the block sends nothing. The next beat follows a returned credit by
at least one cycle, and the delay is not otherwise fixed.

A credit that would raise the count above 32 is dropped and sets
``credit_overflow``. The count is taken inside the block, which spends a
credit a few cycles before the beat appears. An extra credit sent while a
beat is on its way can therefore be counted as that beat's return, and the
flag is then set when the beat's own credit comes back. Either way the count
never exceeds 32 and every extra credit sets the flag.

Acknowledges
------------

The store path returns one acknowledge for each write, in any order and after
any delay, once it has taken the write's last beat. ``ak_bytes`` must equal
the number of beats times popcount(``td_mask``), which is at most 128. The
block takes one acknowledge a cycle.

An acknowledge is taken only for a write that the drain has picked and that
has not yet been acknowledged. Any other acknowledge is ignored and sets
``unknown_ack``: an ID of SLOTS or above, a repeated acknowledge that comes
before its ID is picked for a new write (a later one is taken as that write's
acknowledge), or an ID whose slot holds no write. The drain picks a write a
few cycles before its first beat, so an acknowledge sent in that short gap,
before the first beat, is taken, and its outcome is not defined. A store path
that acknowledges only writes whose last beat it has taken never meets this.

A wrong ``ak_bytes``, too high or too low, changes nothing but the tile's byte
sum. The write is acknowledged as usual, its tile completes when its rows are
done, and ``byte_mismatch`` is set when the tile completes.

Ordering and final content
==========================

Rows are ordered by tile (descriptor order), then by row number. The block
keeps two rules:

1. Writes to one line appear on the east port in row order, and a write is not
   sent until the previous write to its line has been acknowledged. Writes to
   different lines are not ordered.
2. When every write has been acknowledged, L1 holds exactly what it would
   hold if every row had been written, in tile order and then row order,
   with its tile's mask.

Between the two, the block is free to merge and to drop rows. With merging
enabled, while a line's latest write has not been picked by the drain, a
later row of the same tile on that line joins it: into the empty half, or in place of the older row in
the same half, which is then never written. A row of another tile, or one
arriving after the pick, gets a new write that waits for the acknowledge of
the previous one. Whether two rows end up in one write depends on drain timing
and is free. With ``CONTROL.merge_enable`` at 0 the block never merges, so
every row is its own write and WRITES equals ROWS.

A testbench can check rule 2 by applying each beat's enabled bytes to a model
of L1 as the beat arrives, and comparing it, once every write has been
acknowledged, with the rows applied in that order.

Tile completion
===============

A row is done when it is replaced before its write is picked, or when the
write that carries it is acknowledged. A tile is complete when its last row
has passed the tracker and all of its rows are done. Completion is counted in
rows and never in bytes, so a zero mask or a wrong ``ak_bytes`` never releases
a buffer early or holds it back. The buffer of a complete tile is returned
with one ``rc_valid`` pulse carrying ``rc_buffer``.

Tiles complete in any order, since their writes are acknowledged in any
order, and buffers are returned in completion order, at most one a cycle.
Completions that cannot leave at once wait in a queue, so none is lost. Only
an acknowledge completes a tile, and a write carries rows of one tile, so in
this design at most one tile completes in a cycle.

At completion the block compares the tile's acknowledged bytes with the sum of
beats × popcount(``td_mask``) over its writes, and sets ``byte_mismatch`` if
they differ.

Where requests meet
===================

The table lists every case in which two requests meet on one address or
resource, and its outcome. Cases inside the tracker are given by their effect
at the ports.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two rows on one line in consecutive cycles (one in the compare stage,
       one in the update stage)
     - The later row sees the earlier one's slot, with the same result as if
       they were further apart: it merges, replaces, or gets a write that waits.
   * - Drain pick and a merge into the same write in one cycle
     - The merged row is part of the write. A row on that line that reaches
       the tracker from the next cycle gets a new write that waits.
   * - Acknowledge of write A while a row on A's line is allocated a write
       that would wait on A
     - The new write does not wait and may be sent at once. It still follows
       A on the port.
   * - A row stalled (no free slot) whose line's write is acknowledged and
       freed, then reused for the row
     - The row is treated as a miss. Its write may reuse the acknowledged
       write's ID, and it is the newest write of the line.
   * - Acknowledge and a slot allocation in one cycle
     - The acknowledged slot is never the one allocated. It joins the free
       slots one cycle after the acknowledge frees it.
   * - Two slots ready in one cycle (a new write and one released by an
       acknowledge)
     - Both are queued, the write released by the acknowledge first. Writes
       leave in the order they became ready, so none starves.
   * - Two tiles completing in one cycle
     - Cannot happen (section Tile completion). Completions in consecutive
       cycles give ``rc_`` pulses in consecutive cycles, in completion order.
   * - Index queue full, or empty
     - Full: ``ix_ready`` is low, and a beat leaving the queue in a cycle does
       not make room for one arriving in the same cycle. Empty: a beat passes
       the queue with no extra latency.
   * - Descriptor queue full, or empty
     - Full (four held, the current tile's among them): ``td_ready`` is low.
       Empty: the descriptor goes straight to the head of the queue. A
       descriptor waiting behind the current tile lets the next tile follow
       it without a bubble.
   * - Ready queue (writes waiting for the drain) full, or empty
     - It holds every slot at most once, so it cannot overflow. A write is
       picked no earlier than the cycle after it becomes ready.
   * - East credits at 0
     - No beat is sent until a credit returns. Up to two writes may already
       be taken from the ready queue and count as sent, so a row on one of
       their lines gets a new write that waits.
   * - East credits at 32 and ``st_credit`` asserted
     - The credit is dropped and ``credit_overflow`` is set (section Credits).
   * - Acknowledges out of order
     - Legal. Each frees its own slot.
   * - Acknowledge for an ID not in flight
     - Ignored, ``unknown_ack`` set.
   * - Tile buffer returned on ``rc_`` and a new tile for it
     - The core may write the buffer from the cycle after the ``rc_`` pulse
       and send its descriptor as usual.
   * - Core writes a buffer that it does not own
     - Not allowed. The rows sent from that buffer are undefined.
   * - Flag event in the cycle of a status clear
     - The event wins and the flag stays set.
   * - Counter event in the cycle of a snapshot
     - The event is in the next snapshot, never lost or counted twice.
   * - ``CONTROL.merge_enable`` changed during traffic
     - It reaches the tracker within three ``clk`` cycles. Each row sees the
       old or the new value, and both obey the ordering rules.
   * - APB access while a clear or snapshot is running
     - Cannot happen, because the write that started it is held
       (``apb_pready`` low) until it has finished.

Registers
=========

The registers are 32 bits wide at word-aligned offsets of the 12-bit
``apb_paddr``. CONTROL and the four counter registers are in the ``pclk``
domain and are reset by ``presetn``. STATUS shows flags kept in the ``clk``
domain.
Reads and writes complete with no wait state (``apb_pready`` high in the
first access cycle), except a write that starts a clear or a snapshot. An
access to any other offset, including one not word aligned, completes with
``apb_pslverr`` high, reads 0 and writes nothing. A write to a read-only
register is ignored and completes without error.

``pclk`` may stop while no APB access is in progress. The ``clk`` side runs
on, and STATUS and the counters can be read once ``pclk`` runs again.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - RW
     - 0x0000_0001
     - merging and the clear and snapshot controls
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - sticky flags
   * - 0x008
     - ROWS
     - RO
     - 0x0000_0000
     - rows that passed the tracker, at the last snapshot
   * - 0x00C
     - WRITES
     - RO
     - 0x0000_0000
     - writes picked by the drain, at the last snapshot
   * - 0x010
     - HELD
     - RO
     - 0x0000_0000
     - rows held behind an earlier write to their line, at the last snapshot
   * - 0x014
     - TILES
     - RO
     - 0x0000_0000
     - tile buffers returned on ``rc_``, at the last snapshot

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - merge_enable
     - RW
     - 1
     - 1: rows on an open write's line merge into it or replace its older
       row. 0: every row is its own write.
   * - 1
     - clear
     - W1, reads 0
     - 0
     - writing 1 clears every STATUS flag
   * - 2
     - snapshot
     - W1, reads 0
     - 0
     - writing 1 copies the four counters into ROWS, WRITES, HELD and TILES
   * - 31:3
     - 
     - RO
     - 0
     - reads 0

Every write of CONTROL also writes ``merge_enable``, so software sets bit 0
to the value it wants when it writes a clear or a snapshot. A write with
clear or snapshot set holds ``apb_pready`` low until the handshake into the
``clk`` domain has finished in full (request up, acknowledge up, request down,
acknowledge down). That takes about ten ``pclk`` cycles with both clocks
running, and never ends while ``clk`` is stopped. A write with both set runs
both and completes when both have finished. Because the write completes only
then, a STATUS read that follows it shows the cleared flags (apart from
events after the clear), and a counter read shows the new snapshot.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Flag
     - Set when
   * - 0
     - credit_overflow
     - ``st_credit`` arrives while the block holds 32 credits (the credit is
       dropped)
   * - 1
     - unknown_ack
     - an acknowledge names no write in flight (it is ignored)
   * - 2
     - zero_mask
     - a descriptor with ``td_mask`` equal to 0 is accepted
   * - 3
     - byte_mismatch
     - a tile completes whose acknowledged bytes differ from its tracked bytes
   * - 4
     - held
     - A1 only: a row's new write has to wait for an earlier write to its line
       (section A1 stepping). Reads 0 in A0.
   * - 31:5
     - 
     - read 0

The flags are kept in the ``clk`` domain, set by their events and held until
a CONTROL clear or ``rst_n``. STATUS reads a copy passed through a two-flop
synchronizer. A flag is set at most four ``clk`` cycles after the port edge of
its event (for ``byte_mismatch`` the completing acknowledge, for ``held`` the
edge at which HELD counts the row), and a STATUS read shows it when its setup
phase ends at the fourth ``pclk`` edge after that or later. ``presetn`` does
not clear the flags.

Counters
--------

Four 32-bit wrapping counters run in the ``clk`` domain and are cleared by
``rst_n``. A snapshot copies all four at one ``clk`` edge, so they are
consistent with each other. The registers ROWS to TILES show the last
snapshot and are cleared by ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Register
     - Counts
   * - ROWS
     - rows that passed the tracker, one per row including rows later
       replaced. After all traffic it equals the sum of ``td_rows``.
   * - WRITES
     - writes picked by the drain. After all traffic it equals the number of
       beats with ``st_last``.
   * - HELD
     - rows whose new write had to wait for an earlier write to its line,
       counted once per row when its write is allocated. With merging off and
       each line's acknowledges held back until all of its rows have passed
       the tracker, HELD equals ROWS minus the number of distinct lines.
   * - TILES
     - ``rc_valid`` pulses

Resets
======

The two resets are independent. Each pin is sampled by a two-flop
synchronizer followed by one register, which gives the domain its internal
synchronous reset three edges after the pin changes, on assertion and on
release. The ready outputs ``tw_ready``, ``ix_ready``, ``td_ready`` and
``apb_pready`` are registered, masked by the internal reset while it is
high, and kept low for one more cycle after it falls by a registered
out-of-reset flag. So no port takes a transfer into logic that is in reset.
The tables below give the exact edges.

Core reset
----------

``rst_n`` is the shader core's reset and also resets the core datapath and the
L1 store path. It clears the whole ``clk`` domain: slots, queues, tile table,
the STATUS flags, the four counters, and the east credits, which return to 32.
The staging buffer and index memory keep their contents, which are never read
before being written again. ``pclk`` registers keep their values, so CONTROL
and ROWS to TILES are unchanged, and APB accesses go on during the reset.

Number the ``clk`` edges from 1 at the first edge that samples ``rst_n`` low,
and again from 1 at the first edge that samples it high.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Effect
   * - assert 1 to 3
     - Normal operation. Internal reset rises at edge 3, and the readys fall
       with it, so edge 3 is the last edge that can take a west transfer.
   * - assert 4
     - Every register is reset. From this edge on ``st_valid`` and
       ``rc_valid`` are low. Beats and credit returns can still leave the
       block at edges 1 to 4, and a write cut by the reset may lack its
       ``st_last``.
   * - release 1 to 3
     - Still in reset. Internal reset falls at edge 3.
   * - release 4
     - First edge out of reset. Readys still low.
   * - release 5
     - Readys rise.
   * - release 6
     - First edge at which a west transfer can be accepted.

Beats cut by the reset are lost on both sides, because the store path is in
reset too. The credit count after reset is 32 whatever was outstanding before.

APB reset
---------

``presetn`` alone resets the APB registers to their defaults (CONTROL to
0x1, ROWS to TILES to 0) while traffic goes on. If software had cleared
``merge_enable``, the tracker sees it return to 1 within three ``clk`` cycles,
which the ordering rules allow. STATUS keeps its flags. With the same edge
numbering in ``pclk``, ``apb_pready`` is low from assert edge 3 and rises at
release edge 5, so an access can complete at release edge 6 at the earliest.
An access that meets the reset is held with ``apb_pready`` low and completes
after it as an ordinary access: a read returns the current value, and a write
takes effect, with a clear or snapshot handshake run in full.

Handshakes across a reset
-------------------------

The clear and the snapshot are each a four-phase handshake between the
domains. The ``clk`` side acts only on a rising request that it has not yet
acknowledged, and during ``rst_n`` its acknowledge follows the synchronized
request. The ``pclk`` side waits for an acknowledge left high by a handshake
that ``presetn`` cut to fall before raising a new request. So a reset of one
side alone never starts a clear or a snapshot that was not asked for, and a
handshake never hangs.

* A clear or snapshot that meets ``rst_n`` completes. The clear has nothing
  left to clear. A snapshot taken during the reset returns zeros. A snapshot
  whose handshake overlaps the edge where the reset takes effect leaves ROWS
  to TILES undefined until the next snapshot, because the copy may change
  while ``pclk`` samples it.
* A clear or snapshot cut by ``presetn`` either took place or did not. The
  next one waits for the cut handshake to finish.

These rules need ``clk`` running at no lower frequency than ``pclk`` while
``presetn`` is low and for ten ``pclk`` cycles after it rises.

Minimum reset length
--------------------

``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk``
running, and ``presetn`` for at least 8 ``pclk`` cycles with ``pclk``
running. An internal reset stays high for as many edges as its pin was
sampled low. Every register and clock gate is reset by one edge of internal
reset, because each clock gate's enable is forced high during reset. The
longest chain to clear is a handshake acknowledge, which loads the request
through the two flops of its synchronizer and then its own register, so
needs 3 edges. A pin driven low asynchronously for 8 cycles is sampled low at
least 6 times with certainty, since the first and last samples may resolve
either way, which leaves 3 edges of margin over the 3 needed. The reset
synchronizers themselves add delay but do not shorten the pulse.

Performance
===========

Latency
-------

With the block idle, 32 credits held, the tile's data written and its
descriptor accepted no later than its first index beat, the first beat of row
0 is taken on the east port at most 16 cycles after the edge that accepts the
index beat. The design plans 12.

Sustained rate
--------------

The block passes one row a cycle into the tracker, without a break between
tiles, while:

* the round trip R, from the edge that takes a write's last beat to the edge
  that takes its acknowledge, is at most SLOTS − 11
* each credit returns within a few cycles of its beat
* the core keeps the west ports busy (one tile write a cycle, an index beat
  every second cycle, each tile's first index beat taken no later than its
  descriptor, descriptors on time).

Each cycle by which the first index beat trails the descriptor lowers the
permitted R by one.

The workload run measures this as ROWS per 1,000 cycles and must reach 1,000.

A1 stepping
===========

The A1 stepping has the same ports, registers, offsets and reset values as
A0. It differs in when a row waits for a write ID and in STATUS bit 4.
Everything not named here is as in A0.

Last write ID kept for a tile's last row
----------------------------------------

In A0 a row that needs a new write waits only while every write ID is in
use. In A1 a row that needs a new write and is not the last row of its tile
also waits while exactly one ID is free. The last free ID is thus kept for a
tile's last row, which takes it as in A0. A row that joins an open write,
into its empty half or in place of its older row, needs no ID and never
waits for one. Rows, indices and descriptors behind a waiting row wait with
it, as in A0.

With acknowledges held back, the block therefore starts at most SLOTS − 1
writes from rows that are not a tile's last. For example, with SLOTS = 59,
merging on and no acknowledge returned, three 32-row tiles whose rows are
all on different lines give 58 writes (the first tile and rows 0 to 25 of
the second), and row 26 of the second tile waits. A0 gives 59 writes there.
The sustained rate (section Performance) holds in A1 as stated, because its
bound on R already leaves that ID unused. The latency of an idle block is
unchanged.

Held flag
---------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 42 30

   * - Bit
     - Flag
     - Reset
     - Set when
     - Cleared by
   * - 4
     - held
     - 0
     - a row's new write has to wait for an earlier write to its line, that
       is, whenever HELD counts a row
     - CONTROL clear, ``rst_n``

A row is held when it gets a new write while the newest earlier write to its
line is still in the block and is not acknowledged in that cycle. At the
ports, the row is held exactly when that acknowledge is taken at or after the
edge that ends the row's T2 cycle. That edge comes at least five edges after
the edge that takes the row's index beat and, for a write that does not wait,
at least seven edges before its first beat. The earlier write may already be
picked by the drain, or still open but unable to take the row, because merging
is off or the row belongs to another tile. A row that joins an open write is
not held, and neither is a row whose earlier write is acknowledged in the
cycle its new write starts. A row that waits for a write ID counts once, when
it gets its write.

The flag is set at the ``clk`` edge at which the HELD counter counts the row
and shows in STATUS as the other flags do (section STATUS). A held event in
the cycle in which a clear takes effect wins, so the flag stays set (section
Where requests meet). ``presetn`` does not clear it. In A0 bit 4 of STATUS
always reads 0, and held rows are seen only in HELD.
