=====================================
Scan chains, clock tree and routing
=====================================

Runs C1 to G4 take the P6 placement (commit d4992e0, 59 slots) through scan
stitching, the clock trees and global routing. Timing is in ``func``, setup
at SS and hold at FF, with propagated clocks.

Scan chains
===========

The stitch cuts one serpentine through the core (bands of eight rows, north
to south, alternating west and east) into 16 ``clk`` chains of 566 flops and
one ``pclk`` chain of 194. Each synchronizer's first stage is followed in
its chain by its own second stage, so no chain ends on one. Because every
SDFH stage inverts, a bit shifted into a chain of even length leaves it
unchanged. ``build/flow/reports/scan_chains.txt`` lists each chain's first
and last flop, and ``scan_chain_order.txt`` the full order.

Clock tree and hold
===================

The tree builder puts the 257 clock gates on a tree of their own and the
1,124 ungated sinks on another, then balances them. Register clock arrival
at SS runs from 321 to 432 ps (mean 357 ps, 5% to 95% within 47 ps). The
register files hang on the nearest ungated leaf, 4 to 29 µm from its
driver.

In C1 hold repair used BUFx2 alone and inserted 13,880 buffers, 6,289 of
them in chains. Most misses are scan links (4,241 SI pins): the clock to
QN of an SDFHx1 at FF is about as long as its SI hold time plus the 8 ps of
uncertainty and the 10 to 12 ps of margin, so nearly every link needs a
delay. C1 ended at 57,719 cells and 59.2% of the rows, and its global route
overflowed by 62 on M4 and M6 at the staging banks' pin edges::

   M4   411419   219932   53.46%   2 / 0 / 20
   M6   329812   131384   39.84%   3 / 0 / 40

C2 frees the kit's HB delay cells for hold repair only. It needs 6,074 hold
cells in place of 13,880, and ends at 49,913 cells. G2 to G4 also reduce M4
to M7 by 0.1 in place of 0.2, and route with no overflow.

Global routing moves hold by up to 90 ps from the tree stage's estimate (FF
worst −90.6 ps, 1,484 endpoints), mostly at the capture registers beside the
banks (``u_drain.macro_beat``) and the scan links of the write registers.
In G2 hold repair with BUFx2 stopped at −56 ps after about 4,000 buffers,
and legalization then failed on 34 cells beside the west index pins
(DPL-0036). G4 repairs hold with the HB cells (2,000 more) and then setup
once more.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
     - Utilization
     - Overflow
   * - C1
     - +1.4
     - +2.3
     - 57,719
     - 59.2%
     - 62 (G1)
   * - C2
     - −34.6
     - +3.6
     - 49,913
     - 56.4%
     -
   * - G3 (setup only)
     - +3.7
     - −90.6
     - 50,010
     - 56.5%
     - 0
   * - G4
     - +5.6
     - −2.4
     - 52,012
     - 57.9%
     - 0

The worst setup path of C2 runs from ``u_write_tracker.slot_sent`` through
the T2 advance anchor to the enable of a slot's row clock gate. The gate's
clock pin is 135 ps earlier than the launching register, because the gated
subtree below it is balanced against the ungated registers. The T2 advance
path is therefore far below the 100 ps of slack that the A1 changes need.

Routing
=======

Detailed routing of G3 and of G4 stopped at DRT-0255 (no path into
``scan_out[12]`` and ``scan_out[13]``) in the north-east corner. With those
pins moved into the gap beside ``rst_n``, a trial since dropped, it stopped
again at 40% of the
first pass, now on nine north pins along the whole east half::

   [ERROR DRT-0255] Maze Route cannot find path of net apb_psel ...
   [ERROR DRT-0255] Maze Route cannot find path of net apb_prdata[15] ...
   [ERROR DRT-0255] Maze Route cannot find path of net pclk ...
   [ERROR DRT-0255] Maze Route cannot find path of net scan_out[6] ...

The north pins are M4 stubs 24 nm tall on the track along the die's edge,
and their neighbours 0.74 µm away block the track, so the only way in is a
V4 from above, whose M4 enclosure would reach past the die. The route stage
now redraws every north pin 192 nm tall at the same place, and with that
the first pass went past the north row of route boxes. West and east pins
route as drawn.

Not done when this was written: the end of detailed routing, the GDS,
extraction and a sign-off run.
