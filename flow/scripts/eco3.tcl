# Third ECO round, on the routed second round
# The second round repairs setup to 2 ps over its own estimate, and its route
# then moves the nets that it takes up again. On E19 that route left an
# internal tracker path (u_write_tracker.t1_hit_same_tile) at -5.6 ps at SS
# and one router marker. This round repairs the routed second round on its
# extracted wires as the second round does, and routes the nets of the
# second round's markers again with the nets that it touches. It leaves the
# clock gates as they are.
set eco_source eco2_route
set eco_spef eco2.spef
set eco_markers eco2_drc.rpt
set eco_stage eco3
set eco_clock_step 0
source [file join [file dirname [info script]] eco.tcl]
