# Spare cell share and spare sets in every window of placed logic
#
# Seen to fail on a copy of the placed database with the spare AO22 gates of
# window 2 1 moved to window 0 1.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]

if {![file exists $database]} {
  puts "MISS no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "MISS $text"
}

# Spare kinds by master, one of each per window
set kinds {
  INV {^INVx} BUF {^BUFx} NAND2 {^NAND2x} NOR2 {^NOR2x} AND2 {^AND2x}
  OR2 {^OR2x} XOR2 {^XOR2x} AOI21 {^AOI21x} OAI21 {^OAI21x} AO22 {^AO22x}
  flop {^SDF[HL]x}
}

# Windows of 25 um from the core's lower left corner
# A cell counts in the window that holds the centre of its box. A window
# holds logic when any placed standard cell other than a spare is in it.
set window 25.0
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set unplaced 0
set logic [dict create]
set found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set master_name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }

  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu / $window))}]
  set row [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu / $window))}]
  set key [list $column $row]

  if {![string match spare_* [$inst getName]]} {
    dict incr logic $key
    continue
  }
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $master_name]} {
      dict incr found "$key $kind"
    }
  }
}

if {$unplaced} {
  miss "$unplaced standard cells are not placed"
}
if {$spare_count == 0 || $cell_area == 0.0} {
  miss "no spare cells or no standard cells in $database"
  puts "check_spares: fail"
  exit 1
}

# Share of standard-cell area, spares included
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare cells %d, %.1f um2 of %.1f um2 standard-cell area, share %.2f%% (limit 2.0 to 3.0%%)" \
  $spare_count $spare_area $cell_area $share]
if {$share < 2.0 || $share > 3.0} {
  miss [format "spare share %.2f%% is outside 2.0 to 3.0%%" $share]
}

# Sets in every window of logic
set complete 0
foreach key [lsort -dictionary [dict keys $logic]] {
  set counts {}
  set missing {}
  foreach {kind pattern} $kinds {
    set count [expr {[dict exists $found "$key $kind"] ? [dict get $found "$key $kind"] : 0}]
    lappend counts $count
    if {$count == 0} {
      lappend missing $kind
    }
  }
  puts [format "window %-6s %5d logic cells, spares of each kind %s" $key [dict get $logic $key] $counts]
  if {[llength $missing]} {
    miss "window $key lacks $missing"
  } else {
    incr complete
  }
}
puts "windows of logic [dict size $logic], with a full set $complete"

if {[llength $failures]} {
  puts "check_spares: [llength $failures] misses"
  exit 1
}
puts "check_spares: pass"
