# Clock-path transition at every pin of the clock trees, one corner and mode
# Environment: CHECK_DB, CHECK_SPEF, CHECK_SDC, CHECK_LIBS, CHECK_LABEL,
# and CHECK_LIMIT (ps) to judge against a given figure in place of the SDC's.

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Limit
# The timer keeps no query for the clock-path limit, so it is read from the
# constraints as written. A mode without one fails.
if {[info exists ::env(CHECK_LIMIT)]} {
  set limit $::env(CHECK_LIMIT)
} else {
  set sdc_text [exec cat $::env(CHECK_SDC)]
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> limit]} {
    error "$::env(CHECK_SDC) sets no clock-path transition limit"
  }
}

# Clock network
# Walked in the database from the clock ports, through buffers, inverters
# and clock gates, down to register and macro clock pins.
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "clock [get_name $clock] has no port in the database"
    }
    lappend pending [$bterm getNet]
  }
}
set pins {}
set seen {}
set clock_insts {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      dict set clock_insts [$inst getName] 1
    }
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Every net of the trees must have its extracted wires
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^(\S+)/\S+$} $line -> inst] && [dict exists $clock_insts $inst]} {
    error "clock-tree driver $line has no parasitics in $::env(CHECK_SPEF)"
  }
}

# Slews
set over 0
set worst 0.0
set worst_pin {}
foreach name $pins {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "clock pin $name is not in the timer"
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    puts [format "over  %7.1f ps  %s" $slew $name]
  }
}
if {![llength $pins]} {
  error "no clock pins found"
}
puts [format "%s: %d clock-tree pins on %d nets, worst %.1f ps at %s, limit %.1f ps, %d over" \
  $::env(CHECK_LABEL) [llength $pins] [dict size $seen] $worst $worst_pin $limit $over]
if {$over} {
  exit 1
}
