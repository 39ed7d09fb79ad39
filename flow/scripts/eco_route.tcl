# Detailed route of an ECO round, fill and the final views
# The second round (eco2_route) names its ECO stage before it sources this.
if {[info exists ::env(ECO_ROUTE_STAGE)]} {
  set eco_stage $::env(ECO_ROUTE_STAGE)
}
if {![info exists eco_stage]} {
  set eco_stage eco
}

# A retry runs this script again in a new session on the saved database.
set script_dir [file dirname [file normalize [info script]]]
set attempt 1
set stage_db $eco_stage
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
  set attempt $::env(ECO_ROUTE_ATTEMPT)
  set stage_db objects/${eco_stage}_route_retry
}

source [file join $script_dir load.tcl]
source [file join $script_dir corners.tcl]
read_stage_corners $stage_db
read_constraints_propagated
set_routing_layers -signal M2-M7 -clock M4-M7

# The router routes the nets that kept their guides and keeps every other
# wire. It can stop with DRT-1231 on a pin beside a new cell that no old
# wire can reach (R5: an SE pin on a branch of scan_en). Such a net loses
# its wires and gets its guides back from the ECO stage. The route then
# starts again in a new session, because a second detailed_route in the
# same session does not start clean (E24: 1,899 markers left where one
# call had left 8 on E22, and 9,186 after the next round's first pass).
set block [ord::get_db_block]
set saved_guides [dict create]
set guide_file [open $::env(FLOW_DIR)/objects/${eco_stage}_guides.txt]
while {[gets $guide_file line] >= 0} {
  dict lappend saved_guides [lindex $line 0] [lrange $line 1 end]
}
close $guide_file

# Clock nets without their non-default rule
# Clock nets keep their old wires and have no guides. Under the rule's
# double spacing the router marked their old wires beside every rail pin
# (about 1,700 markers on R5) and could take none of them up, and its first
# pass took 22 minutes. The rule served the route stage only. Without it
# the kept wires are checked against the technology's spacing, as sign-off
# checks them, and on R5's ECO the first pass took 7 minutes for 1,486
# markers, and three more passes left 3 (E8).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

file mkdir $::env(FLOW_DIR)/reports $::env(FLOW_DIR)/logs
set log $::env(FLOW_DIR)/logs/${eco_stage}_route_attempt$attempt.log
# tee runs its command without substitution, so the command is built here.
set drc_report $::env(FLOW_DIR)/reports/${eco_stage}_drc.rpt
set route [list detailed_route -output_drc $drc_report -droute_end_iter 7 -verbose 1]

# A round that changed no net leaves no guides, and the router stops on an
# empty guide set (DRT-0626, E24's third round), so its route is skipped.
# Its marker report is left empty, since every signal net in the markers of
# the round before would have been given guides.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
file delete $drc_report
if {!$guided} {
  puts "ECO route: no net has guides, the route is skipped"
  close [open $drc_report w]
} elseif {[catch {tee -file $log $route} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  if {$attempt >= 6} {
    error "detailed route stopped on pins without access in $attempt attempts"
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
  write_db $::env(FLOW_DIR)/objects/${eco_stage}_route_retry.odb
  set retry [list env ECO_ROUTE_STAGE=$eco_stage ECO_ROUTE_ATTEMPT=[expr {$attempt + 1}] \
    openroad -no_init -exit -threads $::env(NUM_CORES) [file join $script_dir eco_route.tcl]]
  puts "ECO route: attempt [expr {$attempt + 1}] in a new session"
  exec {*}$retry >@ stdout 2>@ stderr
  exit
}

# Open nets
# A net that has lost its wire and has no guides is left without a wire,
# and the router reports nothing (R6: four such nets, found by sign-off).
# A signal net with two pins or more and no wire stops the stage.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires after the route: [lrange $open_nets 0 9]"
}

# Fill and supplies
# Rows of every threshold voltage need their own fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Final views
# Written before extraction, which drops the router's patches.
write_stage ${eco_stage}_route
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Record
# Constraints again on the extracted wires, then the wires once more, as in
# the route stage's record
set spef $::env(FLOW_DIR)/objects/${eco_stage}.spef
read_extracted_parasitics $spef {ss ff}
read_constraints_propagated
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_corners $::env(FLOW_DIR)/reports/${eco_stage}_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/${eco_stage}_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/${eco_stage}_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/${eco_stage}_hold_worst20.txt
