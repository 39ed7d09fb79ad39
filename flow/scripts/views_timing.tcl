# Timing model of the routed block in one mode at one corner
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set lib_file $::env(VIEWS_DIR)/cupola_ssu_${mode}_$corner.lib
file delete $lib_file

# Early and late libraries
# write_timing_model leaves every set_timing_derate out of the arcs. The
# derates are carried instead by copies of this corner's libraries and
# parasitics, scaled by views_derate.py and read as the min and max views.
# OpenSTA then takes the early copy for the capture clock of a setup arc and
# the launch side of a hold arc, and the late copy for the rest, as it does
# with derates. Only this corner's libraries are loaded. With both corners in
# one session the fast view took the slow corner's clock-to-output, which
# hides hold misses at the parent. The copies keep the library names of the
# originals, which OpenSTA reports for every late copy (STA 1140).
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212
suppress_message STA 1140
foreach lib $::env(EARLY_LIB_FILES) {
  read_liberty -min $lib
}
foreach lib $::env(LATE_LIB_FILES) {
  read_liberty -max $lib
}
read_db $::env(VIEWS_DB)

# Constraints
# at_mean_arrival picks the reference register of the port delays while the
# SDC is read, so the parasitics are annotated before it. The SPEF is read
# again after the SDC, because a load set after annotation is timed wrongly
# until it is.
set spef_early $::env(VIEWS_DIR)/work/cupola_ssu_${corner}_early.spef
set spef_late $::env(VIEWS_DIR)/work/cupola_ssu_${corner}_late.spef
read_spef -min $spef_early
read_spef -max $spef_late
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -min $spef_early
read_spef -max $spef_late

# Timing model
# write_timing_model folds any source latency into the arcs. The block has
# none of its own, and the parent adds its tree in front of the clock pins.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Output arrivals, for the early view below
# They are read before write_timing_model, after which OpenSTA has no
# arrivals until the next timing report.
set arrivals {}
set loads {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  dict set loads $name [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # A tag reads "index scene edge_side clock clock_edge ..."
        lassign [$path tag] - - - clock clock_edge
        if {$clock_edge ne "^"} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $arrivals $name $clock $edge $side]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $name $clock $edge $side]]
        }
        dict set arrivals $name $clock $edge $side $time
      }
      $paths finish
    }
  }
}

write_timing_model -library_name cupola_ssu_${mode}_$corner -cell_name cupola_ssu $lib_file

# Early view
# The model holds one clock-to-output table per output edge, taken from the
# latest path at the late derates, and a parent that reads only this view
# times hold against it too. A copy of the view with early tables serves as
# the parent's min library. Each table is moved so that it gives the output's
# earliest arrival in this session at the load that a parent sees with this
# SDC, which is the SDC's load plus the model pin's own capacitance. Its rise
# over the load is scaled by the ratio of the early to the late cell derate.
set early_file $::env(VIEWS_DIR)/cupola_ssu_${mode}_${corner}_early.lib
file delete $early_file

set derates [open $::env(VIEWS_DERATES) r]
foreach line [split [read $derates] "\n"] {
  if {[lrange $line 1 2] eq {cell_delay *}} {
    set cell_derate([lindex $line 0]) [lindex $line 3]
  }
}
close $derates
set ratio [expr {$cell_derate(early) / $cell_derate(late)}]

proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set input [open $lib_file r]
set lines [split [read $input] "\n"]
close $input
set output [open $early_file w]
set pin ""
set pin_load ""
set related ""
set type ""
set edge ""
set index {}
set moved 0
foreach line $lines {
  if {[regexp {^library \((.*)\) \{} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^    pin\("(.*)"\) \{} $line -> pin]} {
    set related ""
    set pin_load ""
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> pin_load]} {
  } elseif {[regexp {related_pin : "(.*)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "$pin has an arc of type $type, which the early view doesn't handle"
    }
    if {$type eq "rising_edge"} {
      if {![dict exists $arrivals $pin $related rise min] || ![dict exists $arrivals $pin $related fall max]} {
        error "no arrival from $related at $pin for the early view"
      }
      incr moved
    }
  } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set index {}
  } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set values [split $values ,]
    if {$pin_load eq "" || [llength $index] < 2 || [llength $index] != [llength $values]} {
      error "no pin capacitance or load index before the $edge table of $pin"
    }
    set anchor [table_value $index $values [expr {[dict get $loads $pin] + $pin_load}]]
    set early [dict get $arrivals $pin $related $edge min]
    set values [lmap value $values {format %.5f [expr {$early + $ratio * ($value - $anchor)}]}]
    set line "$head[join $values ,]$tail"
    set edge ""
  }
  puts $output $line
}
close $output
puts "$early_file: $moved clock-to-output arcs moved to the early arrival"
