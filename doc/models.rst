Protocol and reference models
=============================

Keeping writes to one line in order, merging rows and counting tiles complete are the write tracker's main
job, so we model them before the tracker's RTL. A Python reference model states what the east port may show
for a given set of tiles. Two Murphi models, checked by rumur, cover the protocol at message level and the
tracker pipeline cycle by cycle. ``make model`` builds and runs the Murphi models into ``build/model/``
outside CI, and ``make model-test`` runs the reference model's tests.

Reference model
---------------

``model/ssu_model.py`` takes tiles (buffer, rows, base, pitch, mask, indices and row data) and computes each
row's address as base + index × pitch in 64-byte units, modulo 2^48, with bits [5:0] of base and pitch
ignored. It gives the final L1 content, which is every row written in tile order, then row order, with its
tile's mask.

The legal east traffic follows from each line's rows in that order. They are split into consecutive groups
of one tile, and each group is one write that carries, for each half, the last row of the group in that half
(half 0 first). With merging off every group is one row. Any split is legal, because where it falls depends
on when the drain picks. For indices 6, 6, 7 at pitch 64 (line 3 half 0, half 0, half 1) there are four
legal splits, and with merging off only one.

The ``Checker`` class is fed the beats, acknowledges, credits and buffer returns in the order seen and
reports every violation. These are line order (a write sent while an older write to its line is
unacknowledged, or rows out of order), content, beat form, credits, and completion (a buffer returned before
every row of its tile is written and acknowledged, or never returned). It also gives the expected status
flags. A tile's completion is counted in rows, and its byte sum is compared with its beats times the
popcount of its mask. A zero mask can fit more than one split to the same beats, so the checker then keeps
every split that fits. ``simulate`` runs the tracker's rules (class ``Tracker``) with random timing to make
legal traces, and puts a ``Held`` event in the trace for every allocation that waits, which the checker counts
as HELD does.

The A1 stepping is selected with ``a1=True`` on ``Tracker``, ``simulate``, ``Checker`` and ``check_trace``.
The tracker then stalls a row that must allocate and is not its tile's last while only one slot is free, and
the checker sets the held flag (STATUS bit 4) on a held event. ``StickyFlags`` steps the STATUS flags one
``clk`` edge at a time, with an event in the cycle of a clear winning over the clear, and reads 0 in bit 4
unless ``a1`` is set.

``tests/test_model.py`` holds 289 cases and ran in 0.6 s. It includes the three index sequences above, a zero
mask, ``ak_bytes`` too high and too low, two tiles completing together, credits and unknown acknowledges,
and 150 random traces. Swapped or reordered writes on one line must be reported as line order. For A1 it
checks that the last free slot goes only to a tile's last row, that a merge still passes with one slot free,
that the stall ends when a slot frees, 60 random A1 traces, and the held flag's set, clear, reset and an
event together with a clear. With the A1 stall rule taken out of ``Tracker`` and the clear made to win in
``StickyFlags``, six of these cases fail (run by hand).

Message model
-------------

``model/messages.m`` has 2 slots, 2 lines, 4 rows split into one or two tiles at any row, a buffer per
tile, 2 east credits (a second run has 1) and one byte lane per row. Merging is on or off from reset. A row
is tracked in one step, the drain picks any ready slot and sends one beat per credit, the store path returns
credits and acknowledges in any order, and a complete tile returns its buffer. The store path may also send
one acknowledge for an ID not in flight, one credit past the limit and one acknowledge with a byte count one
too high or too low.

A message that its receiver does not expect stops the run. Examples are a beat that does not continue the
write in progress, a reused write ID, a write to a line with an unacknowledged write, a staging read of a
returned buffer, and a buffer returned with a row that was neither replaced nor acknowledged. The final
content must equal the sequential writes, and the byte mismatch flag must be set exactly for the tile that
got a wrong count. Every rule advances a row, a beat, a credit or an acknowledge, so the state graph has no
cycle before the end, and rumur's check for a state with no enabled rule is the deadlock check.

Pipeline model
--------------

``model/pipeline.m`` has 2 slots, 2 lines and 4 rows in one or two tiles. One rule is one clock cycle,
whose inputs are whether the drain pops the ready queue, which write in flight (if any) is acknowledged, and
whether a row enters T1. It holds T1, T2, the slot table, the free count and free candidate registers, the
ready queue, the drain's read in the cycle after its pick, the acknowledge and the buffer return, with only
the five stall and bypass rules of the specification (section Write tracker) and these fixes: T2 reads H's
valid, sent and tile from the table, a hit on an H that is no longer valid is a miss, and F is always written
as tail. Ownership, order and content are checked as in the message model, and the
liveness property (from every state all rows can be written and all buffers returned) is the deadlock check.

The constant ``A1_STALL`` switches on the A1 stall rule, under which a row in T2 that must allocate and is not
its tile's last also stalls while ``free_count`` is 1. The A1 runs must find no error, so the tracker must
still finish every tile while one slot is kept back. At two slots a row that is not the last of its tile waits
for an empty table. The second A1 run sets ``SLOTS`` to 3, where two slots can be in use while the third is
kept. With the stall changed to ``free_count`` below 3, which can never end at two slots, the two-slot run
stops on the liveness property after 1,530 states (run by hand).

Results
-------

Design runs used 2 threads and runs that must stop used one, with each verifier compiled by
``cc -O2 -mcx16 -pthread``. ``make model`` with ``MODEL_THREADS=2`` took 5 min 41 s in all, and
``make model-test`` under a second.

