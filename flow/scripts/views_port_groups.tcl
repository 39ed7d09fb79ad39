# Port groups of the block, timed flat and through the views

set port_groups {
  west_in    input  {tw_* ix_* td_*}
  west_out   output {tw_* ix_* td_* rc_*}
  east_in    input  {st_* ak_*}
  east_out   output {st_*}
  apb_in     input  {apb_*}
  apb_out    output {apb_*}
  scan_in    input  {scan_in*}
  scan_out   output {scan_out*}
}

# Worst setup and hold slack of the paths from or to the ports, in ps, or
# "none" where no constrained path leads through them.
proc port_group_slacks {ports direction} {
  set slacks {}
  foreach side {max min} {
    set worst none
    if {[llength $ports] > 0} {
      set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach end [find_timing_paths $endpoint $ports -path_delay $side -group_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    lappend slacks $worst
  }
  return $slacks
}
