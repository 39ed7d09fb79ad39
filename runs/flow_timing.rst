===============================
Flow timing against sign-off
===============================

On R3 the flow's own timing of the routed database gave +103.8 ps of setup
slack at SS, while sign-off gave −78.0 ps on the same database. This record
finds the cause, and the fixes that followed for the ECO stage, the A1
slack check and the clock pins of the register files.

Extraction that annotated nothing
=================================

The route and ECO stages load the SS and FF Liberty into one session, run
``extract_parasitics`` with the platform's rules and then time. In this
OpenROAD the extraction fills the database but annotates none of the
timer's corners. After it, on R3::

   Found 52024 unannotated drivers.
   Found 0 partially unannotated drivers.

and a sample net shows ``Wire capacitance: 0.0000`` at both corners. Every
figure the flow gave after detailed routing was therefore timed on pin
loads alone, and so was the ECO's repair. The estimates of the placement
and global route stages are not affected (the same net carries 0.0144 fF
of wire at both corners after ``estimate_parasitics``).

Writing the extracted SPEF and reading it back into each corner gives
sign-off's figures exactly. Timing of R3 in mode ``func`` with the current
constraints, which time the scan inputs' hold in ``func`` too:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup SS (ps)
     - TNS SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - flow, ``extract_parasitics`` alone
     - +103.8
     - 0
     - +336.9
     - −81.9
     - −48.9
   * - flow, its SPEF read into each corner
     - −78.0
     - −827.4
     - +250.9
     - −88.4
     - −58.2
   * - sign-off's SPEF read into each corner
     - −78.0
     - −827.4
     - +250.9
     - −88.4
     - −58.2

The stages now call ``read_extracted_parasitics`` (in ``load.tcl``), which
writes the SPEF, reads it into each corner and stops when more than a tenth
of the nets stay without wires. It was seen to stop on the placed database,
where nothing is extracted.

Slack left for the A1 gates
===========================

The A1 slack check used the same extraction, so its first figure (248.5 ps
through the T2 advance anchor) had no wires. With them, R3 keeps 10.4 ps,
against the 100 ps that the A1 gates need. The worst path runs from
``u_write_tracker.slot_sent[17]`` through the anchor and the advance's
fanout to the enable of a slot row clock gate, whose clock arrives about
140 ps before the registers' because the gated sub-tree follows it. From
the clock tree on, the flow times every path through the anchor against
843 ps (``set_max_delay``, flow only, counting latency and uncertainty like
a setup check). After the tree stage of the next run, repair had brought
the worst slack at SS to +3.7 ps with that bound in place, from −250.6 ps
before repair.

Clock pins of the register files
================================

Sign-off's clock-pin slew of 168 ps at TT (limit 60 ps) sat on the read
capture registers beside the banks. Their leaves also carried the register
files' clock pins, which the tree stage hangs on the nearest register leaf
after the tree is built. Each register file has two clock pins of 25 fF,
five times the load of a leaf's twenty flops. Trials of the tree stage on
the same scan-stitched database, with placement parasitics, measured at
SS:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Clock pins over 60 ps
     - Worst slew (ps)
   * - clusters of 20, 30 µm (the flow's)
     - 81
     - 203.0
   * - clusters of 12, 20 µm
     - 53
     - 128.7
   * - clusters of 8, 15 µm
     - 31
     - 127.8
   * - clusters of 20, 30 µm, ``repair_clock_nets`` at 40 µm
     - 74
     - 202.6
   * - clusters of 20, 30 µm, one buffer for each register file
     - 7
     - 71.9
   * - clusters of 12, 20 µm, one buffer for each register file
     - 7
     - 71.9

The tree stage now gives each register file a BUFx12f beside its clock
pins, on the nearest register leaf, and keeps its clusters. The seven pins
left over 60 ps at SS are on gated sub-trees of the slot table and the
drain, and the limit is judged at TT.

The ECO stage
=============

E1 stalled in hold repair because the resizer rerouted every changed net
globally, with fifty congestion iterations in the tracker, and it repaired
1,242 hold endpoints that existed only on pin loads. Two other orders
failed at once: placement estimates with the SPEF read over them stop the
resizer (``EST-0104 inconsistent parasitics state``), and without the
incremental global route the resizer crashes in the router's callback
(``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``). With the
SPEF in each corner, the incremental route open and three congestion
iterations, the repair of R3 took 80 s:

.. list-table::
   :header-rows: 1

   * - After
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - extraction (R3)
     - −78.0
     - −88.4
     - −58.2
   * - setup repair (43 cells resized)
     - +2.4
     - −88.4
     - −58.2
   * - hold repair (273 delay cells)
     - +2.4
     - +7.3
     - +3.0

These figures are the resizer's, with the changed nets on wire-load
estimates, before legalization and routing.
