# Scan flops in place of every flop
source [file join [file dirname [info script]] load.tcl]
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# A swapped flop keeps its name, D, CLK and QN nets. SE joins scan_en now and
# SI stays open until the chains are stitched. SDFH's QN equals DFFHQN's QN
# when SE is low, so the logic is unchanged. A flop with Q drives its old Q
# net through an inverter.
set swapped 0
set inverters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  lassign [scan_twin [$master getName]] twin_name inverter
  if {$twin_name eq ""} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }
  if {$twin_name eq [$master getName]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach pin {D CLK VDD VSS} {
    if {[dict exists $connections $pin]} {
      [$twin findITerm $pin] connect [dict get $connections $pin]
    }
  }
  [$twin findITerm SE] connect $scan_enable
  if {$inverter} {
    set inverted [odb::dbNet_create $block ${name}_qn]
    [$twin findITerm QN] connect $inverted
    regexp {_(ASAP7_75t_\w+)$} $twin_name -> suffix
    set output [odb::dbInst_create $block [$db findMaster INVx1_$suffix] ${name}_q]
    [$output findITerm A] connect $inverted
    if {[dict exists $connections Q]} {
      [$output findITerm Y] connect [dict get $connections Q]
    }
    incr inverters
  } elseif {[dict exists $connections QN]} {
    [$twin findITerm QN] connect [dict get $connections QN]
  }
  $twin setDoNotTouch $dont_touch
  incr swapped
}
connect_supplies
puts "swapped $swapped flops to scan flops, $inverters with an output inverter"

# Every register is now a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $master] && ![string match SDF* [$master getName]]} {
    error "[$inst getName] is still [$master getName]"
  }
}

write_stage scan_swap
