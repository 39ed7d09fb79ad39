# SLVT share of the placed standard cells
#
# Seen to fail on a copy of the placed database with every RVT cell swapped
# to its SLVT twin, and on the unplaced synthesis database.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set limit 28.0

if {![file exists $database]} {
  puts "MISS no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by threshold voltage
# Taps, fillers and decaps carry no logic and are left out.
set cells 0
set unplaced 0
set other 0
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr other
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

if {$cells == 0} {
  puts "MISS no placed standard cells in $database"
  exit 1
}
set status 0
set total_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
foreach vt {L R SL} {
  puts [format "%-3s %7d cells %6.2f %%   %8.1f um2 %6.2f %% of area" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] \
    [expr {$total_area > 0 ? 100.0 * [dict get $areas $vt] / $total_area : 0.0}]]
}
if {$other} {
  puts "MISS $other cells of no known threshold voltage"
  set status 1
}
if {$unplaced} {
  puts "MISS $unplaced standard cells are not placed"
  set status 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "SLVT share %.2f%% of %d placed standard cells (limit %.1f%%)" $share $cells $limit]
if {$share > $limit} {
  puts "MISS SLVT share is over the limit"
  set status 1
}

if {$status} {
  puts "check_slvt: fail"
  exit 1
}
puts "check_slvt: pass"
