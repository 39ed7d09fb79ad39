=========================
Sign-off run on R3
=========================

The whole sign-off run (``signoff run signoff/cupola_ssu.toml -D
flow=build/r3 -j 12 --record``) judged R3's routed database, its netlist and
its GDS in modes ``func`` and ``shift``, at SS, TT and FF. R3 is F1's global
route detail-routed for six iterations, without the ECO stage, whose run
(E1) was stopped (record of detailed routing). The run started at commit
6009a35 with the flow folder ``build/r3`` and took 57 minutes. Its figures
went to ``runs/signoff.csv``, which the command writes with ``--record``.
The verdict::

   SIGNOFF FAIL cupola_ssu (not signed off): 17 passed; failed: routing, power, ir, drc, lvs,
   parasitics, slack, clocks, electrical, constrained, exceptions; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The pending list was emptied of the command's rows before the run, so every
miss shows as a failure. The rows written after it give each figure and
cause. We have not run the command again with them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       structure, crossings, placement, macros, grid, corners, sdc, goals
     - pass
     -
   * - rtl
     - pass
     -
   * - routing, lvs, parasitics
     - fail: 255 router markers, 25 shorts, 68 nets partly open
     - route stopped after iteration 5, ECO unfinished
   * - drc
     - fail: 48 M4.W.3, 21 spacing markers
     - north pins 192 nm deep, not in the M4 width table; the tracker patch
   * - slack
     - fail: setup −78.0 ps SS, hold −17.1 ps FF (func), −111.6 ps SS
       (shift)
     - no ECO repair
   * - electrical
     - fail: 336 pins over 0.32 ns at SS
     - no ECO repair
   * - clocks
     - fail: port skew 47.3 ps against 47.15 ps, clock-pin slew 168 ps
       against 60 ps at TT
     - capture registers beside the banks on long leaves
   * - power, ir
     - error: SPEF names ``scan_out_buffer\[3\]`` not in the netlist
     - bracketed names given by the scan stitch
   * - constrained, exceptions
     - fail: no input or output delay on ``scan_in``, ``scan_out`` in
       ``func``, so their false path matches nothing
     - constraints

The worst setup path at SS runs from ``u_drain.read_slot[0]`` through the
slot-select buffers (``place7283``, ``place7282``, fanout 25 and 15) and
three AND4 gates to ``u_drain.read_beat[36]``, 1.32 ns against 0.943 ns plus
the clock arrival. The flow's own timing of the same database, with the
platform's extraction rules, gave +103.8 ps at SS, so flow and sign-off
differ by about 180 ps on this path. The cause was found later: the flow's
extraction annotated none of its timing corners, so the flow timed the
routed database without wires (``flow_timing.rst``).

The project's own checks on the same database all passed: floorplan,
utilization (48.3% starting, 57.0% final), the four-state reset check on
the RTL and on ``final.v`` (437 ``clk`` and 79 ``pclk`` cycles, no unknown
sample), scan shift through all 17 chains of ``final.v`` (211 s), A1
readiness, A1 slack (T2 advance 248.5 ps, STATUS read 2,628.1 ps, limit
100 ps), SLVT share 7.72% and spares in 32 of 32
windows. The A1 slack figures were later found to be timed without wires,
and with them the T2 advance keeps 10.4 ps, so that check fails on R3
(``flow_timing.rst``). The floorplan check rebuilt the placement in ``build/r3`` from a
copy of the synthesized database, because that folder had no stage stamps,
and found the same 41,813 cells.

The drop map of the macro row (``ir_macro_row_dev.png``) comes from a
development run of the ``ir`` check on F1's global route with 3,852 nets
detail-routed in the tracker patch, not from this run. It reads 20.0 mV on
VDD (2.86%, limit 21.0 mV) in the channel west of bank 5 and 13.5 mV on VSS.
With every net routed, the power and the drop will be higher.
