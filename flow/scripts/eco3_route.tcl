# Detailed route of the third ECO round, fill and the final views
set eco_stage eco3
source [file join [file dirname [info script]] eco_route.tcl]
