source flow/top/settings.tcl
source flow/top/common.tcl
set check_db [setting_from_env CHECK_DB $top_dir/3_2_place.odb]
set limits_file signoff/$top_name.limits.toml

# targets
set target_utilisation 0.52
set grid_x 1.728
set grid_y 8.64
set target_channel 10.0
set target_edge_channel 8.64
set pin_offset_limit 4.32
set chain_limit 3000
set target_chains {32 33 34 35}
set target_register_chain 35
set tile_chains 32
set east_ports {sum_out\[\d+\]|scan_out\[([0-9]|[12][0-9]|3[01])\]}
set port_layers {M4 M6}
set macro_orientations [dict create $tile_master R0 $sram_master MY]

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

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

read_db $check_db
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step_x [expr {round($grid_x * $dbu)}]
set step_y [expr {round($grid_y * $dbu)}]

# tile array
set tiles [instances_of $block $tile_master]
set srams [instances_of $block $sram_master]
set grid [tile_grid $block $tiles]
lassign [grid_size $grid] rows columns
set tile [$db findMaster $tile_master]
set faults {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $grid $row,$column]} {
      lappend faults "no tile ($row, $column)"
      continue
    }
    set inst [dict get $grid $row,$column]
    set box [$inst getBBox]
    if {[$box xMin] % $step_x != 0 || [$box yMin] % $step_y != 0} {
      lappend faults "($row, $column) at ([microns [$box xMin]], [microns [$box yMin]]) is off the grid"
    }
    set first [[dict get $grid $row,0] getBBox]
    if {[$box xMin] != [$first xMin] + $column * [$tile getWidth] || [$box yMin] != [$first yMin]} {
      lappend faults "($row, $column) does not abut its west neighbour"
    }
    set south [[dict get $grid 0,$column] getBBox]
    if {[$box xMin] != [$south xMin]} {
      lappend faults "($row, $column) is not above ($row - 1, $column)"
    }
  }
}
set channels {}
set widths {}
foreach channel [channel_ranges $block $grid] {
  lassign $channel low high
  lappend channels [expr {$high - $low}]
  lappend widths [format %.3f [expr {$high - $low}]]
}
set pitches {}
for {set row 1} {$row < $rows} {incr row} {
  set pitch [expr {[[[dict get $grid $row,0] getBBox] yMin] - [[[dict get $grid [expr {$row - 1}],0] getBBox] yMin]}]
  lappend pitches [microns $pitch]
  if {$pitch % $step_y != 0} {
    lappend faults "row pitch [microns $pitch] um is not a multiple of $grid_y um"
  }
}
foreach width $channels {
  if {$width > $target_channel + 1e-6} {
    lappend faults "a channel of [format %.3f $width] um"
  }
}
if {abs([lindex $channels 0] - $target_edge_channel) > 1e-6 || abs([lindex $channels end] - $target_edge_channel) > 1e-6} {
  lappend faults "edge channels of [lindex $widths 0] and [lindex $widths end] um"
}
verdict outline [expr {$faults eq {} && $rows * $columns == [llength $tiles]}] \
  "[microns [$die dx]] x [microns [$die dy]] um, $rows x $columns tiles, row pitch $pitches um, channels $widths um [lrange $faults 0 3]"

# macros
set band_x1 [[[dict get $grid 0,0] getBBox] xMin]
set wrong {}
set macros 0
foreach inst [concat $tiles $srams] {
  incr macros
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne [dict get $macro_orientations $master]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend wrong "[$inst getName] outside the die"
  }
  foreach other [concat $tiles $srams] {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
set sram_x {}
set column_low {}
set column_high {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend sram_x [$box xMin]
  if {[$box xMax] > $band_x1} {
    lappend wrong "[$inst getName] is not in the band"
  }
  set column_low [expr {$column_low eq {} ? [$box yMin] : min($column_low, [$box yMin])}]
  set column_high [expr {$column_high eq {} ? [$box yMax] : max($column_high, [$box yMax])}]
}
if {[llength [lsort -unique $sram_x]] > 1} {
  lappend wrong "SRAMs in [llength [lsort -unique $sram_x]] columns"
}
set offset [expr {($column_low + $column_high - [$die yMax] - [$die yMin]) / 2}]
if {$srams ne {} && abs($offset) > [$tile getHeight] / 4} {
  lappend wrong "SRAM column [microns $offset] um off mid-height"
}
verdict macros [expr {$wrong eq {}}] \
  "$macros macros, tiles R0, SRAMs MY in one column at [microns [lindex $sram_x 0]] um, [llength $wrong] faults [lrange $wrong 0 3]"

# utilisation of the band, and placement
set band [odb::Rect]
$band init [$die xMin] [$die yMin] $band_x1 [$die yMax]
set band_area [expr {double([$band dx]) * [$band dy] / ($dbu * $dbu)}]
set band_cells 0.0
set other_cells 0.0
set sram_area 0.0
set unplaced {}
set outside {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$box xMax] <= $band_x1} {
    set band_cells [expr {$band_cells + [area_of $master]}]
  } else {
    set other_cells [expr {$other_cells + [area_of $master]}]
  }
}
set utilisation [expr {($band_cells + $sram_area) / $band_area}]
verdict utilisation [expr {$utilisation <= $target_utilisation}] \
  [format "band %.1f%% (cells and taps %.1f um2, SRAMs %.1f um2, band %.3f um wide, %.1f um2), target %.0f%%; %.1f um2 of cells beyond the band" \
    [expr {100 * $utilisation}] $band_cells $sram_area [microns $band_x1] $band_area [expr {100 * $target_utilisation}] $other_cells]
