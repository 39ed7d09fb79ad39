# Power grid
source [file join [file dirname [info script]] load.tcl]
read_stage floorplan

connect_supplies {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 straps are the block's supply pins. The parent's M9 crosses them, and
# each crossing is a feed point, so the M8 pitch sets how far the current of
# the macro row travels in the lower layers. At a 21.6 um pitch of M8 and
# 10.8 um of M7 the pin channel between banks 4 and 5 dropped 23.8 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V7 arrays stand 34 nm apart, under the 45 nm spacing
# rule, so the cuts are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# Register file grid
# Each macro's supply bars are M4 across its whole width, 44 a rail, over its
# full height. M5 straps over the full height take a V4 on every bar, and the
# core grid's M6 straps cross them every 5.4 um.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
