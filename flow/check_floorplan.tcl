source flow/tile/settings.tcl
set check_db [from_env CHECK_DB $tile_dir/3_2_place.odb]
set limits_file signoff/$tile_name.limits.toml

# targets
set target_utilisation 0.58
set grid_x 1.728
set grid_y 8.64
set channel 4.32
set edge_layers {west {M4 M6} east {M4 M6} north M5 south M5}
set segments_per_tile 8
set tiles_per_chain 4
set chain_limit 3000
set macro_orientations {}

set failures 0
set items 0
proc verdict {item passed detail} {
  global failures items
  incr items
  if {!$passed} {
    incr failures
  }
  puts "floorplan check: [expr {$passed ? "PASS" : "FAIL"}] $item: [string trim $detail]"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

read_db $check_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# outline
set on_grid [expr {[$die xMin] % round($grid_x * $dbu) == 0 && [$die yMin] % round($grid_y * $dbu) == 0}]
set width_ok [expr {$width % round($grid_x * $dbu) == 0}]
set pitch_ok [expr {($height + round($channel * $dbu)) % round($grid_y * $dbu) == 0}]
verdict outline [expr {$on_grid && $width_ok && $pitch_ok}] \
  "[microns $width] x [microns $height] um at ([microns [$die xMin]], [microns [$die yMin]]), row pitch [microns [expr {$height + round($channel * $dbu)}]] um"

# utilisation and placement
set cell_area 0.0
set tap_area 0.0
set unplaced {}
set outside {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set tile_area [expr {double($width) * $height / ($dbu * $dbu)}]
set utilisation [expr {($cell_area + $tap_area) / $tile_area}]
verdict utilisation [expr {$utilisation <= $target_utilisation}] \
  [format "%.1f%% (cells %.1f um2, taps %.1f um2, tile %.1f um2), target %.0f%%" \
    [expr {100 * $utilisation}] $cell_area $tap_area $tile_area [expr {100 * $target_utilisation}]]
verdict settings:utilisation [expr {$tile_utilisation <= $target_utilisation}] \
  [format "flow sizes the outline for %.0f%%" [expr {100 * $tile_utilisation}]]
verdict placed [expr {$unplaced eq {} && $outside eq {}}] \
  "[llength $unplaced] unplaced, [llength $outside] outside the core [lrange [concat $unplaced $outside] 0 4]"

# keep-outs
set blocked {}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend blocked [$inst getName]
    }
  }
}
verdict keepout:blockages [expr {$blocked eq {}}] \
  "[llength [$block getBlockages]] placement blockages, [llength $blocked] cells inside them"

set supply_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_boxes [[$box getTechLayer] getName] $box
      }
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![dict exists $supply_boxes [$layer getName]]} {
        continue
      }
      # one free track between a pin and a strap
      set spacing [expr {2 * [$layer getPitch] - [$layer getWidth]}]
      foreach strap [dict get $supply_boxes [$layer getName]] {
        set gap_x [expr {max([$strap xMin] - [$box xMax], [$box xMin] - [$strap xMax])}]
        set gap_y [expr {max([$strap yMin] - [$box yMax], [$box yMin] - [$strap yMax])}]
        if {max($gap_x, $gap_y) < $spacing} {
          lappend crowded [$bterm getName]
        }
      }
    }
  }
}
verdict keepout:straps [expr {$crowded eq {}}] \
  "[llength $crowded] signal pins without a free track to the nearest supply strap [lrange $crowded 0 4]"

# pin sides, layers and tracks
proc expected_side {name} {
  set base [regsub {\[\d+\]$} $name {}]
  switch -regexp -- $base {
    {^halo_north_} { return north }
    {^(halo_south_|clk$|scan_en$|test_mode$)} { return south }
    {^(tower_in|tower_valid_in|tower_crossing_in|sum_in|cfg_in|list_out|list_valid_out|list_crossing_out|scan_in)$} { return west }
    {^(tower_out|tower_valid_out|tower_crossing_out|sum_out|cfg_out|list_in|list_valid_in|list_crossing_in|scan_out)$} { return east }
  }
  return unknown
}