======================== ====================================== ============ ======= ===================
Run                      Constants                              States       Time    Result
======================== ====================================== ============ ======= ===================
messages                                                        22,160,416   157 s   no error
messages_one_credit      ``CREDITS`` 1                          15,133,784   101 s   no error
pipeline                                                        347,690      14 s    no error
messages_byte_completion ``COMPLETE_ON_BYTES``                  71           0 s     counterexample
pipeline_t1_state        ``T1_FORWARDS_STATE``                  60,541       1 s     counterexample
pipeline_t1_state_667    same, rows 6, 6, 7                     412          0 s     counterexample
pipeline_t1_state_676    same, rows 6, 7, 6                     338          0 s     counterexample
pipeline_t1_state_697    same, rows 6, 9, 7                     853          0 s     counterexample
pipeline_freed_tail      ``CLEAR_TAIL_ON_FREED_HIT``            321,863      8 s     counterexample
pipeline_a1_stall        ``A1_STALL``                           140,474      5 s     no error
pipeline_a1_stall_3slots ``A1_STALL``, ``SLOTS`` 3              437,114      25 s    no error
======================== ====================================== ============ ======= ===================

A run with a switch set must stop on its named property, or ``make model`` fails.

Counterexamples
---------------

Runs that must stop use one thread, so the search is breadth first in one order and gives the same shortest
trace every time. Cycles are counted from reset, and a row that arrives in cycle n is in T1 in cycle n + 1.

``T1_FORWARDS_STATE`` restores the rule in which T1 hands T2 the slot's sent bit and tile. Every trace has
one shape. The drain picks slot S in the cycle that a row on S's line is in T1, and T1 passes S on as open.
In the next cycle the drain reads S's halves and T2 merges or replaces into S, so that row is never written.
The acknowledge of S counts the row done from the table, and the buffer returns with it unread.

* 6, 6, 7 (rows arrive in cycles 1 to 3). S is allocated for r0 in cycle 3. In cycle 4 r1 replaces r0 and
  the drain picks S, while r2 in T1 takes S as open by the T2 bypass. In cycle 5 the drain reads r1 alone
  and r2 merges into half 1. S is acknowledged in cycle 6, and in cycle 7 the buffer returns with r2 unread.
  This is the design review's case.
* 6, 7, 6. The drain picks S in cycle 4 while r1 is in T1. r1 merges into half 1 after the read, and r2
  replaces r0 in the cycle S is acknowledged, so the line keeps r0 and the buffer returns in cycle 7 with r1
  and r2 unread.
* 6, 9, 7. The drain picks S in cycle 4 while r2 is in T1, r2 merges after the read, and the buffer returns
  in cycle 8 with r2 unread.

The bench run ``+test=merge_order`` repeats the three sequences at pitch 64 with the drain idle, so that it
picks the first slot in these cycles.

``CLEAR_TAIL_ON_FREED_HIT`` restores the rule in which a hit on a freed slot still clears H's tail after F is
written. With merging off, r0, r2 and r3 go to one line and r1 to another, so both slots are in use. r2 hits
S0 while S0's write is in flight, and T2 stalls. S0 is acknowledged in cycle 6 and joins the free set, and in
cycle 8 T2 allocates F = S0 for r2 with its tail cleared. r3 then misses, takes S1 without waiting, and S1's
write is read in cycle 12 while S0's write of r2 is unacknowledged. The bench run ``+test=slots_full``
repeats it with every slot in flight.

``COMPLETE_ON_BYTES`` restores completion by byte sum. A one-row tile with a zero mask is complete as soon as
its row is tracked, and its buffer returns before the row is read. The bench run ``+test=tile_errors``
repeats it with a zero mask and with ``ak_bytes`` too high and too low.

Decisions
---------

We had to settle these points to write the models. The specification carries them.

* When T2 and an acknowledge both push the ready queue in one cycle, T2's slot goes first. The RTL puts the
  acknowledge's slot first. The two are on different lines, so L1 cannot tell the orders apart.
* The acknowledge finds the slot waiting on it in the registered table. A slot that T2 allocates in the same
  cycle is covered only by the acknowledge bypass. Without that bypass the pipeline model fails "a waiting
  slot waits on a valid slot of its line" in 6 cycles (run by hand, not kept as a switch).
* Rows done at an acknowledge are counted from the slot's halves. Because T2 reads sent, these are the
  halves the drain read.
* A hit on an open slot merges even while that slot waits.
* A read in the cycle of the older write's acknowledge is legal, because its beats leave later.
* With a hit on a freed H treated as a miss, neither T1 ignoring the acknowledged slot nor the extra cycle
  before a freed slot joins the free set is needed for correctness. The pipeline model passes without
  either (338,378 and 246,910 states, run by hand). Both stay, as the specification states them.

What the models leave out
-------------------------

Neither Murphi model covers resets, APB, index arithmetic, the A1 held flag, or
``CONTROL.merge_enable`` changing while rows are in flight. The held flag is covered by the reference
model's tests only. The message model has no cycle timing and no
T1 and T2, and it lets the drain take the ready slots in any order (FIFO order matters only for fairness).
It has one byte lane, because every lane follows the same write order. No third tile reuses a buffer;
instead a returned buffer counts as overwritten at once, so a later staging read of it fails. The pipeline
model has no masks, bytes, credits or beats. A pick may happen in any cycle, which covers credit stalls, an
acknowledge may come in any cycle after the read, and unknown acknowledges are left to the message model.
The held event is the T2 allocation that waits, but the model counts nothing with it.
Neither model was cut down for time. The reference model has no timing at all.
