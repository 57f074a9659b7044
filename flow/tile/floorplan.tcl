source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/common/pins.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_verilog $tile_netlist
link_design $tile_name
read_constraints $tile_sdc
read_constraints $tile_drive_sdc
check_constraints

# outline from the scan netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set swap_map [dict create {*}$scan_swap]
set cell_area 0.0
set swap_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} [$master getName] -> base library]} {
    set scan_master [$db findMaster [dict get $swap_map $base]_$library]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set swap_area [expr {$swap_area + $scan_area - $area}]
    incr flop_count
  }
}
set final_area [expr {$cell_area * (1.0 + $tile_growth)}]
set tile_area [expr {$final_area / $tile_utilisation}]

set height_steps [expr {round((sqrt($tile_area * $tile_aspect) + $inner_channel) / $outline_grid_y)}]
set tile_height [expr {$height_steps * $outline_grid_y - $inner_channel}]
set width_steps [expr {int(ceil($tile_area / $tile_height / $outline_grid_x))}]

# Taps are counted in the utilisation: two end caps in every row, and one
# tap per tap distance in every other row.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / ($dbu * $dbu)}]
set row_count [expr {round($tile_height * $dbu / [$tap getHeight])}]
set tap_estimate [expr {$row_count * (2 + $width_steps * $outline_grid_x / (2.0 * $tap_distance)) * $tap_area}]
set width_steps [expr {int(ceil(($final_area + $tap_estimate) / $tile_utilisation / $tile_height / $outline_grid_x))}]
set tile_width [expr {$width_steps * $outline_grid_x}]

puts [format "outline: %d cells %.1f um2, %d flops, scan swap +%.1f um2, growth %.1f%% gives %.1f um2" \
  [llength [$block getInsts]] $cell_area $flop_count $swap_area [expr {100 * $tile_growth}] $final_area]
puts [format "outline: %.3f x %.3f um (%d x %.3f, %d x %.2f less %.2f), %.1f um2, row pitch %.2f um" \
  $tile_width $tile_height $width_steps $outline_grid_x $height_steps $outline_grid_y $inner_channel \
  [expr {$tile_width * $tile_height}] [expr {$tile_height + $inner_channel}]]

# One empty row at the north and south edges keeps the outer rails and their
# vias inside the outline. A rail on the edge loses its vias to the straps.
set row_height [expr {double([$tap getHeight]) / $dbu}]
initialize_floorplan -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 $row_height $tile_width [expr {$tile_height - $row_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

set placed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr placed_taps
  }
}
set expected [expr {($final_area + $placed_taps * $tap_area) / ($tile_width * $tile_height)}]
puts [format "outline: %d taps, expected final utilisation %.1f%%" $placed_taps [expr {100 * $expected}]]
if {$expected > $tile_utilisation} {
  error "outline leaves the final utilisation above [expr {100 * $tile_utilisation}]%"
}

write_db $tile_dir/2_1_floorplan.odb
