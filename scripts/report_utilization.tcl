# Utilization of one database
# Standard cells (taps, fill and decap aside) over the rows, as the
# floorplan check counts them. Seen to fail on a missing final database.
set database $::env(CHECK_DB)
set label $::env(CHECK_LABEL)
if {![file exists $database]} {
  puts "MISS no $label database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  incr cells
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] / $dbu * [$box dy] / $dbu}]
}
if {$row_area == 0.0} {
  puts "MISS $label database has no rows"
  exit 1
}
puts [format "%s utilization %.1f%%: %d cells, %.1f um2 on %.1f um2 of rows (%s)" \
  $label [expr {100.0 * $cell_area / $row_area}] $cells $cell_area $row_area $database]
