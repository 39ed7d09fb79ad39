# Hand-off views of one corner timed in a small parent design
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set kit_corner [string toupper $corner]
set_thread_count $::env(VIEWS_THREADS)

# Views and parent cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views_dir/cupola_ssu.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
# The view is the block's max library and its early copy the min one.
read_liberty -max $views_dir/cupola_ssu_func_$corner.lib
read_liberty -min $views_dir/cupola_ssu_func_${corner}_early.lib
read_verilog $::env(PARENT_VERILOG)
link_design cupola_ssu_parent

set failures {}

# Abstract against timing models
set master [[ord::get_db] findMaster cupola_ssu]
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]

# Arcs of every model pin
# These pins carry no arc by design (constants, unread bits, supplies). A pin
# missing from this list must have the arcs of its direction.
set expected_roles {
  VDD {} VSS {} scan_en {} scan_in* {} {st_addr\[[0-5]\]} {}
  {apb_pwdata\[[3-9]\]} {} {apb_pwdata\[[1-3][0-9]\]} {}
  {td_base\[[0-5]\]} {} {td_pitch\[[0-5]\]} {}
  rst_n setup presetn setup
  clk {{max clock tree path} {min clock tree path}}
  pclk {{max clock tree path} {min clock tree path}}
}
foreach library [list cupola_ssu_func_$corner cupola_ssu_func_${corner}_early] {
  set lib_pins {}
  foreach port [get_lib_pins $library/cupola_ssu/*] {
    if {![$port is_bus] && ![$port is_bundle]} {
      lappend lib_pins [get_name $port]
    }
  }
  set lib_pins [lsort $lib_pins]
  if {$lef_pins ne $lib_pins} {
    set lef_only [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
    set lib_only [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
    lappend failures "pins differ between LEF and $library: LEF only [lrange $lef_only 0 9], Liberty only [lrange $lib_only 0 9]"
  }
  puts "[llength $lef_pins] LEF pins, [llength $lib_pins] pins in $library"

  set roles {}
  foreach arc_set [[get_lib_cells $library/cupola_ssu] timing_arc_sets] {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
  set missing 0
  foreach name $lib_pins {
    set found [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
    set matched 0
    foreach {pattern pin_roles} $expected_roles {
      if {[string match $pattern $name]} {
        set wanted [lsort $pin_roles]
        set matched 1
        break
      }
    }
    if {!$matched} {
      set direction [get_property [get_lib_pins $library/cupola_ssu/$name] direction]
      set wanted [expr {$direction eq "output" ? {{Reg Clk to Q}} : {hold setup}}]
    }
    if {$found ne $wanted} {
      incr missing
      if {$missing <= 10} {
        lappend failures "$library: $name has arcs {$found}, expected {$wanted}"
      }
    }
  }
  if {$missing > 10} {
    lappend failures "$library: [expr {$missing - 10}] more pins with other arcs than expected"
  }
  puts "arcs checked on [llength $lib_pins] pins of $library, $missing not as expected"
}

# Floorplan
# The block sits with about 20 um of room on the west and east and 12 um on
# the north, on the site grid.
initialize_floorplan -die_area {0 0 232.2 124.2} -core_area {1.08 1.08 231.12 123.12} \
  -site asap7sc7p5t
set block [ord::get_db_block]
set ssu [$block findInst u_ssu]
$ssu setOrigin [ord::microns_to_dbu 21.6] [ord::microns_to_dbu 16.2]
$ssu setPlacementStatus FIRM
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Parent registers next to their block pin
set outline [$ssu getBBox]
set step [ord::microns_to_dbu 4]
set port_of {}
foreach inst [$block getInsts] {
  if {$inst eq $ssu} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $ssu} {
        set pin $other
      }
    }
  }
  if {$pin eq ""} {
    lappend failures "[$inst getName] reaches no pin of u_ssu"
    continue
  }
  dict set port_of [$inst getName] [[$pin getMTerm] getName]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$outline xMin]} {
    set x [expr {[$outline xMin] - $step}]
  } elseif {$x >= [$outline xMax]} {
    set x [expr {[$outline xMax] + $step}]
  } elseif {$y >= [$outline yMax]} {
    set y [expr {[$outline yMax] + $step}]
  } else {
    set y [expr {[$outline yMin] - $step}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

source $platform/setRC.tcl
estimate_parasitics -placement

# Clocks
# Periods and uncertainties are the block's own, from its SDC view.
set sdc_file [open $views_dir/cupola_ssu_func.sdc r]
set block_sdc [read $sdc_file]
close $sdc_file
foreach clock {clk pclk} {
  if {![regexp "create_clock -name $clock -period (\\S+)" $block_sdc -> period]} {
    error "no period for $clock in $views_dir/cupola_ssu_func.sdc"
  }
  create_clock -name $clock -period $period [get_ports $clock]
  create_clock -name ssu_$clock -period $period [get_ports ssu_$clock]
}
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\\S+)" $block_sdc -> uncertainty]} {
    error "no $side uncertainty in $views_dir/cupola_ssu_func.sdc"
  }
  set_clock_uncertainty -$side $uncertainty [all_clocks]
}
set_clock_groups -asynchronous -group {clk ssu_clk} -group {pclk ssu_pclk}

# Clock plan
# Every arc of the view holds the block's insertion delay, which only a
# propagated clock leaves in place. With ideal clocks OpenSTA takes the
# view's clock tree delay off again (the minimum for setup, the maximum for
# hold and clock to output). The parent registers are clocked later than the
# block's pins by the midpoint of the view's insertion delay, as a source
# latency of their own clock.
proc insertion_delay {lib_file clock} {
  set input [open $lib_file r]
  set text [read $input]
  close $input
  set pin_pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{(.*?)\n    \}}]
  if {![regexp $pin_pattern $text -> body]} {
    error "no pin $clock in $lib_file"
  }
  set bounds {}
  foreach side {min max} {
    set arc_pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}]
    if {![regexp $arc_pattern $body -> rise fall]} {
      error "no $side clock tree path on $clock in $lib_file"
    }
    lappend bounds [expr {$side eq "min" ? min($rise, $fall) : max($rise, $fall)}]
  }
  return $bounds
}

set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  lassign [insertion_delay $views_dir/cupola_ssu_func_$corner.lib $clock] early late
  set latency [expr {($early + $late) / 2}]
  set_clock_latency -source $latency [get_clocks $clock]
  puts [format "%s insertion %.1f to %.1f ps, parent registers at %.1f ps" $clock $early $late $latency]
}

# Parent inputs and outputs
set_input_delay 0 -clock clk [get_ports core_in*]
set_input_delay 0 -clock pclk [get_ports apb_in*]
set_input_delay 0 -clock ssu_pclk [get_ports presetn]
set_output_delay 0 -clock clk [get_ports core_out*]
set_output_delay 0 -clock pclk [get_ports apb_out*]

# Paths through the block pins
# The resets have a setup arc only, so their min side has no path.
dict set port_of presetn presetn
puts [format "%-20s %-14s %10s %10s" register pin setup hold]
foreach register [lsort [dict keys $port_of]] {
  set port [dict get $port_of $register]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths -through [get_pins u_ssu/$port] -path_delay $side -group_path_count 1]
    set reset [expr {$port in {rst_n presetn}}]
    if {$side eq "min" && $reset} {
      if {[llength $ends] > 0 && ![[lindex $ends 0] is_unconstrained]} {
        lappend failures "$port has a hold check, which the model should not carry"
      }
      lappend slacks -
      continue
    }
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      lappend failures "no constrained $side path through u_ssu/$port"
      lappend slacks none
      continue
    }
    lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
  }
  puts [format "%-20s %-14s %10s %10s" $register $port {*}$slacks]
}

# Sample paths
report_checks -through [get_pins u_ssu/tw_valid] -path_delay max -format full_clock_expanded
report_checks -through [get_pins u_ssu/tw_valid] -path_delay min -format full_clock_expanded
report_checks -through [get_pins u_ssu/st_valid] -path_delay max -format full_clock_expanded
report_checks -through [get_pins u_ssu/st_valid] -path_delay min -format full_clock_expanded

if {[llength $failures] > 0} {
  puts "PARENT $corner FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "PARENT $corner PASS"
