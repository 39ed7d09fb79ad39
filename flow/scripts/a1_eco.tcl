# A1 metal-only change on A0's final database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}

# A0's final database for the change, A1's for a timing session (below)
set timing_mode [expr {[info exists ::env(A1_TIMING_MODE)] ? $::env(A1_TIMING_MODE) : ""}]
read_db [expr {$timing_mode eq "" ? $::env(A0_DB) : "$::env(FLOW_DIR)/a1.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports $::env(FLOW_DIR)/objects $::env(FLOW_DIR)/logs

# Cells before the change
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states]

# Instances by name without escapes, registers by their name before the
# mapping suffix ($_DFF_P_ and the like)
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set instances $name $inst
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    error "no instance $name"
  }
  return [dict get $::instances $name]
}

proc register_output {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [[[dict get $::registers $name] findITerm QN] getNet]
}

# True output of a register through the inverter that the scan swap put
# behind its QN
proc register_true_output {name} {
  foreach iterm [[register_output $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "register $name has no inverter on its QN"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Net ahead of any buffers that timing repair put on it
proc unbuffered {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return $net
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Registers in the fan-in of a net, a few gates deep
proc cone_registers {net depth} {
  set found {}
  set iterm [driver $net]
  if {$iterm eq ""} {
    return {}
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [lindex [split [string map {\\ ""} [$inst getName]] \$] 0]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach input [input_nets $inst] {
    lappend found {*}[cone_registers $input [expr {$depth - 1}]]
  }
  return $found
}

# Port nets behind the input buffer, and ahead of the output buffers
proc port_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "input $name has no port buffer"
}

proc port_source {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# Nets that the router takes up and routes again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Pin moves
# Spares and anchors are dont_touch, and so are the spares' tie nets, which
# refuse a connection change (ODB-0370, ODB-0373), so the mark is lifted
# for the move.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  touch $net
  $inst setDoNotTouch $kept
}

# Spares
# A spare is unused while every data input sits on a tie net and its
# output drives nothing. Flops are told apart by the clock port that their
# clock pin reaches through the tree.
proc is_tie_net {net} {
  set iterm [driver $net]
  return [expr {$iterm ne "" && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"}]
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return {}
    }
    set inst [$iterm getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_nets $inst]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [lindex $inputs 0]
  }
  return {}
}

set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_TIELOW"} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && ![$master isSequential] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {!$free} continue
  set kind [$master getName]
  if {[$master isSequential]} {
    set kind "flop [clock_port [[$inst findITerm CLK] getNet]]"
  }
  lappend spares [list $inst $kind]
}
puts "A1: [llength $spares] unused spare cells"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest unused spare of a kind (a master name pattern, or "flop PORT")
set used {}
proc take_spare {kind point} {
  lassign $point x y
  set best {}
  foreach entry $::spares {
    lassign $entry inst spare_kind
    if {$inst in $::used || ![string match $kind $spare_kind]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no unused spare of kind $kind"
  }
  set inst [lindex $best 1]
  lappend ::used $inst
  return $inst
}

# A spare gate on its inputs, nearest to the given cells or else to its
# inputs' drivers. Its output gets a new net of the given name.
set record {}
proc spare_gate {kind output inputs {near {}}} {
  set block [ord::get_db_block]
  set points $near
  if {![llength $points]} {
    foreach {pin net} $inputs {
      set iterm [driver $net]
      if {$iterm ne ""} {
        lappend points [$iterm getInst]
      }
    }
  }
  set gate [take_spare $kind [mean_point $points]]
  foreach {pin net} $inputs {
    move_pin [$gate findITerm $pin] $net
  }
  set net [odb::dbNet_create $block $output]
  move_pin [$gate findITerm Y] $net
  lappend ::record [list [$gate getName] [[$gate getMaster] getName] $output]
  return $net
}

# Checks and timing of the written database
# The make target runs this script again for each mode with A1_TIMING_MODE
# set, because the port budgets of the sign-off SDC helpers refuse a second
# mode's SDC in one session. The func session extracts, stops on an open
# net and writes the chain report. The shift session reads its SPEF.
# The constraints come after the parasitics, because the port budgets'
# reference register is picked while they are read, and the parasitics are
# read once more after them, as sign-off does.
if {$timing_mode ne ""} {
  set spef $::env(FLOW_DIR)/objects/a1.spef
  if {$timing_mode eq "func"} {
    read_extracted_parasitics $spef {ss ff}
  } else {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
  read_sdc [expr {$timing_mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }

  # Opens
  # A routed net whose driver is unannotated, or only partly annotated, has
  # a load that no wire reaches. Unannotated drivers of nets without wires
  # (spare outputs, unread ports) are expected, so only the changed nets'
  # drivers are looked up, and no driver may be partly annotated.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      lappend counts $count
    } elseif {[string match " *" $line]} {
      lappend unannotated [string map {\\ ""} [string trim $line]]
    }
  }
  if {[llength $counts] != 2} {
    error "parasitic annotation report not understood"
  }
  if {[lindex $counts 0] > 0.1 * [llength [get_nets *]]} {
    error "[lindex $counts 0] drivers have no extracted parasitics"
  }
  set opens [lindex $counts 1]
  set changed [split [string trim [exec cat $::env(FLOW_DIR)/objects/a1_nets.txt]] \n]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the database"
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {$pin in $unannotated} {
      puts "A1: $name has no wires from its driver $pin"
      incr opens
    }
  }
  if {$opens} {
    error "$opens nets open after routing"
  }
  puts "A1: [llength $changed] changed nets routed, no driver partly annotated"

  report_corners $reports/a1_${timing_mode}_timing.txt
  report_checks -path_delay max -through [get_pins u_write_tracker.u_t2_advance_keep.u_buffer/A] \
    -fields {slew capacitance fanout} -scenes ss > $reports/a1_${timing_mode}_t2_advance.txt
  report_checks -path_delay max -through [get_nets a1_read_data_4] -fields {slew capacitance} \
    -scenes ss > $reports/a1_${timing_mode}_status_read.txt
  report_checks -path_delay max -through [get_nets a1_held_flag_next] -fields {slew capacitance} \
    -scenes ss > $reports/a1_${timing_mode}_held_flag.txt
  report_checks -path_delay max -through [get_nets u_apb_regs.held_flag] -fields {slew capacitance} \
    -scenes ss > $reports/a1_${timing_mode}_crossing.txt
  report_checks -path_delay min -through [get_nets u_apb_regs.u_held_flag_sync.stage1] \
    -scenes ff > $reports/a1_${timing_mode}_sync_hold.txt
  report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/a1_${timing_mode}_setup_worst20.txt
  report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $reports/a1_${timing_mode}_hold_worst20.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/a1_${timing_mode}_electrical.txt
  if {$timing_mode eq "shift"} {
    exit
  }

  # Chains
  # Each chain is followed from its scan_in buffer through every flop's QN
  # to the SI of the next one, across hold buffers, to scan_out.
  proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isSequential] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {[lsearch -glob [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*] >= 0} {
          lappend found port
        } else {
          lappend found {*}[chain_next $output]
        }
      }
    }
    return $found
  }

  set chain_report [open $reports/scan_chains.txt w]
  set order_file [open $reports/scan_chain_order.txt w]
  puts $chain_report [format "%-6s %-5s %6s %-9s %s" chain clock length inverted "first flop / last flop"]
  for {set index 0} {$index < 17} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "chain $index forks or ends after [llength $chain] flops ([llength $next] successors)"
      }
      if {$next eq "port"} break
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    foreach inst $chain {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
        error "chain $index mixes clocks at [$inst getName]"
      }
    }
    foreach inst $chain {
      puts $order_file "$index [lsearch $chain $inst] [$inst getName]"
    }
    set length [llength $chain]
    puts $chain_report [format "%-6d %-5s %6d %-9s %s" $index $clock $length \
      [expr {$length % 2 ? "yes" : "no"}] "[[lindex $chain 0] getName] / [[lindex $chain end] getName]"]
  }
  close $chain_report
  close $order_file
  puts [exec cat $reports/scan_chains.txt]
  exit
}

