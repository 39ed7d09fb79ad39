# Netlists of the routed block
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Logic only, for simulation and timing
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    dict set physical_only [$master getName] 1
  }
}
puts "left out of cupola_ssu.v: [dict keys $physical_only]"
write_verilog -remove_cells [dict keys $physical_only] $::env(VIEWS_DIR)/cupola_ssu.v

# Every cell with its supplies, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/cupola_ssu_pg.v
