# Shared steps of the flow's own stages

proc read_stage {stage} {
  set_thread_count $::env(NUM_CORES)
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$stage.odb
  set_dont_use $::env(DONT_USE_CELLS)

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power analysis.
  # These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc write_stage {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
}

# Global connection skips instances marked dont_touch (ODB-0383), which
# leaves the anchors and spares off the supplies, so the mark is lifted
# around it. New connection rules can be given as a script.
proc connect_supplies {{rules {}}} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  uplevel 1 $rules
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
}

# Scan twin of a flop master: {twin needs_inverter}, or an empty list.
# Every ASAP7 scan flop has only QN, so a flop with Q takes an inverter
# on its output.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    return [list SDF${edge}${size}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Q(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    return [list SDF${edge}${size}_$suffix 1]
  }
  if {[regexp {^SDF[HL]x\d_ASAP7_75t_\w+$} $master_name]} {
    return [list $master_name 0]
  }
  return {}
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master isCore] && [$master isSequential] && ![is_clock_gate $master]}]
}

# Extracted parasitics for the timer
# extract_parasitics annotates none of the timer's corners in this OpenROAD,
# so timing after it alone runs on pin loads without wires. The SPEF is
# written and read back into each corner, as sign-off reads it, and the
# annotation is counted so that a missing one stops the script.
proc read_extracted_parasitics {spef {corners {}}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction gave no parasitics for $spef"
  }
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  set drivers [llength [get_nets *]]
  puts "parasitics: $unannotated of $drivers nets without wires"
  if {$unannotated > 0.1 * $drivers} {
    error "$unannotated of $drivers nets have no extracted parasitics"
  }
}
