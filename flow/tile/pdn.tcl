source flow/tile/settings.tcl
source flow/common/pins.tcl
set_thread_count $tile_threads

read_db $tile_dir/2_2_scan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps run edge to edge and are the supply pins that the top's M7
# straps land on. Nothing is drawn above M6.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Signal pins are placed from the straps as drawn, with a free track between
# a pin and the nearest strap of its layer. The grid is then drawn again
# around them, since pdngen keeps its via stacks clear only of pins that it
# finds in place: the stacks of a strap at the east edge shorted the M4
# stream pins there.
source flow/tile/pins.tcl
pdngen -ripup
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $tile_dir/2_3_pdn.odb
