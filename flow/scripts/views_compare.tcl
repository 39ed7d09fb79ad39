# Timing model of one mode and corner against the flat timing at the ports
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set work_dir $::env(COMPARE_WORK)
set_thread_count $::env(VIEWS_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/cupola_ssu.lef
read_liberty -max $views_dir/cupola_ssu_${mode}_$corner.lib
read_liberty -min $views_dir/cupola_ssu_${mode}_${corner}_early.lib

# Top with every signal pin of the block on a port of the same name
set buses {}
set directions {}
foreach mterm [[[ord::get_db] findMaster cupola_ssu] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set top [open $work_dir/ports_top.v w]
puts $top "module cupola_ssu_ports ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range [expr {[llength $indices] > 0 ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $top "  [dict get $directions $base] $range$base;"
}
puts $top "  cupola_ssu u_ssu ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $work_dir/ports_top.v
link_design cupola_ssu_ports

# Flat figures
set flat {}
set references {}
set input [open $::env(FLAT_RESULT) r]
foreach line [split [string trim [read $input]] "\n"] {
  switch -- [lindex $line 0] {
    reference {
      lassign $line - clock label early late
      dict set references $clock [list $early $late]
    }
    group {
      lassign $line - group count setup hold
      dict set flat $group [list $count $setup $hold]
    }
    default {
      error "unread line in $::env(FLAT_RESULT): $line"
    }
  }
}
close $input
if {[dict size $flat] == 0 || [dict size $references] == 0} {
  error "no flat figures in $::env(FLAT_RESULT)"
}

# Constraints
# The port delays of the flat copy count from a reference register inside
# the block, which the model doesn't hold. Every port delay is moved by that
# register's flat arrival instead, late on the max side and early on the min
# side, as OpenSTA counts from the reference pin. The derates come off again
# after the SDC, since the model carries them.
proc shifted_port_delay {command arguments} {
  global references
  set clock ""
  set side ""
  set values {}
  set shifted {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-clock"} {
      set clock [lindex $arguments [incr i]]
      lappend shifted $word $clock
    } elseif {$word in {-max -min}} {
      set side $word
      lappend shifted $word
    } elseif {[string match -* $word] && ![string is double $word]} {
      error "$command $arguments: the port delays can't be moved past $word"
    } else {
      lappend values $word
    }
  }
  if {$clock eq "" || $side eq "" || [llength $values] != 2 || ![dict exists $references $clock]} {
    error "$command $arguments: no clock with a reference register, or no -max or -min"
  }
  lassign [dict get $references $clock] early late
  lassign $values delay ports
  set offset [expr {$side eq "-max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
  flat_$command {*}$shifted $delay $ports
}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} "shifted_port_delay $command \$args"
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Worst slacks through the view against flat
# A view slack above the flat one by more than the tolerance is optimistic.
set tolerance 5.0
source [file join [file dirname [info script]] views_port_groups.tcl]
set failures {}
puts [format "%-10s %5s   %9s %9s %7s   %9s %9s %7s" group ports \
  "setup view" flat diff "hold view" flat diff]
foreach {group direction patterns} $port_groups {
  if {![dict exists $flat $group]} {
    lappend failures "$group has no flat figures"
    continue
  }
  lassign [dict get $flat $group] flat_count flat_setup flat_hold
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] != $flat_count} {
    lappend failures "$group has [llength $ports] ports in the view and $flat_count flat"
  }
  set row [list $group [llength $ports]]
  foreach view_slack [port_group_slacks $ports $direction] flat_slack [list $flat_setup $flat_hold] check {setup hold} {
    if {$view_slack eq "none" && $flat_slack eq "none"} {
      lappend row - - -
      continue
    }
    if {$view_slack eq "none" || $flat_slack eq "none"} {
      lappend failures "$group $check: slack $view_slack through the view, $flat_slack flat"
      lappend row $view_slack $flat_slack -
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    if {$difference > $tolerance} {
      lappend failures [format "%s %s: view %.1f ps above flat" $group $check $difference]
    }
    lappend row $view_slack $flat_slack [format %+.1f $difference]
  }
  puts [format "%-10s %5s   %9s %9s %7s   %9s %9s %7s" {*}$row]
}

if {[llength $failures] > 0} {
  puts "COMPARE $mode $corner FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "COMPARE $mode $corner PASS"
