# Second ECO round, on the routed first round
# The first round's timer has no wires for the nets that it makes, so its
# slack after routing differs from its own estimate. On R5 (E10) each clock
# delay buffer came out about twice as slow as estimated, which left hold
# at -10.3 ps on the west input registers, and a slew buffer on the pick
# path left setup at -17.3 ps. This round repairs the routed first round on
# its extracted wires, and leaves the clock gates as they are.
set eco_source eco_route
set eco_spef eco.spef
set eco_markers eco_drc.rpt
set eco_stage eco2
set eco_clock_step 0
source [file join [file dirname [info script]] eco.tcl]
