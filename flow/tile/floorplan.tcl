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
set final_area [expr {($cell_area + $swap_area) * (1.0 + $tile_growth)}]
set tile_area [expr {$final_area / $tile_utilisation}]

set height_steps [expr {round((sqrt($tile_area * $tile_aspect) + $inner_channel) / $outline_grid_y)}]
set tile_height [expr {$height_steps * $outline_grid_y - $inner_channel}]
set width_steps [expr {int(ceil($tile_area / $tile_height / $outline_grid_x))}]

# Taps are counted in the utilisation. Estimate two end caps and one tap per
# tap distance in every row, more than tapcell inserts, and widen to suit.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / ($dbu * $dbu)}]
set row_count [expr {round($tile_height * $dbu / [$tap getHeight])}]
set tap_estimate [expr {$row_count * (2 + $width_steps * $outline_grid_x / $tap_distance) * $tap_area}]
set width_steps [expr {int(ceil(($final_area + $tap_estimate) / $tile_utilisation / $tile_height / $outline_grid_x))}]
set tile_width [expr {$width_steps * $outline_grid_x}]

puts [format "outline: %d cells %.1f um2, %d flops, scan swap +%.1f um2, growth %.0f%% gives %.1f um2" \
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

# west and east edges
set m6_bands [strap_bands [expr {$row_height + $m6_strap_offset}] $m6_strap_width $m6_strap_spacing $m6_strap_pitch $tile_height]
set west [list x 0]
set east [list x $tile_width]

# Stream slots are interleaved by lane, then bit, then slot, so the one-slot
# shift of the forwarded streams is a jog of one pin pitch.
set tower_west [port_bits $block tower_in]
set tower_east [port_bits $block tower_out]
set slot_width [expr {[llength $tower_west] / 4}]
set lanes [expr {$slot_width / 20}]
set tower_pairs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 20} {incr bit} {
    for {set slot 0} {$slot < 4} {incr slot} {
      set index [expr {$slot * $slot_width + $lane * 20 + $bit}]
      lappend tower_pairs [list [lindex $tower_west $index] [lindex $tower_east $index]]
    }
  }
}
set tracks [free_tracks $block $tower_layer y 0 $tile_height {} 0]
place_pin_pairs $tower_pairs $tower_layer $tracks [list $west $east] $pin_depth

# the other west and east pins, in data-flow order
# The merge takes the crossing number of the own list, so list_crossing_out
# has no partner on the east edge.
set edge_pairs {}
foreach {west_name east_name} {
  tower_valid_in tower_valid_out
  tower_crossing_in tower_crossing_out
  sum_in sum_out
  cfg_in cfg_out
  list_out list_in
  list_valid_out list_valid_in
  list_crossing_out {}
  scan_in scan_out
} {
  set east_bits {}
  if {$east_name ne ""} {
    set east_bits [port_bits $block $east_name]
  }
  foreach west_bit [port_bits $block $west_name] east_bit $east_bits {
    lappend edge_pairs [list $west_bit $east_bit]
  }
}
set tracks [free_tracks $block $edge_layer y 0 $tile_height $m6_bands $strap_keepout]
place_pin_pairs $edge_pairs $edge_layer $tracks [list $west $east] $pin_depth

# north and south edges
set m5_bands [strap_bands $m5_strap_offset $m5_strap_width $m5_strap_spacing $m5_strap_pitch $tile_width]
set north [list y $tile_height]
set south [list y 0]

# The halo pins of a tile and of its northern neighbour face each other
# across the channel, so both edges use one list of tracks.
set halo_pairs {}
foreach north_in [port_bits $block halo_north_in] north_out [port_bits $block halo_north_out] \
  south_out [port_bits $block halo_south_out] south_in [port_bits $block halo_south_in] {
  lappend halo_pairs [list $north_in $south_out] [list $north_out $south_in]
}
set tracks [free_tracks $block $halo_layer x $halo_start $tile_width $m5_bands $strap_keepout]
set tracks [lrange $tracks 0 [expr {[llength $halo_pairs] * $halo_tracks - 1}]]
place_pin_pairs $halo_pairs $halo_layer $tracks [list $north $south] $pin_depth

# clock and test pins at the middle of the south edge
set tracks [free_tracks $block $south_layer x 0 $tile_width $m5_bands $strap_keepout]
set middle 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {abs([lindex $tracks $index] - $tile_width / 2) < abs([lindex $tracks $middle] - $tile_width / 2)} {
    set middle $index
  }
}
set south_width [expr {[[[ord::get_db_tech] findLayer $south_layer] getWidth] / double($dbu)}]
foreach name {scan_en clk} offset [list -$south_spacing_tracks 0] {
  set track [lindex $tracks [expr {$middle + $offset}]]
  place_pin -pin_name $name -layer $south_layer -location [list $track 0] \
    -pin_size [list $south_width $pin_depth] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

write_db $tile_dir/2_1_floorplan.odb
