# Timing-driven placement, electrical repair and legalization
source [file join [file dirname [info script]] load.tcl]
read_stage spares
read_constraints
# scan_en is left free here, so that its tree is buffered for the shift mode,
# where it switches. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Synthesis buffers go, so that the timing-driven placer starts from the
# logic. Anchors and spare gates are dont_touch and stay.
remove_buffers

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
connect_supplies

# Global placement
# Spares were fixed where the trial placement found logic. They stay put
# here and are legalized with everything else afterwards.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
# A target density of 0.5 spreads the write tracker's slot table, whose
# pins at 0.6 were too dense for the detailed router to finish.
global_placement -timing_driven -routability_driven -density 0.5
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

# Register file output gates
# A register file output with a single load gets that gate beside its pin,
# just outside the halo, so the macro drives a short wire and the gate the
# long one. Left to the placer, bank 5's 64 read-data gates spread up their
# channel on E24 (a median 10.9 um from their pins against 3.1 um on E22),
# and the macro group's power went 0.019 mW over 1.0's.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set macro_centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1} continue
    set gate [lindex $loads 0]
    if {[[$gate getMaster] isBlock] || [$gate isFixed] || [string match spare_* [$gate getName]]} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    if {$pin_x < $macro_centre} {
      set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    incr moved
  }
}
puts "place: $moved register file output gates beside their pins"

# Electrical repair
estimate_parasitics -placement
repair_design
connect_supplies

# Legalization
detailed_placement
check_placement -verbose

# Spares stay where they are from here on. On E18 the later legalization
# steps of the tree stage moved three spare BUFs out of their window.
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Every new cell on the supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_stage place