set pins [dict create]
set misplaced {}
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict set pins $name [list $side $layer $along [$box getDX] [$box getDY]]
  if {$side ne [expected_side $name] || [lsearch -exact [dict get $edge_layers $side] $layer] < 0} {
    lappend misplaced "$name on $layer at $side"
  }
  set grid [$block findTrackGrid [$box getTechLayer]]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  if {[lsearch -exact -integer $tracks $along] < 0} {
    lappend off_track $name
  }
}
verdict pins:sides [expr {$misplaced eq {}}] \
  "[dict size $pins] signal pins, [llength $misplaced] off their side or layer [lrange $misplaced 0 4]"
verdict pins:tracks [expr {$off_track eq {}}] \
  "[llength $off_track] pins off a routing track of their layer [lrange $off_track 0 4]"

# Every pin meets its neighbour's partner: west tower_in[k] of one tile sits
# where the east tower_out[k] of the tile to its west is, and north
# halo_north_out[k] where the south halo_south_in[k] of the tile above is.
proc partner {name} {
  set swap {in out out in}
  if {[regexp {^halo_(north|south)_(in|out)(.*)$} $name -> edge direction rest]} {
    return halo_[expr {$edge eq "north" ? "south" : "north"}]_[dict get $swap $direction]$rest
  }
  if {[regexp {^(.*)_(in|out)(\[\d+\])?$} $name -> base direction index]} {
    return ${base}_[dict get $swap $direction]$index
  }
  return {}
}

# The merged list carries the own list's crossing number, so
# list_crossing_out leaves on the west edge with no east partner.
set facing {west east east west north south south north}
set checked 0
set unmatched {}
dict for {name pin} $pins {
  lassign $pin side layer along
  if {$side ni {west east north south} || [regexp {^(clk|scan_en|list_crossing_out(\[\d+\])?)$} $name]} {
    continue
  }
  incr checked
  set other [partner $name]
  if {![dict exists $pins $other]} {
    lappend unmatched "$name has no partner"
    continue
  }
  lassign [dict get $pins $other] other_side other_layer other_along
  if {$other_side ne [dict get $facing $side] || $other_layer ne $layer || $other_along != $along} {
    lappend unmatched "$name at [microns $along] on $layer, $other at [microns $other_along] on $other_layer"
  }
}
verdict pins:abutment [expr {$checked > 0 && $unmatched eq {}}] \
  "[expr {$checked / 2}] pin pairs, [llength $unmatched] pins off their partner's track [lrange $unmatched 0 3]"

set tower {}
dict for {name pin} $pins {
  if {[regexp {^tower_in\[(\d+)\]$} $name -> index]} {
    lappend tower [list $index [lindex $pin 2]]
  }
}
set slot_width [expr {[llength $tower] / 4}]
set order_ok [expr {$slot_width > 0}]
set previous -1
foreach entry [lsort -integer -index 1 $tower] {
  set index [lindex $entry 0]
  set slot [expr {$index / $slot_width}]
  set lane [expr {($index % $slot_width) / 20}]
  set bit [expr {$index % 20}]
  set rank [expr {($lane * 20 + $bit) * 4 + $slot}]
  if {$rank != $previous + 1} {
    set order_ok 0
  }
  set previous $rank
}
verdict pins:interleave $order_ok "tower_in runs south to north by lane, then bit, then slot"

# supply pins
set supply_ok 1
set supply_detail {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set spans 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
            incr spans
          }
        }
      }
    }
  }
  if {$spans == 0} {
    set supply_ok 0
  }
  lappend supply_detail "$net_name $spans"
}
verdict supply:pins $supply_ok "M6 straps from edge to edge as supply pins: [join $supply_detail {, }]"

