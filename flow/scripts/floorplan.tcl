# Outline, macro row, rows, taps and pins
source [file join [file dirname [info script]] load.tcl]
read_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Area entering placement
# The starting utilization counts the netlist after the scan swap and with
# spares, which the flow adds after this stage.
set spare_share 0.025
set cell_area 0.0
set scan_increase 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![is_flop $master]} continue
  lassign [scan_twin [$master getName]] twin_name inverter
  if {$twin_name eq ""} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }
  set twin_area [master_area [$db findMaster $twin_name]]
  if {$inverter} {
    regexp {_(ASAP7_75t_\w+)$} $twin_name -> suffix
    set twin_area [expr {$twin_area + [master_area [$db findMaster INVx1_$suffix]]}]
  }
  set scan_increase [expr {$scan_increase + $twin_area - [master_area $master]}]
  incr flop_count
}
set placed_area [expr {($cell_area + $scan_increase) * (1.0 + $spare_share)}]

# Macros
set index_rams {}
set banks [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      lappend index_rams $inst
    }
    fakeregfile_128x64 {
      if {![regexp {u_bank\\?\[?(\d+)} [$inst getName] -> number]} {
        error "[$inst getName]: staging macro outside a u_bank instance"
      }
      dict set banks $number $inst
    }
  }
}
if {[llength $index_rams] != 1 || [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected one index macro and banks 0 to 7, found [llength $index_rams] and [dict keys $banks]"
}
set index_ram [lindex $index_rams 0]

# Macro row, west to east, offsets from the core's west edge
# Each facing pair shares a pin channel for its read capture registers and
# hold buffers. The index queue gets a channel of the same width to the west.
set channel 12.0
set back_gap 2.0
set halo 1.0
set row {}
set x $channel
lappend row [list $index_ram R0 $x]
set x [expr {$x + [[$index_ram getMaster] getWidth] / double($dbu) + $back_gap}]
for {set pair 0} {$pair < 4} {incr pair} {
  set even [dict get $banks [expr {2 * $pair}]]
  set odd [dict get $banks [expr {2 * $pair + 1}]]
  set bank_width [expr {[[$even getMaster] getWidth] / double($dbu)}]
  lappend row [list $even MY $x]
  set x [expr {$x + $bank_width + $channel}]
  lappend row [list $odd R0 $x]
  set x [expr {$x + $bank_width + $back_gap}]
}
set row_width [expr {$x - $back_gap}]

# Keep-out of the row: footprints and halos, merged where they touch
set edges {}
set boxes {}
foreach entry $row {
  lassign $entry inst orient x
  set master [$inst getMaster]
  set left [expr {max(0.0, $x - $halo)}]
  set right [expr {$x + [$master getWidth] / double($dbu) + $halo}]
  set top [expr {[$master getHeight] / double($dbu) + $halo}]
  lappend boxes [list $left $right $top]
  lappend edges $left $right
}
set edges [lsort -real -unique $edges]
set keepout_area 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set top 0.0
  foreach box $boxes {
    lassign $box box_left box_right box_top
    if {$box_left <= $left && $box_right >= $right} {
      set top [expr {max($top, $box_top)}]
    }
  }
  set keepout_area [expr {$keepout_area + ($right - $left) * $top}]
}

# Outline, fixed at RTL freeze
# The core holds 171 pairs of rows and 3,461 sites. The north margin is 36 nm
# wider than the south one, so that an M4 track runs along the north edge for
# the pins there.
set width 189.072
set height 94.536
set margin 1.08
set core_width 186.894
set core_height 92.340
if {$core_width < $row_width + $channel} {
  error "core width $core_width um leaves no east channel beside the $row_width um macro row"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach macro_row $row {
  lassign $macro_row inst orient x
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$margin + $x}] $margin]
  $inst setPlacementStatus FIRM
}

# Rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Pins
# Snapping to tracks moves most pins by a few nm, which is expected.
suppress_message PPL 70
proc bus_ports {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "no port $base"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Pins along one edge, evenly spread between start and end. On the west and
# east edges M4 and M6 take turns, so neighbours on one layer stand two slots
# apart.
#
# North pins are M4 rectangles 216 nm deep, reached by a V4 from M5. Each is
# centred on an M5 track, because a pin that straddles two tracks holds the
# V4's M4 enclosure on neither, and the router then left four of them open
# (DRT-0206). The depth gives the V4 room below the die edge. It must be
# one of the M4 widths that the rules allow (24, 120, 216, 312 or 408 nm),
# and 192 nm broke M4.W.3.
proc place_edge {names side start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {[$die yMax] / double($dbu)}]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    switch $side {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary -placed_status
      }
      east {
        set right [expr {[$die xMax] / double($dbu)}]
        place_pin -pin_name $name -layer $layer -location [list $right $along] -force_to_die_boundary -placed_status
      }
      north {
        set track [expr {round(($along * $dbu - $m5_origin) / double($m5_step))}]
        set x [expr {($m5_origin + $track * $m5_step) / double($dbu)}]
        place_pin -pin_name $name -layer M4 -location [list $x [expr {$top - 0.108}]] \
          -pin_size {0.084 0.216} -placed_status
      }
    }
    incr index
  }
}

set edge_margin 2.0

# West, north to south: descriptors, tile write lanes, indices, credits
set west {}
foreach base {td_valid td_ready td_buffer td_rows td_base td_pitch td_mask tw_valid tw_ready} {
  lappend west {*}[bus_ports $base]
}
set tile_data [bus_ports tw_data]
set tile_row [bus_ports tw_row]
set tile_enable [bus_ports tw_bank_en]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend west {*}[lrange $tile_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend west {*}[lrange $tile_row [expr {7 * $lane}] [expr {7 * $lane + 6}]]
  lappend west [lindex $tile_enable $lane]
}
foreach base {ix_valid ix_ready ix_data rc_valid rc_buffer} {
  lappend west {*}[bus_ports $base]
}
place_edge $west west [expr {$height - $edge_margin}] $edge_margin

# East, north to south: store data lanes, then the store header, credits and acknowledges
set east {}
foreach base {st_data st_be st_addr st_id st_valid st_last st_credit ak_valid ak_id ak_bytes} {
  lappend east {*}[bus_ports $base]
}
place_edge $east east [expr {$height - $edge_margin}] $edge_margin

# North: core clock and reset at the middle, APB and scan in the east half
place_edge [concat [bus_ports clk] [bus_ports rst_n]] north [expr {$width / 2.0 - 1.0}] [expr {$width / 2.0 + 1.0}]
set north {}
foreach base {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr pclk presetn scan_en scan_in scan_out} {
  lappend north {*}[bus_ports $base]
}
place_edge $north north [expr {$width / 2.0 + 4.0}] [expr {$width - $edge_margin}]

set placed [concat $west $east $north clk rst_n]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# Constants and anchors
# One tie cell for each constant load. The repair puts each beside its load,
# which for a macro pin is inside the macro, so placement starts them afresh.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    $inst setPlacementStatus NONE
  }
}
# Anchor buffers must survive every repair under their own names.
foreach inst [$block getInsts] {
  if {[string match *_keep.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Record of the sizing
set row_area 0.0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
file mkdir $::env(FLOW_DIR)/reports
set record [open $::env(FLOW_DIR)/reports/floorplan_sizing.txt w]
puts $record [format "synthesized cell area      %10.1f um2" $cell_area]
puts $record [format "flops                      %10d" $flop_count]
puts $record [format "scan swap increase         %10.1f um2" $scan_increase]
puts $record [format "spare allowance            %10.1f %%" [expr {100.0 * $spare_share}]]
puts $record [format "area entering placement    %10.1f um2" $placed_area]
puts $record [format "macro row keep-out         %10.1f um2" $keepout_area]
puts $record [format "die                        %10.2f x %.2f um" $width $height]
puts $record [format "core                       %10.2f x %.2f um" $core_width $core_height]
puts $record [format "macro row width            %10.2f um" $row_width]
puts $record [format "row area                   %10.1f um2" $row_area]
puts $record [format "starting utilization       %10.1f %%" [expr {100.0 * $placed_area / $row_area}]]
close $record
puts [exec cat $::env(FLOW_DIR)/reports/floorplan_sizing.txt]

write_stage floorplan
