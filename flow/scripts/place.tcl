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
