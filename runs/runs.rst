====
Runs
====

Every flow run that decided something, newest last. Up to P6, timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func`` with ideal clocks and placement
parasitics. From C1 on, clocks are propagated, setup is at SS and hold at FF,
with placement parasitics for C runs and global-route parasitics for G runs. Overflow and DRC
columns stay empty until a run reaches global and detailed routing. Cells are
placed standard cells without taps. Runs P1 to P3 used RTL that was still
changing between runs and was not committed as run, so they are kept only for
the trend.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - SLOTS
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
     - Utilization
   * - P1
     - none
     - 48
     - place
     - +9.2
     - 0
     - +26.7
     - not run
     - not run
     - 37,830
     - 6,121
     - 46.9%
   * - P2
     - none
     - 48
     - place
     - −5.4
     - −5.4
     - +23.3
     - not run
     - not run
     - 37,969
     - 6,137
     - 49.9%
   * - P3
     - none
     - 48
     - place
     - +33.1
     - 0
     - +24.7
     - not run
     - not run
     - 37,843
     - 6,135
     - 47.7%
   * - P4
     - c3b8642
     - 48
     - place
     - +18.6
     - 0
     - +23.0
     - not run
     - not run
     - 37,998
     - 6,159
     - 47.9%
   * - P5
     - spare stage of d4992e0, SLOTS 48
     - 48
     - place
     - not read
     - not read
     - not read
     - not run
     - not run
     - 38,051
     - 6,162
     - not read
   * - S59
     - c3b8642, SLOTS 59
     - 59
     - place
     - not read
     - not read
     - not read
     - not run
     - not run
     - 42,011
     - not read
     - not read
   * - P6
     - d4992e0
     - 59
     - place
     - +0.7
     - 0
     - +24.0
     - not run
     - not run
     - 41,942
     - 6,801
     - 48.4%
   * - C1
     - none
     - 59
     - cts, hold repair with BUFx2
     - +1.4
     - 0
     - +2.3
     - not run
     - not run
     - 57,719
     - 8,321
     - 59.2%
   * - G1
     - none
     - 59
     - global_route from C1, upper layers reduced by 0.2
     - not read
     - not read
     - not read
     - 62
     - not run
     - 57,719
     - 8,321
     - 59.2%
   * - C2
     - none
     - 59
     - cts, hold repair with HB delay cells
     - −34.6
     - −112
     - +3.6
     - not run
     - not run
     - 49,913
     - 7,929
     - 56.4%
   * - G2
     - none
     - 59
     - global_route from C2, upper layers reduced by 0.1, hold repair with BUFx2
     - not read
     - not read
     - −56 (stopped)
     - 0
     - not run
     - about 54,000
     - not read
     - not read
   * - G3
     - none
     - 59
     - global_route from C2, setup repair only
     - +3.7
     - 0
     - −90.6
     - 0
     - not run
     - 50,010
     - 7,940
     - 56.5%
   * - G4
     - none
     - 59
     - global_route from C2, hold repair with HB delay cells
     - +5.6
     - 0
     - −2.4
     - 0
     - not run
     - 52,012
     - 8,145
     - 57.9%
   * - R1
     - G4 with the flow of 1e41213
     - 59
     - route from G4, stopped on DRT-0206 (four north pins)
     - +5.6 (G4)
     - 0 (G4)
     - −2.4 (G4)
     - 0
     - 17,561 after iteration 0
     - 52,012
     - 8,145
     - 57.9%
   * - R2
     - G4, north pins redrawn in the route stage
     - 59
     - route from G4, stopped in iteration 1 for memory
     - +5.6 (G4)
     - 0 (G4)
     - −2.4 (G4)
     - 0
     - about 9,300 at 90% of iteration 1
     - 52,012
     - 8,145
     - 57.9%
   * - F1
     - 3397f6c
     - 59
     - global_route, whole flow from the floorplan
     - +6.4
     - 0
     - −13.9 (TNS −20.5)
     - 0
     - not run
     - 50,568
     - 8,007
     - 57.0%
   * - F1
     - 3397f6c
     - 59
     - route, 13 iterations to 0 markers; fill stopped on DPL-0050 and the database was lost
     - not read
     - not read
     - not read
     - 0
     - 0
     - 50,568
     - 8,007
     - 57.0%
   * - T1
     - F1 tree database, own copy of the flow
     - 59
     - global_route with the tracker patch reduced further; stopped unconverged after 77 congestion iterations
     - not read
     - not read
     - not read
     - not cleared
     - not run
     - 50,568 (cts)
     - not read
     - not read
   * - D50
     - dcbfd71 with placement density 0.5
     - 59
     - global_route, from the spares database
     - +5.9
     - 0
     - −11.6 (TNS −11.6)
     - 0
     - not run
     - 49,972
     - 7,952
     - 56.6%
   * - R3
     - dcbfd71
     - 59
     - route of F1's global route, stopped after iteration 5
     - −78.0 (sign-off, SS)
     - −827
     - −17.1 FF func, −111.6 SS shift
     - 0
     - 255 router markers; 69 DRC deck markers in 38 windows
     - 50,568
     - 8,007
     - 57.0%
   * - E1
     - 6009a35
     - 59
     - eco on R3, stopped in hold repair after 29 minutes
     - not read
     - not read
     - −9.95 (repair log)
     - not read
     - not run
     - not read
     - not read
     - not read
   * - E2
     - 9e0aa44
     - 59
     - the eco stage's repair steps on R3, without its repair_design, SPEF in each corner, not routed
     - +2.4 (resizer, SS)
     - 0
     - +3.0 FF, +7.3 SS (resizer)
     - not run
     - not run
     - +273 delay cells
     - not read
     - not read
   * - R4
     - 9e0aa44
     - 59
     - whole flow to detailed route, stopped after iteration 5
     - −27.0 (extracted, SS, with the A1 bound)
     - −45
     - −33.3 FF
     - 0
     - 35 router markers
     - 52,019
     - 8,153
     - 58.0%
   * - E3
     - 9e0aa44
     - 59
     - eco on R4, detailed route stopped at 1,431,168 violations
     - not read
     - not read
     - −22.0 FF (resizer)
     - congested (GRT-0115)
     - not run
     - +177
     - not read
     - not read
   * - E4
     - a8b1bc2
     - 59
     - the eco stage's repair on R4 with sign-off's SPEF, hold first allowed to break setup, not routed
     - +5.3 (resizer, SS)
     - 0
     - −7.0 FF (resizer)
     - not run
     - not run
     - +165 delay cells
     - not read
     - not read
   * - E5a
     - e08642e
     - 59
     - detailed route of R4 with 5 nets' wires removed and only their guides kept
     - not read
     - not read
     - not read
     - not run
     - 1,457 router markers after the first pass
     - 0
     - not read
     - not read
   * - E5b to E5d
     - a8b1bc2
     - 59
     - eco on R4 with three ways of keeping guides, each on an extracted database, stopped in the first pass
     - not read
     - not read
     - −7.0 FF (resizer)
     - not read
     - 799,559 to 2.3 million router markers
     - +188
     - not read
     - not read
   * - R5
     - a8b1bc2
     - 59
     - whole flow to detailed route, stopped after iteration 5; judged by sign-off without its ECO
     - −38.3 (sign-off, SS)
     - −77.4
     - −3.3 FF
     - 0
     - 38 router markers
     - not read
     - not read
     - not read
   * - E6
     - aa6b98f
     - 59
     - eco on R5, detailed route stopped by DRT-1231 and then by the script after one pass
     - +4.0 (resizer, SS)
     - 0
     - +3.0 (resizer)
     - not read
     - 3,194 router markers after the first pass
     - +22
     - not read
     - not read
   * - E7
     - 32543e6
     - 59
     - ECO on R5 to GDS by ``make signoff``, one router pass; whole sign-off run
     - +1.1 (sign-off, SS)
     - 0
     - +1.2 FF
     - not read
     - 1,486 markers (sign-off's check), 77 DRC markers
     - 51,213
     - 8,089
     - 61.7%
   * - E8
     - E7's ECO database
     - 59
     - ECO route trials: single router passes; clock nets without their non-default rule
     - not read
     - not read
     - not read
     - not read
     - DRT-0206, stopped; 1,486, 51, 17 and 3 markers after four passes
     - not read
     - not read
     - not read
   * - E9
     - none (E7 with the port register, clock leaf and slew steps)
     - 59
     - ECO on R5 to detailed route, 16 passes
     - −20.9 (flow, SS)
     - −286.0
     - −40.2 FF
     - not read
     - 219 router markers
     - not read
     - not read
     - not read
   * - E10
     - none (E9 without the clock leaf step)
     - 59
     - ECO on R5 to detailed route, eight passes
     - −17.3 (flow, SS)
     - −20.6
     - −10.3 FF
     - not read
     - 2 router markers
     - not read
     - not read
     - not read
   * - E11
     - 3d479e4
     - 59
     - second ECO round on E10, to GDS by ``make signoff``; whole sign-off run
     - +4.3 (flow, SS)
     - 0
     - +2.9 FF (flow)
     - not read
     - 0 router markers
     - 51,609
     - 8,133
     - 57.9%
   * - E12
     - none (E11 with pins of touched nets connected again in both rounds)
     - 59
     - first ECO round to detailed route, stopped in its fourth pass
     - not read
     - not read
     - not read
     - not read
     - 3,586, 121 and 3,693 markers after three passes
     - not read
     - not read
     - not read
   * - E13
     - e19e92e
     - 59
     - second ECO round on E10, threshold voltage swaps keep their wires; sign-off stopped after LVS
     - +4.3 (sign-off, SS)
     - 0
     - +2.9 FF
     - not read
     - 0 router markers, 27 open nets
     - not read
     - not read
     - not read
   * - E14
     - 4464491
     - 59
     - second ECO round on E10, nets of swapped cells routed again; whole sign-off run
     - +4.1 (sign-off, SS)
     - 0
     - +2.9 FF
     - not read
     - clean (router, DRC, LVS)
     - 51,609
     - 8,133
     - 57.9%
   * - E15
     - 5de5d0f
     - 59
     - ``make signoff``: both ECO rounds again, the first left 135 router markers, the second stopped in its route (no saved guides)
     - not read
     - not read
     - not read
     - not read
     - 135 router markers after round one
     - not read
     - not read
     - not read
   * - E16
     - fad06ab
     - 59
     - as E15 with the guide file fixed; the second round left 78 markers, stopped during sign-off
     - not read
     - not read
     - not read
     - not read
     - 78 router markers
     - not read
     - not read
     - not read
   * - R6a
     - eabede8
     - 59
     - tree stage with register leaves split by copies of their buffers; stopped in the tree stage
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - not read
   * - E17
     - 60e4a1f
     - 59
     - ``make signoff``: both ECO rounds as E10 and E14, whole sign-off run and own checks
     - +4.1 (sign-off, SS)
     - 0
     - +2.9 FF
     - not read
     - clean (router, DRC, LVS)
     - 51,609
     - 8,133
     - 57.9%
   * - R7
     - bd261a1
     - 59
     - tree stage bounding every clock net, judged at global route (estimate)
     - +16.2 (SS, global route)
     - 0
     - +5.2 FF
     - none
     -
     -
     -
     -
   * - E18
     - 0f36c92
     - 59
     - ``make signoff`` on R7: route (9 markers), three ECO rounds, whole sign-off run and own checks
     - −19.0 (sign-off, SS)
     - −26.0
     - +2.7 FF
     - none
     - clean (router, DRC, LVS)
     - 55,151
     - 9,021
     - 64.2%
   * - E18b
     - d13dbae
     - 59
     - one ECO round on E18's final database with the parasitics read first, routed (0 markers); sign-off timing only
     - +2.4 (sign-off, SS)
     - 0
     - +3.1 FF
     - none
     - 0 (router)
     -
     -
     -
   * - E19
     - 669030b
     - 59
     - whole run from the spares stage: route (9 markers), three timing ECO rounds, ``make signoff-a0`` (SIGNOFF PASS)
     - +1.3 (sign-off, SS)
     - 0
     - +3.3 FF
     - none
     - clean (router, DRC, LVS)
     - 55,723
     - 9,081
     - 64.6%
   * - S1
     - c93591d
     - 59
     - ``make signoff`` on E19 with every flow stage current: A0 and A1 SIGNOFF PASS, every own check passing; ``--release`` on both at b68f279
     - +1.3 (sign-off, SS; A1 +1.3)
     - 0
     - +3.3 FF (A1 +3.4)
     - none
     - clean (router, DRC, LVS), A1 too
     - 55,723
     - 9,081
     - 64.6%
   * - B1
     - 4fe5091
     - 59
     - release 1.0's flow from an empty build folder to global route, 12 threads (repeats E19's tree stage and global route)
     - +14.6
     - 0
     - +5.3 FF
     - none
     -
     - 55,500
     - 9,050
     - 64.4%
   * - K1
     - none
     - 59
     - new tree stage by hand on B1's placement (gates cloned at the leaves), tree stage and global route at 3 threads
     - +30.0
     - 0
     - +5.2 FF
     - none
     -
     -
     -
     -
   * - E20a
     - 900e56a
     - 59
     - release 1.1's flow from B1's placement stages to global route; stopped in the route for the scan order
     - +28.4
     - 0
     - +5.0 FF
     - none
     -
     -
     -
     -
   * - E20
     - aa68c27
     - 59
     - release 1.1's flow from an empty build folder to GDS, 12 threads (three ECO rounds); ``signoff run --only timing,power``
     - see record (sign-off, SS)
     - 0
     - -4.3 FF (sign-off)
     - none
     - 0 (router)
     - 46,550
     - 7,806
     - 55.5%
   * - E21
     - c215a38
     - 59
     - E20 from the tree stage with each tree pass's load bounded to 24 fF; global route done, stopped in the detailed route
     - +30.1
     - 0
     - +5.0 FF
     - none
     -
     - 46,614
     - 7,819
     - 55.6%
   * - K2a
     - none (working tree)
     - 59
     - tree stage and global route by hand on E20's placement: buffers sized for their loads, clusters, chains by cluster (8 threads)
     - +30.2
     - 0
     - +7.6 FF
     - none
     -
     -
     -
     -
   * - K2
     - 30b854e
     - 59
     - K2a with gated leaves up to 30 µm and gates sized for their loads (tree stage 6 threads, global route 8)
     - +30.1
     - 0
     - +6.8 FF
     - none
     -
     -
     -
     -
   * - E22a
     - 1b9583e
     - 59
     - release 1.1's flow from an empty build folder (stages to the scan stitch at f0cad4a) with the sparse passes pairing by count; global route, stopped for its 81.7 ps spread
     - +30.1
     - 0
     - +5.1 FF
     - none
     -
     -
     -
     -
   * - E22
     - 3b4b5ec
     - 59
     - release 1.1's flow from an empty build folder to GDS (stages to the scan stitch at f0cad4a), 12 threads; ``signoff run --only slack,clocks,power,placement,goals,electrical``
     - +10.9 (sign-off, SS)
     - 0
     - +4.7 FF (sign-off)
     - none
     - 0 (router)
     - 46,303
     - 7,575
     - 53.9%
   * - E23
     - edf10cd
     - 59
     - E22 from the spares stage with the spares sized for 1.1's growth; stopped in the global route for the next change
     -
     -
     -
     -
     -
     -
     -
     -
   * - E24
     - 0cda71f, 34d6dbb
     - 59
     - release 1.1's flow: E22 from the spares stage with the spares sized for 1.1's growth and one spare flop a window (0cda71f), from the first ECO route with both ECO route fixes (34d6dbb); A0 sign-off in ``make signoff`` at ca8f88a: all but macro power pass
     - +3.7 (sign-off, SS)
     - 0
     - +3.6 FF (sign-off)
     - none
     - 0 (router)
     - 46,188
     - 7,534
     - 53.6%
   * - E25
     - c6aa2d4
     - 59
     - E24 with each register file output's gate placed beside its pin, from synthesis in a new build folder, 12 threads, to GDS; not signed off
     - +7.2 (flow, SS)
     - 0
     - +3.1 FF (flow)
     - none
     - 0 (router)
     - 46,229
     - 7,540
     - 53.6%
   * - E26
     - d50ffaf
     - 59
     - E25 with the outline taken as fixed at RTL freeze, from synthesis in an empty build folder, 12 threads, to GDS; ``make signoff``: SIGNOFF PASS for A0; ``make signoff-a1`` at 1d154db: SIGNOFF PASS for A1, layer comparison, scan shift and both views checks pass
     - +7.2 (sign-off, SS)
     - 0
     - +3.1 FF (sign-off)
     - none
     - 0 (router)
     - 46,229
     - 7,540
     - 53.6%