verdict settings:utilisation [expr {$band_utilisation <= $target_utilisation}] \
  [format "flow sizes the band for %.0f%%" [expr {100 * $band_utilisation}]]
verdict placed [expr {$unplaced eq {} && $outside eq {}}] \
  "[llength $unplaced] unplaced, [llength $outside] outside the core [lrange [concat $unplaced $outside] 0 4]"

# keep-outs
# The inner channels take only clock buffers and repeaters, besides taps.
set array [odb::Rect]
$array init $band_x1 [$die yMin] [[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax] [$die yMax]
set in_channels {}
set repeaters 0
set covered 0
foreach channel [lrange [channel_ranges $block $grid] 1 end-1] {
  lassign $channel low high
  set area [odb::Rect]
  $area init [$array xMin] [expr {round($low * $dbu)}] [$array xMax] [expr {round($high * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$area xMin] && [$box xMax] >= [$area xMax] && [$box yMin] <= [$area yMin] && [$box yMax] >= [$area yMax]} {
      incr covered
      break
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || ![overlaps [$inst getBBox] $area]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      incr repeaters
    } else {
      lappend in_channels "[$inst getName] ([$master getName])"
    }
  }
}
verdict keepout:channels [expr {$in_channels eq {} && $covered == $rows - 1}] \
  "$covered of [expr {$rows - 1}] inner channels under a blockage, $repeaters buffers and [llength $in_channels] other cells in them [lrange $in_channels 0 3]"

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
      set spacing [$layer getSpacing]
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
  "[llength $crowded] signal pins closer than the layer spacing to a supply strap [lrange $crowded 0 4]"

# pin sides, layers and tracks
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
  } else {
    set side elsewhere
  }
  set expected [expr {[regexp "^($east_ports)\$" $name] ? "east" : "west"}]
  set along [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $side $layer $along]
  if {$side ne $expected || $layer ni $port_layers} {
    lappend misplaced "$name on $layer at $side"
  }
  set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
  if {[lsearch -exact -integer $tracks $along] < 0} {
    lappend off_track $name
  }
}
verdict pins:sides [expr {$misplaced eq {}}] \
  "[dict size $pins] signal pins, sum_out and scan_out\[31:0\] east, the rest west, on $port_layers; [llength $misplaced] off [lrange $misplaced 0 4]"
verdict pins:tracks [expr {$off_track eq {}}] \
  "[llength $off_track] pins off a routing track of their layer [lrange $off_track 0 4]"

# A port that only passes to a tile pin of the outer columns sits beside it.
set direct 0
set aligned 0
set far {}
set worst 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $pins [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [reached $net] iterms bterms
  } else {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set driver [expr {$input eq "NULL" ? "NULL" : [net_driver $input]}]
    }
    set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
  }
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne $tile} {
    continue
  }
  incr direct
  set box [[lindex $iterms 0] getBBox]
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - [lindex [dict get $pins [$bterm getName]] 2])}]
  set worst [expr {max($worst, $distance)}]
  if {$distance <= [[$tech findLayer M6] getPitch]} {
    incr aligned
  }
  if {$distance > $pin_offset_limit * $dbu} {
    lappend far "[$bterm getName] [microns $distance] um"
  }
}
verdict pins:tiles [expr {$direct > 0 && $far eq {}}] \
  "$direct ports pass straight to a tile pin, $aligned within a track of it, the worst [microns $worst] um off; limit $pin_offset_limit um [lrange $far 0 3]"

# supply pins
set supply_detail {}
set supply_ok 1
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set count 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            incr count
          }
        }
      }
    }
  }
  if {$count == 0} {
    set supply_ok 0
  }
  lappend supply_detail "$net_name $count"
}
verdict supply:pins $supply_ok "M9 straps as supply pins: [join $supply_detail {, }]"

