# Clock leaves, shared by the scan stitch and the tree stage

# The scan stitch forms the leaves and their clusters and marks every
# register with its leaf and cluster numbers in the properties clock_leaf
# and clock_cluster. The tree stage gives each leaf a driver of its own and
# each cluster one driver over its leaf drivers, so a chain that steps
# between registers of one cluster sees only the difference between two
# leaf drivers.

# Items are {object x y weight}. The set is halved across its longer side
# until every group weighs at most max_weight and spans at most max_side um
# on either side and max_sum um of width and height together.
proc bounded_groups {items max_weight max_side max_sum} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set weight 0
  foreach item $items {
    incr weight [lindex $item 3]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {[llength $items] < 2 || ($weight <= $max_weight && max($width, $height) <= $max_side && $width + $height <= $max_sum)} {
    return [list $items]
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half {}
  set rest $items
  set taken 0
  while {[llength $rest] > 1 && 2 * ($taken + [lindex $rest 0 3]) <= $weight} {
    incr taken [lindex $rest 0 3]
    lappend half [lindex $rest 0]
    set rest [lrange $rest 1 end]
  }
  if {![llength $half]} {
    set half [lrange $rest 0 0]
    set rest [lrange $rest 1 end]
  }
  return [concat [bounded_groups $half $max_weight $max_side $max_sum] \
    [bounded_groups $rest $max_weight $max_side $max_sum]]
}

# Wire of a clock net on the placement estimate in um: the half perimeter
# of its pins, grown by the square root of an eighth of their count
proc estimated_wire {xs ys} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  return [expr {$perimeter * max(1.0, sqrt([llength $xs] / 8.0))}]
}

# Clock gate of a gated leaf, sized for its load on the placement estimate
# (0.49 fF a register and 0.17 fF/um of wire): ICGx3 up to 6 fF, ICGx5 up
# to 10 fF and ICGx8DC above. At SS they take 31, 37 and 25 to 38 ps there,
# against 23 to 31 ps for a leaf buffer.
proc leaf_gate_master {xs ys} {
  set load [expr {0.49 * [llength $xs] + 0.17 * [estimated_wire $xs $ys]}]
  if {$load <= 6.0} {
    return ICGx3_ASAP7_75t_L
  } elseif {$load <= 10.0} {
    return ICGx5_ASAP7_75t_L
  }
  return ICGx8DC_ASAP7_75t_L
}

proc clock_pin_location {inst} {
  set iterm [$inst findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# Nets that clock registers directly: the clock ports and the clock gates'
# outputs
proc register_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [[$iterm getInst] getMaster]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc clock_leaf {inst} {
  set property [odb::dbIntProperty_find $inst clock_leaf]
  if {$property eq "NULL"} {
    error "[$inst getName] has no clock leaf"
  }
  return [$property getValue]
}

proc clock_cluster {inst} {
  set property [odb::dbIntProperty_find $inst clock_cluster]
  if {$property eq "NULL"} {
    error "[$inst getName] has no clock cluster"
  }
  return [$property getValue]
}

# Macro row channels
# The register files stand in one row on the south edge, and the grid's M5
# and M6 straps over them leave a clock net no way across the row: on the
# first tree of release 1.1, a net from one channel to the next was routed
# 110 um round the north end of the row. A point below the row's top is
# keyed by the gap between register files that it stands in, and every other
# point by "band", so that no leaf or tree net joins two channels.
proc clock_region {x y} {
  global clock_row
  if {![info exists clock_row]} {
    set top 0
    set right_edges {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set top [expr {max($top, [$box yMax])}]
        lappend right_edges [$box xMax]
      }
    }
    set clock_row [list $top [lsort -integer $right_edges]]
  }
  lassign $clock_row top right_edges
  if {$y >= $top} {
    return band
  }
  set gap 0
  foreach edge $right_edges {
    if {$x >= $edge} {
      incr gap
    }
  }
  return channel$gap
}

# Items as for bounded_groups, grouped within their regions
proc regional_groups {items max_weight max_side max_sum} {
  set regions [dict create]
  foreach item $items {
    dict lappend regions [clock_region [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  foreach region [lsort [dict keys $regions]] {
    lappend groups {*}[bounded_groups [dict get $regions $region] $max_weight $max_side $max_sum]
  }
  return $groups
}
