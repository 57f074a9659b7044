source flow/top/settings.tcl
source flow/top/common.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/3_2_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

file mkdir $top_dir/reports
set congestion [file normalize $top_dir/reports/5_1_trial_congestion.rpt]
global_route -congestion_report_file $congestion -allow_congestion -verbose

# areas of the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [instances_of $block $tile_master]
set grid [tile_grid $block $tiles]
lassign [grid_size $grid] rows columns
set band_x1 [expr {double([[[dict get $grid 0,0] getBBox] xMin]) / $dbu}]
set array_x1 [expr {double([[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax]) / $dbu}]
set sram_box {}
foreach inst [instances_of $block $sram_master] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$sram_box eq {}} {
    set sram_box $corners
  } else {
    lassign $sram_box x0 y0 x1 y1
    set sram_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set sram_box [lmap value $sram_box {expr {double($value) / $dbu}}]
set tile_boxes {}
foreach tile $tiles {
  set box [$tile getBBox]
  lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc area_of_point {x y} {
  global band_x1 array_x1 sram_box tile_boxes
  lassign $sram_box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    return "over the SRAMs"
  }
  if {$x < $band_x1} {
    return "band"
  }
  if {$x > $array_x1} {
    return "east margin"
  }
  foreach box $tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return "tiles"
    }
  }
  return "channels"
}

# The abstract blocks every layer up to M6 over a tile, so a gcell that
# holds a tile pin has no capacity there, although the pin is reached from
# outside the tile. Such a gcell holds a tile pin of each net through it.
proc holds_tile_pins {names x0 y0 x1 y1} {
  global tile_master dbu
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      return 0
    }
    set found 0
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[[[$iterm getInst] getMaster] getName] eq $tile_master &&
          [$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# overflow by area, and the zero-capacity gcells that hold tile pins
set file [open $congestion]
set text [read $file]
close $file
set overflow [dict create]
set blocked [dict create]
set blocked_pins [dict create]
foreach entry [regexp -all -inline {srcs:[^\n]*\n\s*comment:[^\n]*\n\s*bbox = [^\n]*} $text] {
  regexp {srcs: ([^\n]*)\n} $entry -> sources
  regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $entry -> capacity usage amount
  regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $entry -> x0 y0 x1 y1
  set area [area_of_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict incr overflow $area $amount
  if {$capacity == 0} {
    dict incr blocked $area
    set names [lmap source $sources {regsub {^net:} $source {}}]
    if {[holds_tile_pins $names $x0 $y0 $x1 $y1]} {
      dict incr blocked_pins $area
    }
  }
}
foreach area {band "over the SRAMs" channels tiles "east margin"} {
  set amount [expr {[dict exists $overflow $area] ? [dict get $overflow $area] : 0}]
  set zero [expr {[dict exists $blocked $area] ? [dict get $blocked $area] : 0}]
  set zero_pins [expr {[dict exists $blocked_pins $area] ? [dict get $blocked_pins $area] : 0}]
  puts [format "route trial: %-15s overflow %6d, %5d gcells without capacity, %5d of them at tile pins" \
    $area $amount $zero $zero_pins]
}
