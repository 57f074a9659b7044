source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/pins.tcl
set_thread_count $top_threads

read_top_views
read_verilog $top_netlist
link_design $top_name
eliminate_dead_logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [instances_of $block $tile_master]
set srams [instances_of $block $sram_master]
set grid [tile_grid $block $tiles]
lassign [grid_size $grid] rows columns
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

proc on_grid {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}
if {![on_grid $tile_width $outline_grid_x]} {
  error "tile width $tile_width is not a multiple of $outline_grid_x um"
}

# rows of tiles
set row_pitch [expr {ceil(($tile_height + $inner_channel_min) / $outline_grid_y - 1e-6) * $outline_grid_y}]
set inner_channel [expr {$row_pitch - $tile_height}]
if {$inner_channel > $channel_max} {
  error [format "tile height %.3f um leaves a %.3f um channel" $tile_height $inner_channel]
}
set die_height [expr {2 * $edge_channel + ($rows - 1) * $row_pitch + $tile_height}]

# band width from the final area of the top's cells and SRAMs
set swap_map [dict create {*}$scan_swap]
set cell_area 0.0
set swap_area 0.0
set flop_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} [$master getName] -> base library]} {
    set scan_master [$db findMaster [dict get $swap_map $base]_$library]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set swap_area [expr {$swap_area + $scan_area - $area}]
    incr flop_count
  }
}
set buffer [$db findMaster $port_buffer]
set port_count [llength [$block getBTerms]]
set buffer_area [expr {$port_count * double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set final_area [expr {($cell_area + $swap_area + $buffer_area) * (1.0 + $band_growth)}]

# Taps count in the utilisation: two end caps in every band row and two more
# where the SRAM column splits a row, and one tap per tap distance in every
# other row.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / ($dbu * $dbu)}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set band_rows [expr {round($die_height / $row_height)}]
set split_rows [expr {round([llength $srams] * $sram_height / $row_height)}]
# The tile origins keep the band on the outline grid, which moves the
# utilisation by about 2.5 points a step: the nearest step is taken.
set band_width 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_estimate [expr {($band_rows * (2 + $band_width / (2.0 * $tap_distance)) + 2 * $split_rows) * $tap_area}]
  set band_width [expr {round(($final_area + $tap_estimate + $sram_area) / $band_utilisation / $die_height / $outline_grid_x) * $outline_grid_x}]
}
set die_width [expr {$band_width + $columns * $tile_width + $east_margin}]

puts [format "floorplan: %d cells %.1f um2, %d flops swap +%.1f um2, %d port buffers %.1f um2, growth %.1f%% gives %.1f um2" \
  [expr {[llength [$block getInsts]] - [llength $tiles] - [llength $srams]}] $cell_area $flop_count $swap_area \
  $port_count $buffer_area [expr {100 * $band_growth}] $final_area]
puts [format "floorplan: tile %.3f x %.3f um, row pitch %.3f um, channels %.3f (edge) and %.3f um (inner)" \
  $tile_width $tile_height $row_pitch $edge_channel $inner_channel]
puts [format "floorplan: band %.3f um for %.1f um2 of SRAMs and %.1f um2 of taps at %.0f%%, die %.3f x %.3f um" \
  $band_width $sram_area $tap_estimate [expr {100 * $band_utilisation}] $die_width $die_height]

# The rows stop two rows short of the south and north edges, since pdngen
# drops the vias of a rail that lies half outside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# tiles, abutted east to west
dict for {key inst} $grid {
  lassign [split $key ,] row column
  set x [expr {$band_width + $column * $tile_width}]
  set y [expr {$edge_channel + $row * $row_pitch}]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# SRAM column, pins facing east, in two stacks at the south and north ends of
# the band. The middle of the band, between the stacks, is then free over its
# full width for the row merge, where the lists of rows 1 and 2 arrive
# straight and those of rows 0 and 3 climb beside the stacks. With the six
# SRAMs in one stack at mid-height the merge was spread over a strip about
# 14 um wide and 250 um tall beside them, and its nets, the row lists and the
# SRAM nets overflowed the vertical tracks there.
set sram_pitch [expr {ceil($sram_height / $sram_grid_y - 1e-6) * $sram_grid_y}]
set stack_size [expr {int(ceil([llength $srams] / double($sram_stacks)))}]
set edge_clearance [expr {ceil(($core_inset + $sram_halo_y) / $sram_grid_y - 1e-6) * $sram_grid_y}]
set stack_spans {}
set sram_x [expr {round($port_strip / $sram_grid_x) * $sram_grid_x}]
set index 0
for {set stack 0} {$stack < $sram_stacks} {incr stack} {
  set members [lrange $srams [expr {$stack * $stack_size}] [expr {($stack + 1) * $stack_size - 1}]]
  set stack_height [expr {([llength $members] - 1) * $sram_pitch + $sram_height}]
  if {$stack == 0} {
    set low $edge_clearance
  } else {
    set low [expr {floor(($die_height - $edge_clearance - $stack_height) / $sram_grid_y + 1e-6) * $sram_grid_y}]
  }
  lappend stack_spans [list $low [expr {$low + $stack_height}]]
  foreach inst $members {
    set y [expr {$low + [lsearch $members $inst] * $sram_pitch}]
    $inst setOrient MY
    $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f MY, stack %d" [$inst getName] $sram_x $y $stack]
    incr index
  }
}
if {$sram_stacks != 2} {
  error "the band is laid out for two SRAM stacks, not $sram_stacks"
}
set column_low [lindex $stack_spans 0 0]
set column_high [lindex $stack_spans end 1]
puts [format "floorplan: SRAM stacks at %s um, the merge between them over %.3f um" \
  [join [lmap span $stack_spans {format "%.3f-%.3f" {*}$span}] ", "] \
  [expr {[lindex $stack_spans 1 0] - [lindex $stack_spans 0 1]}]]

# rows
# The SRAM column and its halo take no rows, so the short gaps between the
# SRAMs get no cells and no taps.
# A row that ends at a tile edge puts its M1 and M2 rails on the tile's
# obstructions, so the rows stop one row short of every tile.
cut_rows -halo_width_x $tile_row_halo_x -halo_width_y $tile_row_halo_y
set keep_x0 [expr {round(($sram_x - $sram_halo_x) * $dbu)}]
set keep_x1 [expr {round(($sram_x + $sram_width + $sram_halo_x) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
foreach span $stack_spans {
  lassign $span low high
  set keep_y0 [expr {round(($low - $sram_halo_y) * $dbu)}]
  set keep_y1 [expr {round(($high + $sram_halo_y) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_x0 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set start [expr {$x0 + int(ceil(double($keep_x1 - $x0) / $site_width)) * $site_width}]
    set east_sites [expr {($x1 - $start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Inner channels hold only the clock tree and repeaters, which later steps
# legalise into them; the soft blockage keeps the placer out.
channel_blockages $block $grid

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

set band_x1 [expr {round($band_width * $dbu)}]
set band_taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] <= $band_x1} {
    set band_taps [expr {$band_taps + $tap_area}]
  }
}
set expected [expr {($final_area + $band_taps + $sram_area) / ($band_width * $die_height)}]
puts [format "floorplan: %.1f um2 of taps in the band, expected final utilisation %.1f%%" $band_taps [expr {100 * $expected}]]
if {$expected > $band_utilisation + 0.01 || $expected < $band_utilisation - 0.02} {
  error "the band's expected final utilisation is more than a point off [expr {100 * $band_utilisation}]%"
}

# pins
set tech [$db getTech]
set die_x1 $die_width
set m6_bands [band_m6_bands $block $grid]
set track_y [dict create]
set used [dict create]
foreach layer $pin_layers {
  set grid_y [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  set positions {}
  foreach coordinate $grid_y {
    lappend positions [expr {double($coordinate) / $dbu}]
  }
  dict set track_y $layer $positions
  dict set used $layer west [dict create]
  dict set used $layer east [dict create]
}
set m6_half [expr {[[$tech findLayer M6] getWidth] / 2.0 / $dbu}]
set column_spans [lmap span $stack_spans {list [expr {[lindex $span 0] - $sram_halo_y}] [expr {[lindex $span 1] + $sram_halo_y}]}]

proc track_index {positions y} {
  set low 0
  set high [expr {[llength $positions] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $positions $middle] < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  if {$low > 0 && abs([lindex $positions [expr {$low - 1}]] - $y) < abs([lindex $positions $low] - $y)} {
    incr low -1
  }
  return $low
}

# M4 is blocked by the SRAMs across each stack, and an M6 track under a
# band supply strap would short the pin to it. A port that passes straight
# to an M4 tile pin may still take M4 beside a stack: it climbs to M6 in the
# port strip. With M6 alone, the tile's pins (about 15 every 2 um, M4 and M6
# interleaved) outnumber the M6 tracks that keep one free track between pins,
# and ports of rows 0 and 3 ended up to 6.3 um off their tile pins.
set stack_m4 0
proc track_allowed {layer side y} {
  global column_spans m6_bands m6_half strap_keepout stack_m4
  if {$layer eq "M4" && $side eq "west" && !$stack_m4} {
    foreach span $column_spans {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        return 0
      }
    }
  }
  if {$layer eq "M6"} {
    foreach band $m6_bands {
      lassign $band low high
      if {$y + $m6_half + $strap_keepout > $low && $y - $m6_half - $strap_keepout < $high} {
        return 0
      }
    }
  }
  return 1
}

proc track_free {layer side index} {
  global used pin_spacing_tracks
  for {set step [expr {1 - $pin_spacing_tracks}]} {$step < $pin_spacing_tracks} {incr step} {
    if {[dict exists $used $layer $side [expr {$index + $step}]]} {
      return 0
    }
  }
  return 1
}

proc put_pin {name layer side index} {
  global used track_y pin_depth die_x1 tech dbu
  dict set used $layer $side $index $name
  set y [lindex [dict get $track_y $layer] $index]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set x [expr {$side eq "west" ? 0 : $die_x1}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $pin_depth $width] -force_to_die_boundary
}

# nearest free track to y, on the preferred layer first
proc put_pin_near {name layers side y} {
  global track_y
  set best {}
  foreach layer $layers {
    set positions [dict get $track_y $layer]
    set start [track_index $positions $y]
    for {set step 0} {$step < [llength $positions]} {incr step} {
      foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
        if {$index < 0 || $index >= [llength $positions]} {
          continue
        }
        set position [lindex $positions $index]
        if {[track_allowed $layer $side $position] && [track_free $layer $side $index]} {
          set distance [expr {abs($position - $y)}]
          if {$best eq {} || $distance < [lindex $best 2] - 1e-6} {
            set best [list $layer $index $distance]
          }
          break
        }
      }
      if {$best ne {} && [lindex $best 0] eq $layer} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free track for $name"
  }
  put_pin $name [lindex $best 0] $side [lindex $best 1]
  return [lindex $best 2]
}

# Ports that go straight to a tile pin of the west or east column, or
# through one buffer that synthesis put on a pass-through, sit at that
# pin's height, so the route across the band or margin is straight.
proc single_load {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return NULL
  }
  return [lindex [$net getITerms] 0]
}
proc port_tile_pin {bterm} {
  global tile
  set iterm [single_load [$bterm getNet]]
  if {$iterm ne "NULL" && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
    set through NULL
    foreach other [$buffer getITerms] {
      if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        set through [$other getNet]
      }
    }
    set iterm NULL
    if {$through ne "NULL" && [llength [$through getBTerms]] == 0} {
      set loads {}
      foreach candidate [$through getITerms] {
        if {[$candidate getInst] ne $buffer} {
          lappend loads $candidate
        }
      }
      if {[llength $loads] == 1} {
        set iterm [lindex $loads 0]
      }
    }
  }
  if {$iterm eq "NULL" || [[$iterm getInst] getMaster] ne $tile} {
    return NULL
  }
  return $iterm
}
set direct {}
set others {}
foreach bterm [$block getBTerms] {
  set iterm [port_tile_pin $bterm]
  if {$iterm ne "NULL"} {
    lappend direct [list $bterm $iterm]
  } else {
    lappend others [$bterm getName]
  }
}
set moved 0
set worst_move 0.0
set m6_pitch [expr {double([[$tech findLayer M6] getPitch]) / $dbu}]
foreach entry $direct {
  lassign $entry bterm iterm
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inst_box [[$iterm getInst] getBBox]
  set side [expr {[$box xMax] == [$inst_box xMax] ? "east" : "west"}]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set layers [expr {$layer eq "M4" ? {M4 M6} : {M6 M4}}]
  set stack_m4 [expr {$layer eq "M4"}]
  set distance [put_pin_near [$bterm getName] $layers $side $y]
  set stack_m4 0
  if {$distance > $m6_pitch} {
    incr moved
    set worst_move [expr {max($worst_move, $distance)}]
  }
}
puts [format "pins: %d ports at their tile pin, %d more than a track off it, by at most %.3f um" \
  [llength $direct] $moved $worst_move]

# The remaining ports follow the data flow from south to north: the south
# edge halo beside the south stack, candidates and readout beside the merge
# between the stacks, and the north edge halo beside the north stack. The clock, reset, test, crossing and
# register ports sit together at mid-height. The crossing tracker's start
# pulse, taken from tower_valid late in the cycle, loads the status counters,
# the configuration and the capture flags, so the tracker, its ports and that
# logic stay in the middle of the band. The tile rows' tower_valid_in have
# the time to come from there.
proc ports_matching {names patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach name $names {
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}
set candidate_bits [ports_matching $others {cand_data*}]
set half_bits [expr {[llength $candidate_bits] / 2}]
set groups [list \
  south [list $edge_channel [lindex $column_spans 0 1]] [ports_matching $others {tower_halo_south*}] \
  middle [list [lindex $column_spans 0 1] [lindex $column_spans 1 0]] [concat \
    [lrange $candidate_bits 0 [expr {$half_bits - 1}]] \
    [ports_matching $others {cand_valid cand_crossing* l1a l1a_crossing* ro_*}] \
    [ports_matching $others {clk rst_n scan_en test_mode scan_in* scan_out*}] \
    [ports_matching $others {tower_valid tower_crossing*}] \
    [ports_matching $others {reg_clk reg_rst_n csr_*}] \
    [lrange $candidate_bits $half_bits end]] \
  north [list [lindex $column_spans 1 0] [expr {$die_height - $edge_channel}]] [ports_matching $others {tower_halo_north*}]]

set grouped 0
foreach {group span names} $groups {
  lassign $span low high
  set slots {}
  foreach layer $pin_layers {
    set positions [dict get $track_y $layer]
    for {set index 0} {$index < [llength $positions]} {incr index} {
      set y [lindex $positions $index]
      if {$y > $low && $y < $high && [track_allowed $layer west $y] && [track_free $layer west $index]} {
        lappend slots $y
      }
    }
  }
  set slots [lsort -real $slots]
  if {[llength $slots] < [llength $names]} {
    error "$group ports: [llength $names] ports for [llength $slots] free tracks"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    put_pin_near $name $pin_layers west [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
  incr grouped [llength $names]
  puts [format "pins: %d %s ports over %.2f to %.2f um" [llength $names] $group $low $high]
}
if {$grouped + [llength $direct] != [llength [$block getBTerms]]} {
  set placed {}
  foreach {group span names} $groups {
    set placed [concat $placed $names]
  }
  set stray {}
  foreach name $others {
    if {$name ni $placed} {
      lappend stray $name
    }
  }
  error "[llength $stray] ports belong to no group: [lrange $stray 0 9]"
}

# ties
# Synthesis leaves one tie cell of each kind; every load gets its own, next to it.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        lappend tie_ports [$master getName]/[$mterm getName]
      }
    }
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout $port
}

write_db $top_dir/2_1_floorplan.odb