# Incremental global route
# Open while the connections change, so that the router sees every
# changed net. The layer adjustments are those of the ECO rounds.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental -allow_congestion -congestion_iterations 3

# T2 stall
# A0's anchor input is OR3(~t1_valid, merge hit, free count nonzero). The
# merge hit is the one input whose drivers reach neither t1_valid nor the
# free count. The new input ANDs a term that is low when a row other than
# its tile's last must allocate with fewer than two free slots.
set advance_anchor [instance u_write_tracker.u_t2_advance_keep.u_buffer]
set advance_old [[$advance_anchor findITerm A] getNet]
set advance_driver [[driver $advance_old] getInst]
if {![string match OR3* [[$advance_driver getMaster] getName]]} {
  error "T2 advance anchor is driven by [[$advance_driver getMaster] getName], expected OR3"
}
# On E24 the tree stage's setup repair put two buffers between t1_valid's
# QN and the OR3, so each input is compared ahead of its buffers.
set t1_valid_low [register_output u_write_tracker.t1_valid]
set advance_sources [lmap net [input_nets $advance_driver] {unbuffered $net}]
set merge_hit {}
foreach net [input_nets $advance_driver] {
  if {[unbuffered $net] eq $t1_valid_low} continue
  set sources [cone_registers $net 3]
  if {[lsearch -glob $sources u_write_tracker.free_count*] >= 0} continue
  if {$merge_hit ne ""} {
    error "two inputs of [$advance_driver getName] could be the merge hit"
  }
  set merge_hit $net
}
if {$merge_hit eq "" || [lsearch $advance_sources $t1_valid_low] < 0} {
  error "T2 advance anchor inputs not recognised"
}

