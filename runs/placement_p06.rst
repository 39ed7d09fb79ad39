=====================
Placement at 59 slots
=====================

Run P6 (commit d4992e0) is the first placement at the chosen slot count. It
meets setup at the slow corner with ideal clocks and placement parasitics::

   setup WNS       0.7 ps   TNS          0.0 ps
   hold  WNS      24.0 ps   TNS          0.0 ps
   standard cells 41942, area 6801.4 um2, 48.4 % of the rows

The worst endpoints are the carry-save rows of the address multiplier
(``u_address_gen.product_rows``, +0.7 to +16 ps), the ready-queue count and
the slots' waiting bits, which the acknowledge bypass sets
(``u_write_tracker.slot_waiting``, +16 ps). The T1 compare is not among the
worst twenty. The clk/pclk crossings have about 790 ps left of their one-period
bound. Placement at 48 slots (P4) had its worst path in the acknowledge's push
into the ready queue, at +18.6 ps.

The margin is thin for what comes next. The clock tree adds skew, and routed
wires on a bus-heavy block are longer than the placement estimate. The
multiplier stage is the first candidate for an RTL change if the routed run
misses. SLVT is 7.3% of cells (limit 28%), so the repair has room to use it.

Not run: clock tree, routing, extraction, the fast corner and the shift mode.
