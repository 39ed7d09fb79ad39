# Detailed route of the second ECO round, fill and the final views
set eco_stage eco2
source [file join [file dirname [info script]] eco_route.tcl]
