# Detailed route of the ECO, fill and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners eco
read_constraints_propagated
set_routing_layers -signal M2-M7 -clock M4-M7

# One pass (the last iteration is counted from 0) over the whole die routes
# the nets that kept their guides and keeps every other wire. It also marks
# the old wires of clock nets whose pins stand closer to the rails than their
# non-default spacing (1,457 markers on R4, E5a), which it cannot take up
# since those nets have no guides, so later passes would only repeat them.
# The router can stop with DRT-1231 on a pin beside a new cell that no old
# wire can reach (R5: an SE pin on a branch of scan_en). Such a net loses its
# wires, gets its guides back from the ECO stage and the route runs again.
set block [ord::get_db_block]
set saved_guides [dict create]
set guide_file [open $::env(FLOW_DIR)/objects/eco_guides.txt]
while {[gets $guide_file line] >= 0} {
  dict lappend saved_guides [lindex $line 0] [lrange $line 1 end]
}
close $guide_file

file mkdir $::env(FLOW_DIR)/reports $::env(FLOW_DIR)/logs
set routed 0
for {set attempt 1} {$attempt <= 6 && !$routed} {incr attempt} {
  set log $::env(FLOW_DIR)/logs/eco_route_attempt$attempt.log
  # tee runs its command without substitution, so the command is built here.
  set route [list detailed_route -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt \
    -droute_end_iter 0 -verbose 1]
  if {![catch {tee -file $log $route} message]} {
    set routed 1
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set nets [dict create]
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] [list $net $pin]
  }
  dict for {name entry} $nets {
    lassign $entry net pin
    if {[llength [$net getGuides]]} {
      error "[$net getName] has its guides and still stops the route at $pin"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![dict exists $saved_guides [$net getName]]} {
      error "no saved guides for [$net getName]"
    }
    set tech [ord::get_db_tech]
    foreach guide [dict get $saved_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    puts "ECO route: [$net getName] routed again for $pin"
  }
}
if {!$routed} {
  error "detailed route stopped on pins without access in every attempt"
}

# Fill and supplies
# Rows of every threshold voltage need their own fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Final views
# Written before extraction, which drops the router's patches.
write_stage eco_route
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Record
read_extracted_parasitics $::env(FLOW_DIR)/objects/eco.spef {ss ff}
report_corners $::env(FLOW_DIR)/reports/eco_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/eco_hold_worst20.txt