# free_count[4:1] == 0, the AND4 over those bits' QN
# The gates stand beside the registers whose QN they load, so that the
# long wires run on the new nets, driven by x2 cells. Placed by the mean of
# their inputs, the added wire on t1_valid's QN cost the slot line gate
# enables 20 ps (-15.5 ps). With the NAND2 beside t1_last, 55 um west, the
# free count went there and back and the row gate enables behind the T2
# advance missed by 26.8 ps. t1_last now reaches the others through a spare
# buffer.
set count_low {}
foreach bit {1 2 3 4} {
  lappend count_low [register_output "u_write_tracker.free_count\[$bit\]"]
}
set count_upper_zero {}
foreach iterm [[lindex $count_low 0] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AND4* [[$inst getMaster] getName]]} continue
  if {[lsort [input_nets $inst]] eq [lsort $count_low]} {
    set count_upper_zero [[$inst findITerm Y] getNet]
  }
}
if {$count_upper_zero eq ""} {
  error "no AND4 over free_count\[4:1\]"
}

set free_below_two [spare_gate AND2x* u_write_tracker.free_below_two \
  [list A $count_upper_zero B [register_output "u_write_tracker.free_count\[5\]"]]]
set last_row_low [spare_gate BUFx* a1_t2_last_row_n [list A [register_output u_write_tracker.t1_last]]]
set slot_kept [spare_gate NAND2x* a1_t2_slot_kept [list A $free_below_two B $last_row_low] \
  [list [dict get $registers u_write_tracker.t1_valid]]]
set slot_rule [spare_gate OR2x* a1_t2_slot_rule [list A $t1_valid_low B $slot_kept] \
  [list [dict get $registers u_write_tracker.t1_valid]]]
set stall [spare_gate OAI21x* a1_t2_stall \
  [list A1 $merge_hit A2 $slot_rule B $advance_old] [list $advance_driver]]
set advance_new [spare_gate INVx* a1_t2_advance_in [list A $stall] [list $advance_anchor]]
move_pin [$advance_anchor findITerm A] $advance_new

