=================================
Routing density of the tracker
=================================

The F1 route spent two and a half of its five hours and forty minutes on the
last 413 markers, on one thread, all of them in a patch of about 40 × 20 µm
in the write tracker (x = 80 to 120 µm, y = 50 to 70 µm). The router's report
after iteration 5 lists 255 markers there: 58 on M2, 29 on M3, 38 on M4 and
the rest above, 51 of them on the gated clock nets of the slot tables' line
registers (``clknet_0_u_write_tracker.g_slot[N].line_clk``). Runs T1 and D50
look for the cause and a fix. Neither was routed in detail yet.

Cause
=====

Cell area and signal pins of F1's globally routed database, in 10 × 10 µm
bins, show the band above the macro row packed to 60 to 80% of its area
with 13 to 17 signal pins per µm². The tracker patch reaches 79% and 17.5
pins per µm², while the macro channels and the strip along the north edge
stay between 10 and 50%. Global placement ran at a target density of 0.6,
and the tree, hold and repair cells (8,700 of them) then went where the
logic already was. The global route had no overflow, so its averages hid the
patch, and the detailed router met it cell by cell.

Less capacity over the patch (T1)
=================================

T1 reran the global route of F1's tree database with the patch's capacity
cut further (M2 0.7, M3 0.55, M4 0.3 over x = 80 to 120 µm, y = 45 to
75 µm), so that nets passing through would go round it. The router could
not clear the overflow in 50 congestion iterations, then dropped the
non-default rule of one slot table's clock net and began again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_write_tracker.g_slot\[10\].line_clk

We stopped it after 48 minutes and 77 iterations. The patch needs the
tracks it has for its own nets, so the fix must lower the demand there
rather than the capacity.

Lower placement density (D50)
=============================

D50 is the flow of commit dcbfd71 from the spares database on, with the
global placer's target density at 0.5 in place of 0.6, on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - F1 (0.6)
     - D50 (0.5)
   * - Setup WNS at SS after the tree
     - −7.7 ps
     - +5.3 ps
   * - Setup WNS at SS, global route
     - +6.4 ps
     - +5.9 ps
   * - Hold WNS at FF, global route
     - −13.9 ps (TNS −20.5)
     - −11.6 ps (TNS −11.6)
   * - Cells, global route
     - 50,568
     - 49,972
   * - Cell area, global route
     - 8,007 µm²
     - 7,952 µm²
   * - Global-route use of M2 / M3 / M4
     - 53% / 51% / 41%
     - 58% / 55% / 43%
   * - Overflow
     - 0
     - 0
   * - Highest bin, cell area
     - 97%
     - 93%
   * - Highest bin, signal pins per µm²
     - 17.5
     - 14.2
   * - Tracker patch, signal pins per µm²
     - 14.8 to 17.5
     - 11.4 to 14.2

The cells spread into the north strip and the macro channels, the patch
drops by about a fifth in pin density, and timing is no worse. The wires
are longer (M2 and M3 carry about 8% more). Whether the router converges
faster on D50 is not known until it is routed, which needs the memory that
the route of F1 held during this work. The sign-off figures of this
working day come from F1, so the flow at this commit still places at 0.6.