Records: ``first_synthesis.rst`` (P4 and S59, the slot count and the
outline), ``spare_windows.rst`` (P4 and P5, spares in every window),
``placement_p06.rst`` (P6, the worst paths), ``backend_routing.rst``
(C1 to G4, clock tree, hold repair and global route), ``detailed_routing.rst``
(R1, R2, F1 and the route in two stages) ``tracker_cluster.rst`` (T1 and D50,
the routing density of the tracker), ``signoff_r3.rst`` (the whole
sign-off run on R3), ``flow_timing.rst`` (E2, the flow's timing against
sign-off, the register files' clock buffers), ``route_r4.rst`` (R4, E3
and the sign-off run on R4), ``route_r5.rst`` (E4, E5a to E5d, R5, E6 and the
fixes before R5) and ``eco_r5.rst`` (E7 to E17, the ECO on R5 and the
whole sign-off runs on it), ``views_e17.rst`` (the hand-off views of E17), ``tree_r6a.rst`` (R6a, the
tree stage with split register leaves), ``tree_r7.rst`` (R7 and E18, every
clock net bounded, and the whole sign-off run on it), ``a1_eco.rst`` (the
A1 ECO tried on E17) and ``closure_e19.rst`` (E18b and E19, the spares and
the ECO rounds' port timing, A0's sign-off and A1 on E19) and
``release_1_0.rst`` (S1, the sign-off of both steppings and release 1.0)
and ``tree_e20.rst`` (B1, K1, E20a, E20, E21, K2a, K2, E22a and E22, release 1.1's clock tree) and ``release_1_1.rst`` (E24, its ECO route and A1 stage faults, and its sign-off) and ``outline_e26.rst`` (E26, the outline held at its frozen figures, and the sign-off of both steppings). The picture ``p06_place.png``
shows P6 with the straps above M4 hidden.
