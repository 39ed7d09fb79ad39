# Parasitics of the routed block at one corner
set corner $::env(VIEWS_CORNER)
set spef_file $::env(VIEWS_DIR)/cupola_ssu_$corner.spef
file delete $spef_file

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

# A database without signal wires, such as one only globally routed, gives
# no extraction, and write_spef then writes no file.
if {![file exists $spef_file]} {
  error "nothing extracted from $::env(VIEWS_DB), which needs detailed routing"
}

# Annotation
read_spef $spef_file

# Every driven net must carry parasitics, or the model would time it as a
# bare pin load. A driver without a load has nothing to annotate and is left
# out (spare cells, the clock tree's dummy loads, unused input ports).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
set block [ord::get_db_block]
set section ""
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} continue
  if {$name eq "" || $section ne "unannotated"} continue
  incr listed
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "unannotated driver $name is no pin or port of the block"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  error "the annotation report counts $unannotated unannotated drivers and lists $listed"
}
if {![regexp -line {^Found \d+ partially unannotated drivers\.} $annotation partial]} {
  error "no count of partially unannotated drivers in the annotation report"
}
puts "$unannotated unannotated drivers, [expr {$unannotated - [llength $loaded]}] of them without a load"
puts $partial
if {[llength $loaded] > 0} {
  error "[llength $loaded] drivers without parasitics in $spef_file, such as [lrange $loaded 0 4]"
}