# Held flag
# held_flag <= ~core_reset & (held_event | held_flag & ~clear_action), in
# a clk spare flop near its sources, kept in the polarity of the RTL.
set held_anchor [instance u_write_tracker.u_held_event_keep.u_buffer]
set held_event [[$held_anchor findITerm Y] getNet]
set clear_synced [register_true_output u_apb_regs.u_clear_request_sync.data_out]
set clear_acknowledge_low [register_output u_apb_regs.clear_acknowledge]
# The reset comes through a spare buffer beside its synchronizer. On E19 the
# AO22's two pins and their wire put 13 fF more on the synchronizer's QN,
# which slowed the root of the reset tree by 64 ps, and the reset paths into
# the clock gate enables missed setup at SS by up to 59.9 ps (TNS -1,699 ps).
set core_reset_low [spare_gate BUFx* a1_core_reset_n [list A [register_output u_core_reset_sync.reset]]]
set flag [take_spare "flop clk" [mean_point [list $held_anchor [[driver $clear_synced] getInst] \
  [[driver $clear_acknowledge_low] getInst] [[driver $core_reset_low] getInst]]]]
set flag_low [[$flag findITerm QN] getNet]
$flag_low rename u_apb_regs.held_flag_n
lappend record [list [$flag getName] [[$flag getMaster] getName] u_apb_regs.held_flag_n]

set flag_kept [spare_gate AOI21x* a1_held_flag_kept \
  [list A1 $clear_synced A2 $clear_acknowledge_low B $flag_low] [list $flag]]
set flag_next [spare_gate AO22x* a1_held_flag_next \
  [list A1 $core_reset_low A2 $held_event B1 $core_reset_low B2 $flag_kept] [list $flag]]
move_pin [$flag findITerm D] $flag_next

# Synchronizer into pclk
# Two pclk spares beside the STATUS read select, with an inverter ahead of
# each stage as in A0's sync_bit cells.
set select_anchor [instance u_apb_regs.u_status_read_select_keep.u_buffer]
set stage1 [take_spare "flop pclk" [centre $select_anchor]]
set stage2 [take_spare "flop pclk" [centre $stage1]]
set stage1_low [[$stage1 findITerm QN] getNet]
set synced_low [[$stage2 findITerm QN] getNet]
$stage1_low rename u_apb_regs.u_held_flag_sync.stage1_n
$synced_low rename u_apb_regs.u_held_flag_sync.data_out_n
lappend record [list [$stage1 getName] [[$stage1 getMaster] getName] u_apb_regs.u_held_flag_sync.stage1_n]
lappend record [list [$stage2 getName] [[$stage2 getMaster] getName] u_apb_regs.u_held_flag_sync.data_out_n]

set flag_true [spare_gate INVx* u_apb_regs.held_flag [list A $flag_low] [list $flag]]
move_pin [$stage1 findITerm D] $flag_true

# Chain around the first stage
# A spare flop shifts its QN into the next flop of its chain. The first
# stage may feed its second stage alone, so it leaves its place in the
# chain (its successors move to the net on its SI) and goes in again just
# ahead of the second stage, as A0's sync_bit pairs are stitched. Every
# other flop keeps its place. Where the second stage already follows the
# first alone (E24, chain 16), the chain stays as it is. Moving the pins
# there left the first stage's SI net on its own pins, and the incremental
# route gave it no guides.
set successors {}
foreach iterm [$stage1_low getITerms] {
  if {[$iterm isInputSignal]} {
    lappend successors "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {$successors ne [list "[$stage2 getName]/SI"]} {
  set chain_in [[$stage1 findITerm SI] getNet]
  foreach iterm [$stage1_low getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $chain_in
    }
  }
  move_pin [$stage1 findITerm SI] [[$stage2 findITerm SI] getNet]
  move_pin [$stage2 findITerm SI] $stage1_low
}

set stage1_true [spare_gate INVx* u_apb_regs.u_held_flag_sync.stage1 [list A $stage1_low] [list $stage1]]
move_pin [$stage2 findITerm D] $stage1_true

# STATUS read, bit 4
# The read data register loads read_data when read_capture is high and
# apb_reset low. With STATUS selected every other term of bit 4 is zero,
# so the flag is ORed into the register's D under that same condition:
# apb_psel & ~(apb_penable & apb_pready) & ~apb_reset.
set status_select [[$select_anchor findITerm Y] getNet]
set read_register [dict get $registers "u_apb_regs.apb_prdata\[4\]"]
set read_old [[$read_register findITerm D] getNet]
set status_selected [spare_gate AND2x* a1_status_selected \
  [list A $status_select B [port_input apb_psel]] [list $select_anchor]]
