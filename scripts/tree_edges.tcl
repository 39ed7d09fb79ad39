# Clock tree edges of a database, for the tree picture
# After the die, core and macro boxes, each line is: clock depth kind x1 y1
# x2 y2, in um, one per driver and load pin, with depth counted in tree
# cells from the clock pin and kind tree for a load that is a tree cell or
# gate, register otherwise.
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TREE_EDGES) w]

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_line {kind box} {
  global dbu
  return [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
  }
}

set edges 0
foreach clock {clk pclk} {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set pending [list [list [$bterm getNet] 0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth x1 y1
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [middle $inst] x2 y2
      set output {}
      if {![$master isBlock] && ![$master isSequential] || [string match ICG* [$master getName]]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
      }
      set kind [expr {$output eq "" ? "register" : "tree"}]
      puts $out [format "%s %d %s %.2f %.2f %.2f %.2f" $clock [expr {$depth + 1}] $kind \
        [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
      incr edges
      if {$output ne ""} {
        lappend pending [list $output [expr {$depth + 1}] $x2 $y2]
      }
    }
  }
}
close $out
puts "$edges clock tree edges"
