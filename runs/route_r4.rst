==============
Run R4
==============

R4 is the whole flow of commit 9e0aa44 from synthesis to detailed routing,
run by ``make`` in ``build/flow`` on 12 threads. It carries every fix that
R3 and its sign-off run asked for: placement at a density of 0.5 (D50),
north pins 216 nm deep, scan-out buffers without brackets in their names,
functional delays on the scan ports, one clock buffer for each register
file, timing on extracted wires (``flow_timing.rst``) and the 100 ps bound
on the paths through the T2 advance anchor.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     -
     -
     -
     - starting utilization 48.5% (6,819.6 µm² on 14,057.1 µm² of rows)
   * - clock tree
     - +3.7
     - +12.9
     - +6.5
     - −250.6 ps before repair with the A1 bound; 5,931 hold cells
   * - global route
     - +29.3
     - +17.4
     - −23.8 (TNS −329.6)
     - no overflow; setup kept with its 30 ps margin
   * - detailed route, extracted
     - −27.0 (TNS −45.0)
     - +4.0
     - −33.3 (TNS −590.4)
     - 35 router markers, 52,019 cells, 8,153.3 µm², 58.0%

The setup figures of the flow include the A1 bound, which is tighter than
sign-off's constraint on the paths through the anchor. The A1 slack check on
R4's routed database gives 153.5 ps through the T2 advance anchor (limit
100 ps) and 2,572.2 ps through the STATUS read select, with extracted
wires. The SLVT share is 9.58% of cells.

Detailed routing
================

The router ran its six passes in 2 hours 20 minutes on 12 threads, against
3 hours 46 minutes on 8 threads for R3. At every pass it left fewer
violations than R3:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - R3 (density 0.6)
     - 24,958
     - 6,351
     - 5,301
     - 866
     - 413
     - 255
   * - R4 (density 0.5)
     - 21,441
     - 4,256
     - 3,364
     - 420
     - 155
     - 35

All 35 markers lie in the write tracker between x = 89 and 105 µm and
y = 61 and 67 µm (17 metal spacing, 9 end-of-line keep-out, 5 cut spacing,
2 shorts, one end-of-line spacing, one to recheck). Some sit between the
gated clock nets of two slot tables' line registers::

   violation type: Metal Spacing
   	srcs: net:clknet_0_u_write_tracker.g_slot\[25\].line_clk net:clknet_0_u_write_tracker.g_slot\[23\].line_clk
   	bbox = (105.4450, 64.2480) - (105.5390, 64.2720) on Layer M4

Setup at SS misses on four T1 compare endpoints
(``u_write_tracker.t1_hit_same_tile[12]`` and three more, worst −27.0 ps),
which is the risk that the specification names. Hold at FF misses on
``u_drain.read_beat``: the slot line registers feed it through two AND4
gates in about 80 ps, while its gated clock (``u_drain.read_clk``) arrives
about 75 ps after theirs. The same register is on the worst setup path of
R3, so hold repair there finds no room (``RSZ-0064``) at global route and
in the ECO.

ECO (E3)
========

The ECO stage's repair of R4 on its SPEF took up 29 slew misses,
four setup endpoints and 42 hold cells (75 endpoints, FF hold left at
−22.0 ps on ``u_drain.read_beat[34]``), 177 cells in all, and 1,159 nets
lost their wires. Its global route then finished with congestion
(``GRT-0115``) and wrote guides for every net of the design (572,698),
not only for the touched ones. The detailed router's first pass went from
no violations at 20% of the die to 1,431,168 at 60%, so we stopped it after
about 15 minutes. Its database was not written, and the sign-off run below judged
R4's routed database without the ECO. The cause is not known yet. A repair
on R4 that hands the router only the touched nets' guides is the next
experiment.

Sign-off
========

``signoff run signoff/cupola_ssu.toml -D flow=build/r4 -j 14 --record`` judged
R4's routed database, copied to ``build/r4`` with its DEF, netlist and a GDS
streamed by the flow's recipe, in about 49 minutes. The ECO was not in it. The
verdict::

   SIGNOFF FAIL cupola_ssu (not signed off): 16 passed; failed: power, parasitics, sdc,
   constrained, exceptions; open: routing, ir, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - R3
     - R4
   * - routing
     - 255 router markers
     - 35, all in the tracker
   * - lvs
     - 25 shorts
     - 2 shorts
   * - drc
     - 48 M4.W.3 on the north pins, 21 in the tracker
     - one V4 spacing marker in the tracker
   * - parasitics, power, constrained, exceptions
     - fail
     - pass, failed only on their stale pending rows
   * - ir
     - not run
     - VDD 23.8 mV (3.40%), VSS 16.6 mV (2.38%), limit 21.0 mV
   * - setup at SS, ``func``
     - −78.0 ps
     - −1.44 ns from ``scan_in`` (see below); −27.0 ps otherwise
   * - hold
     - −17.1 ps FF ``func``, −111.6 ps SS ``shift``
     - −33.3 ps FF ``func``, −56.1 ps SS ``shift``
   * - port-register skew
     - 47.3 ps (limit 47.15)
     - 44.2 ps
   * - clock-pin slew at TT
     - 168 ps on 109 pins
     - 118.5 ps on 83 pins
   * - slew
     - 336 pins at SS
     - 65 pins at SS

Giving ``scan_in`` the shift mode's 2.0 ns in ``func`` made its paths to
the scan inputs fail setup by up to 1.44 ns, because the timer keeps the
setup check at SI whatever the scan enable holds. The ``sdc`` check also
refuses that delay, since no port budget of the specification gives
``scan_in`` one in ``func``. A run of the timing checks alone with a false
path from ``scan_in`` in place of the delay (``--only
constrained,exceptions,sdc,slack``) gave −27.0 ps at SS on four T1 compare
endpoints and the same hold figures, but two other checks failed on it::

   FAIL  constrained  18 of 19 items passed, 816 s
           fail input_delay/func: 17 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
   FAIL  exceptions   2 of 3 items passed, 816 s
           fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at ...:73
   PASS  sdc          21 of 21 items passed, 817 s

So every input needs a delay in ``func``, and the limits give the scan
inputs no functional budget to hold one. The committed constraints keep the
delay for now, and the item stays open. The next attempt is a functional
budget for the scan inputs in the implementation settings, with a setup
exception from ``scan_in`` whose proof is the scan enable's case analysis.

The remaining hold miss in ``shift`` is ``rst_n`` into the first stage of
its reset synchroniser. The shift mode times ``rst_n`` as a clocked input,
while the functional mode bounds it as an asynchronous one, and the flow,
which repairs on the functional constraints, never sees it.

The drop map (``ir_macro_row.png``) puts the VDD hot spot at the bottom of
the pin channel between banks 4 and 5 and in a band across it at about
y = 20 µm, where the capture registers and their hold cells sit. The banks'
own supply nodes read 9 to 19 mV. Clock-pin slew now misses only on the
registers of the drain's gated macro clock (``u_drain.macro_beat``), since
the register files' clock pins have their own buffers.

The own checks run on R4 all pass: scan shift through all 17 chains of
``final.v`` (253 s), the four-state reset check on ``final.v``, spares in 32
of 32 windows, A1 readiness, A1 slack (153.5 ps and 2,572.2 ps), SLVT share
9.58% and the floorplan check on R4's placement.