# routing layers
set top_layer {}
set limits [open $limits_file]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [expr {$top_layer eq {} ? -1 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set above {}
foreach setting [list $signal_layers $clock_layers] {
  lassign [split $setting -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level || [[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend above "setting $setting"
  }
}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > $top_level} {
    lappend above "pin $name"
  }
}
foreach layer [dict keys $supply_boxes] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend above "supply on $layer"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "net [$net getName]"
        break
      }
    }
  }
}
verdict routing:layers [expr {$top_level > 0 && $above eq {}}] \
  "M1 to [expr {$top_layer eq {} ? "no top layer in $limits_file" : $top_layer}], [llength $above] above it [lrange $above 0 4]"

# scan chains

# The scan inputs and scan outputs that a net reaches through buffers.
proc follow {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[follow [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ends [list port [$bterm getName]]
    }
  }
  return $ends
}

proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [$net getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set visited [dict create]
set lengths {}
set chain_faults {}
for {set segment 0} {$segment < $segments_per_tile} {incr segment} {
  set scan_in [$block findBTerm "scan_in\[$segment\]"]
  if {$scan_in eq "NULL"} {
    lappend chain_faults "no scan_in\[$segment\]"
    continue
  }
  set ends [follow [$scan_in getNet]]
  set length 0
  set clocks {}
  set last {}
  while {1} {
    if {[llength $ends] != 1} {
      lappend chain_faults "segment $segment forks or stops after $length flops"
      break
    }
    lassign [lindex $ends 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$segment\]"} {
        lappend chain_faults "segment $segment ends at $target"
      }
      break
    }
    if {[dict exists $visited [$target getName]]} {
      lappend chain_faults "[$target getName] is on two segments"
      break
    }
    dict set visited [$target getName] $segment
    incr length
    set last $target
    if {[lsearch -exact $clocks [clock_source $target]] < 0} {
      lappend clocks [clock_source $target]
    }
    set ends [follow [[$target findITerm QN] getNet]]
  }
  if {[llength $clocks] > 1} {
    lappend chain_faults "segment $segment mixes clocks $clocks"
  }
  if {$last ne {} && [string match $sync_first_stage [$last getName]]} {
    lappend chain_faults "segment $segment ends on synchroniser stage [$last getName]"
  }
  lappend lengths $length
}
set missed [expr {[llength $flops] - [dict size $visited]}]
set longest [expr {$lengths eq {} ? 0 : [tcl::mathfunc::max {*}$lengths]}]
set shortest [expr {$lengths eq {} ? 0 : [tcl::mathfunc::min {*}$lengths]}]
verdict scan:segments [expr {[llength $lengths] == $segments_per_tile && $chain_faults eq {} && $missed == 0}] \
  "[llength $lengths] segments of $lengths, [llength $flops] flops, $missed on no segment [lrange $chain_faults 0 3]"
verdict scan:length [expr {$tiles_per_chain * $longest <= $chain_limit && $longest - $shortest <= 1}] \
  "a row chain of $tiles_per_chain tiles holds up to [expr {$tiles_per_chain * $longest}] flops, limit $chain_limit; segments differ by [expr {$longest - $shortest}]"
set synchronisers 0
foreach flop $flops {
  if {[string match $sync_first_stage [$flop getName]]} {
    incr synchronisers
  }
}
verdict scan:settings [expr {$scan_segments == $segments_per_tile}] \
  "flow stitches $scan_segments segments; $synchronisers synchroniser first stages in the tile"

# macros
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_orientations $master] || [$inst getOrient] ne [dict get $macro_orientations $master]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict macros [expr {$wrong eq {}}] "$macros macros, [llength $wrong] in a wrong orientation [lrange $wrong 0 3]"

puts "floorplan check: $items items, $failures failed, on $check_db"
exit [expr {$failures > 0}]
