# Flat timing of the routed block at its ports, against which views-check
# compares the timing models
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set result_file $::env(FLAT_RESULT)
file delete $result_file

set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Constraints
# The flat copy of the mode's constraints, with the sign-off derates and
# without set_driving_cell, as the model was written. The SPEF is read before
# and after the SDC for the reasons given in views_timing.tcl.
set spef_file $::env(VIEWS_DIR)/cupola_ssu_$corner.spef
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file
report_worst_slack -max
report_worst_slack -min

# Reference registers
# The port delays count from the clock pin that at_mean_arrival chose, from
# its late arrival on the max side and its early one on the min side. The
# model holds no such register, so the parent session adds these times to
# its port delays.
set result [open $result_file w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      lassign $edge edge_clock edge_corner edge_rise
      if {$edge_clock eq $clock && $edge_rise eq "rise"} {
        lappend found [sta::time_sta_ui $time]
      }
    }
    if {[llength $found] == 0} {
      error "no $side arrival of $clock at $label"
    }
    lappend times [format %.2f [tcl::mathfunc::$side {*}$found]]
  }
  puts $result [list reference $clock $label {*}$times]
  puts [format "reference %s at %s, early %.2f, late %.2f" $clock $label {*}$times]
}

# Port groups
source [file join [file dirname [info script]] views_port_groups.tcl]
foreach {group direction patterns} $port_groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  set slacks [port_group_slacks $ports $direction]
  puts $result [list group $group [llength $ports] {*}$slacks]
  puts [format "%-14s %5d ports, setup %s, hold %s" $group [llength $ports] {*}$slacks]
}
close $result
