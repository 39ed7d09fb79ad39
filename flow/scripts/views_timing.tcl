# Parasitics and timing model of the routed block at one corner
set corner $::env(VIEWS_CORNER)
set spef_file $::env(VIEWS_DIR)/cupola_ssu_$corner.spef
set lib_file $::env(VIEWS_DIR)/cupola_ssu_$corner.lib

# Only this corner's libraries are loaded. With both corners in one session
# the fast view took the slow corner's clock-to-output, which hides hold
# misses at the parent.
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Extraction
# rcx_patterns.rules holds a single process corner (DensityRate 1 0), so the
# ss and ff SPEF files carry the same RC and differ only by name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file

# Constraints
# The SPEF is read again after the SDC, because a load set after annotation
# is timed wrongly until it is.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Every driven net must carry parasitics, or the model would time it as a
# bare pin load.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
if {$unannotated > 0} {
  error "$unannotated drivers without parasitics in $spef_file"
}

# Timing model
# write_timing_model folds any source latency into the arcs. The block has
# none of its own, and the parent adds its tree in front of the clock pins.
# The SDC's derates are left out of the arcs, so the parent derates them.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name cupola_ssu_$corner -cell_name cupola_ssu $lib_file
