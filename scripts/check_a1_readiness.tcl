# Anchors and spare flop clocks that the A1 metal respin relies on
#
# Seen to fail on a copy of the synthesized database with the T2 advance
# anchor renamed, and on a copy of the placed database with one spare flop
# moved to a gated clock and a second sink added to an anchor's input net.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/1_synth.odb"}]
set check_spares [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : 0}]

if {![file exists $database]} {
  puts "MISS no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "MISS $text"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Anchors
# Each kept buffer is the only sink of its input net, so no logic reads the
# signal around it, and its output must reach at least one user.
set anchors {
  u_write_tracker u_t2_advance_keep
  u_write_tracker u_held_event_keep
  u_apb_regs u_status_read_select_keep
}
foreach {parent anchor} $anchors {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {$name eq "$parent.$anchor.u_buffer"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "$parent.$anchor: [llength $found] instances found, expected 1"
    continue
  }
  set inst [lindex $found 0]
  set master [[$inst getMaster] getName]
  if {![string match BUFx2_ASAP7_75t_* $master]} {
    miss "[$inst getName] is $master, not BUFx2"
  }

  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    miss "[$inst getName] has an open pin"
    continue
  }

  set bypass {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend bypass [pin_name $iterm]
    }
  }
  foreach bterm [$input_net getBTerms] {
    lappend bypass "port [$bterm getName]"
  }
  if {[llength $bypass]} {
    miss "input net [$input_net getName] of $anchor also drives [lrange $bypass 0 4]"
  }

  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$output_net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  puts [format "%-26s %-18s in %-38s out %-30s %3d loads" $anchor $master \
    [$input_net getName] [$output_net getName] [llength $loads]]
  foreach load [lrange $loads 0 7] {
    puts "    $load"
  }
  if {[llength $loads] > 8} {
    puts "    and [expr {[llength $loads] - 8}] more"
  }
  if {![llength $loads]} {
    miss "output net [$output_net getName] of $anchor has no load"
  }
}

# Spare flop clocks
# A spare flop must hang on an ungated leaf, so its CLK is followed back
# through clock buffers and inverters to a clock port. Flops named for the
# APB domain must reach pclk, every other one clk.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [$net getName]"
    }
    set driver [[lindex $drivers 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return "[[$driver getMaster] getName] [$driver getName]"
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return "open input on [$driver getName]"
    }
  }
  return "no clock port within 64 stages"
}

if {$check_spares} {
  set spare_flops 0
  set roots [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match spare_* $name] || ![$master isSequential]} continue
    incr spare_flops
    set expected [expr {[string match *apb_flop* $name] ? "port pclk" : "port clk"}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      miss "$name has no clock"
      continue
    }
    set source [clock_source [$clock_pin getNet]]
    dict incr roots $source
    if {$source ne $expected} {
      miss "$name is clocked from $source, expected $expected"
    }
  }
  dict for {source count} $roots {
    puts [format "spare flops on %-26s %4d" $source $count]
  }
  if {$spare_flops == 0} {
    miss "no spare flops in $database"
  }
} else {
  puts "spare flop clocks not checked on this database"
}

if {[llength $failures]} {
  puts "check_a1_readiness: [llength $failures] misses"
  exit 1
}
puts "check_a1_readiness: pass"
