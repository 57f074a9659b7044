set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set tile_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# west and east edges
set m6_bands [supply_bands $block $edge_layer y]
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
set m5_bands [supply_bands $block $halo_layer x]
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

