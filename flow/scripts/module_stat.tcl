# Cells and area by module, from a hierarchical mapping of the synthesis input
yosys -import

read_rtlil $::env(FLOW_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top cupola_ssu

# Same mapping as the flat synthesis, but each module keeps its boundary, so
# the sum runs a little above the flat netlist.
synth -top cupola_ssu -noabc
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
dfflibmap {*}$liberty {*}$dont_use
opt
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -D 943
opt_clean -purge

tee -o $::env(FLOW_DIR)/reports/synth_modules.txt stat -top cupola_ssu {*}$liberty