# routing layers
set limits [open $limits_file]
set text [read $limits]
close $limits
set top_layer {}
set top_supply {}
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> top_supply
set top_level [expr {$top_layer eq {} ? -1 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set supply_level [expr {$top_supply eq {} ? -1 : [[$tech findLayer $top_supply] getRoutingLevel]}]
set above {}
foreach setting [list $signal_layers $clock_layers] {
  lassign [split $setting -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    lappend above "setting $setting"
  }
}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > $top_level} {
    lappend above "pin $name"
  }
}
foreach layer [dict keys $supply_boxes] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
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
verdict routing:layers [expr {$top_level > 0 && $supply_level > 0 && $above eq {}}] \
  "signals M1 to $top_layer, supply up to $top_supply, [llength $above] above [lrange $above 0 4]"

# scan chains of the top
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return unknown
}

proc chain_step {net} {
  set ends {}
  lassign [reached $net] iterms bterms
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend ends [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend ends [list tile $iterm]
    }
  }
  foreach bterm $bterms {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  return $ends
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
set visited [dict create]
set chain_faults {}
set lengths {}
foreach chain $target_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set ends [chain_step [$scan_in getNet]]
  set length 0
  set clocks {}
  set last {}
  while {1} {
    if {[llength $ends] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $ends 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $target"
      }
      break
    }
    if {$kind ne "flop"} {
      lappend chain_faults "chain $chain enters a tile"
      break
    }
    if {[dict exists $visited [$target getName]]} {
      lappend chain_faults "[$target getName] is on two chains"
      break
    }
    dict set visited [$target getName] $chain
    incr length
    set last $target
    set clock [clock_of $target]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set ends [chain_step [[$target findITerm QN] getNet]]
  }
  set expected_clock [expr {$chain == $target_register_chain ? "reg_clk" : "clk"}]
  if {$clocks ne [list $expected_clock]} {
    lappend chain_faults "chain $chain on $clocks"
  }
  if {$last ne {} && [string match $first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchroniser stage [$last getName]"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "chain $chain has $length flops"
  }
  lappend lengths $length
}
set missed [expr {[llength $flops] - [dict size $visited]}]
verdict scan:chains [expr {[llength $lengths] == [llength $target_chains] && $chain_faults eq {} && $missed == 0 && $plain eq {}}] \
  "chains $target_chains of $lengths flops, $target_register_chain on reg_clk alone, limit $chain_limit; [llength $flops] scan flops, $missed on no chain, [llength $plain] plain flops [lrange [concat $chain_faults $plain] 0 3]"

# Row chains: scan_in[8r+k] enters tile (r, 0), passes each tile of the row
# and leaves at scan_out[8r+k] on the east edge.
set segments [expr {$tile_chains / $rows}]
set row_faults {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set row [expr {$chain / $segments}]
  set segment [expr {$chain % $segments}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set ends [expr {$scan_in eq "NULL" ? {} : [chain_step [$scan_in getNet]]}]
  for {set column 0} {$column < $columns} {incr column} {
    set expected [[dict get $grid $row,$column] findITerm "scan_in\[$segment\]"]
    if {[llength $ends] != 1 || [lindex $ends 0 1] ne $expected} {
      lappend row_faults "chain $chain misses tile ($row, $column)"
      break
    }
    set ends [chain_step [[[dict get $grid $row,$column] findITerm "scan_out\[$segment\]"] getNet]]
  }
  if {[llength $ends] != 1 || [lindex $ends 0] ne [list port "scan_out\[$chain\]"]} {
    lappend row_faults "chain $chain does not reach scan_out\[$chain\]"
  }
}
verdict scan:rows [expr {$row_faults eq {}}] \
  "$tile_chains chains through the tile rows, $segments a row, [llength $row_faults] faults [lrange $row_faults 0 3]"

# Each output port has one driver, and no other net bears a port's name,
# which write_verilog would join to the port as a second driver.
set doubled {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set drivers 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
  }
  set named [$block findNet [$bterm getName]]
  if {$drivers != 1 || ($named ne "NULL" && $named ne $net)} {
    lappend doubled [$bterm getName]
  }
}
verdict scan:outputs [expr {$doubled eq {}}] \
  "[llength $doubled] output ports with other than one driver or with a second net of their name [join [lrange $doubled 0 3] {, }]"
verdict scan:settings [expr {[lsort -integer [concat $core_chains $register_chain]] eq $target_chains && $register_chain == $target_register_chain && $chain_max_flops <= $chain_limit}] \
  "flow stitches chains $core_chains on clk and $register_chain on reg_clk, up to $chain_max_flops flops"

puts "floorplan check: $items items, $failures failed, on $check_db"
exit [expr {$failures > 0}]
