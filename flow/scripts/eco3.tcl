# Third ECO round: the second round's last router markers
# The second round's route can end with a few markers where a net that it
# routed again meets a kept wire (R7: three shorts on M2 and one end-of-line
# spacing on M4, seven markers after eight passes). The nets of those
# markers lose their wires and are routed again over their guides, and
# every other net keeps its wires. No cell changes.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners eco2_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]
remove_fillers

# Guides of the second round, in the database or saved by it
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend records [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $records
}
set saved [dict create]
set guide_file [open $::env(FLOW_DIR)/objects/eco2_guides.txt]
while {[gets $guide_file line] >= 0} {
  dict lappend saved [lindex $line 0] [lrange $line 1 end]
}
close $guide_file

# Nets of the markers
set marked [dict create]
set markers [open $::env(FLOW_DIR)/reports/eco2_drc.rpt]
foreach line [split [read $markers] \n] {
  if {![string match *srcs:* $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set marked [$net getName] $net
  }
}
close $markers

dict for {name net} $marked {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]]} continue
  if {![dict exists $saved $name]} {
    error "$name is to be routed again and has no guides"
  }
  foreach record [dict get $saved $name] {
    lassign $record layer via_layer x0 y0 x1 y1 congested
    set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
puts "ECO: [dict size $marked] nets of the second round's markers routed again"

# Every other net keeps its wires and loses its guides, which are saved for
# a route that must take one up after all.
set guide_file [open $::env(FLOW_DIR)/objects/eco3_guides.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $marked $name]} continue
  set records [guide_records $net]
  if {![llength $records] && [dict exists $saved $name]} {
    set records [dict get $saved $name]
  }
  foreach record $records {
    puts $guide_file [list $name {*}$record]
  }
  $net clearGuides
}
close $guide_file

write_stage eco3