set status_blocked [spare_gate NAND2x* a1_status_blocked \
  [list A $status_selected B [register_output u_apb_reset_sync.reset]] [list $select_anchor]]
set held_blocked [spare_gate OR2x* a1_status_held_blocked [list A $synced_low B $status_blocked] [list $stage2]]
set held_read [spare_gate AOI21x* a1_status_held_read \
  [list A1 [port_input apb_penable] A2 [port_source apb_pready] B $held_blocked] [list $read_register]]
set read_new [spare_gate OR2x* a1_read_data_4 [list A $read_old B $held_read] [list $read_register]]
move_pin [$read_register findITerm D] $read_new

# Placement unchanged
set after [cell_states]
if {$after ne $before} {
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts "A1: $name added"
    } elseif {[dict get $before $name] ne $state} {
      puts "A1: $name was [dict get $before $name], now $state"
    }
  }
  error "cells changed"
}

# Record of the cells used
set record_file [open $reports/a1_spares.txt w]
puts $record_file [format "%-28s %-22s %-10s %s" spare master "x, y (um)" output]
foreach entry $record {
  lassign $entry name master output
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  puts $record_file [format "%-28s %-22s %-10s %s" $name $master \
    [format "%.2f, %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $output]
}
close $record_file
puts [exec cat $reports/a1_spares.txt]

# Touched nets lose their wires before the incremental route ends, as in
# the first ECO round (E10, E15).
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "A1: [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $reports/a1_congestion.rpt

foreach net [dict values $touched] {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "[$net getName] is to be routed and has no guides"
  }
}

# Untouched nets keep their wires and lose their guides, so the detailed
# router routes the touched nets alone. The guides are kept for a net that
# stops the router (see below), as the ECO rounds keep them.
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend records [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $records
}
set guide_file [open $::env(FLOW_DIR)/objects/a1_guides.txt w]
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  set records [guide_records $net]
  if {[llength $records]} {
    dict set saved_guides [$net getName] $records
    foreach entry $records {
      puts $guide_file [list [$net getName] {*}$entry]
    }
    $net clearGuides
  }
}
close $guide_file

# Clock nets route without the tree's non-default rule, as in the ECO rounds.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Detailed route of the touched nets
# A net that stops the router with DRT-1231 on a pin without access loses
# its wires, takes its guides back and the route runs again, as in the ECO
# rounds.
set tech [ord::get_db_tech]
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  set log $::env(FLOW_DIR)/logs/a1_route_attempt$attempt.log
  set route [list detailed_route -output_drc $reports/a1_drc.rpt -droute_end_iter 7 -verbose 1]
  if {![catch {tee -file $log $route} message]} {
    set routed 1
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[llength [$net getGuides]] || ![dict exists $saved_guides [$net getName]]} {
      error "[$net getName] stops the route at $pin and has no guides to take back"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach entry [dict get $saved_guides [$net getName]] {
      lassign $entry layer via_layer x0 y0 x1 y1 congested
      set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    touch $net
    puts "A1 route: [$net getName] routed again for $pin"
  }
}
if {!$routed} {
  error "detailed route stopped on pins without access in every attempt"
}

# Router markers
set markers [regexp -all {violation type} [exec cat $reports/a1_drc.rpt]]
if {$markers > 0} {
  error "detailed route left $markers markers, see $reports/a1_drc.rpt"
}
check_placement -verbose
if {[cell_states] ne $before} {
  error "cells changed during routing"
}

# Open nets
# A signal net with two pins or more and no wire stops the stage, as in
# the ECO rounds.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires after the route: [lrange $open_nets 0 9]"
}

# Final views
# The func session extracts from a1.odb, so the router's patches, which
# extraction drops, stay in every view.
write_db $::env(FLOW_DIR)/a1.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Wire length of the changed nets, and their names for the checks
report_wire_length -net [lsort [dict keys $touched]] -detailed_route -verbose -file $reports/a1_wire_length.csv
set nets_file [open $::env(FLOW_DIR)/objects/a1_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
