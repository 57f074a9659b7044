source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/3_1_gpl.odb
top_timing_setup
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
hold_func_constants
repair_timing -setup -setup_margin $place_setup_margin
connect_supplies

# The legaliser may use the soft channel blockages, which the repeaters of
# long nets need. Logic cells that it puts there move to the nearer end of
# the channel, beside the band or the margin, and are legalised again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [tile_grid $block [instances_of $block $tile_master]]
lassign [grid_size $grid] rows columns
set array_x0 [[[dict get $grid 0,0] getBBox] xMin]
set array_x1 [[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax]
set channels {}
foreach channel [lrange [channel_ranges $block $grid] 1 end-1] {
  lassign $channel low high
  lappend channels [list $array_x0 [expr {round($low * $dbu)}] $array_x1 [expr {round($high * $dbu)}]]
}

# A buffer or inverter in a channel stays there only while every pin of its
# nets lies within half a tile row of the channel (the port strip passes no
# reach, and keeps its repeaters). A pin farther off is reached round a
# tile, which the top cannot route over, while the placement estimate takes
# the straight line over it. In the run at 384f402 the placer put 4 port
# buffers of tower_halo_north in the channel below row 3, 52 um east of the
# band, each with one load in the north strip 100 um above. The global route
# went round tile (3, 0) through the band, 38 fF against the estimate's
# straight line. Each ECO round's repair_design then added a BUFx2 beside
# the last, since it placed its buffer on that line, over the tile, and the
# fifth left a register's D pin at 435.5 ps once routed. Moved to the
# channel's west end, the 4 buffers sit in the band at x = 34 to 36 um.
proc reaches_past_row {inst y0 y1 reach} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] ok x y
      if {$ok && ($y > $y1 + $reach || $y < $y0 - $reach)} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box yMin] > $y1 + $reach || [$box yMax] < $y0 - $reach} {
        return 1
      }
    }
  }
  return 0
}

proc channel_logic {block channels reach} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set repeater [expr {[is_buffer $inst] || [regexp {^INV} [$master getName]]}]
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 &&
          (!$repeater || ($reach ne "" && [reaches_past_row $inst $y0 $y1 $reach]))} {
        lappend found $inst
      }
    }
  }
  return $found
}
set half_row [expr {[[[dict get $grid 0,0] getBBox] getDY] / 2}]

# A moved cell that the legaliser puts back into a full channel end goes
# again, a little farther out each pass.
detailed_placement
set total 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved [channel_logic $block $channels $half_row]
  if {$moved eq {}} {
    break
  }
  set offset [expr {round($pass * 2.0 * $dbu)}]
  foreach inst $moved {
    set box [$inst getBBox]
    if {[$box xMin] - $array_x0 < $array_x1 - [$box xMax]} {
      $inst setLocation [expr {$array_x0 - [$box getDX] - $offset}] [$box yMin]
    } else {
      $inst setLocation [expr {$array_x1 + $offset}] [$box yMin]
    }
  }
  incr total [llength $moved]
  detailed_placement
}
puts "place: $total moves of logic cells and long-net repeaters out of the channels, in $pass passes"
set left [channel_logic $block $channels $half_row]
if {$left ne {}} {
  error "logic cells or long-net repeaters in the channels: [lmap inst [lrange $left 0 4] {$inst getName}]"
}

# The strip west of the SRAM column holds the port buffers. Logic and
# registers that the placer put there are cut off from the band by the
# column, so their clock and data cross it twice; they move beside the
# column's east edge.
set sram_boxes [lmap inst [instances_of $block $sram_master] {$inst getBBox}]
set strip [list [[$block getCoreArea] xMin] [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]] \
  [expr {[tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]] - round($sram_halo_x * $dbu)}] \
  [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]]
set column_east [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]] + round($sram_halo_x * $dbu)}]
set moved [channel_logic $block [list $strip] ""]
foreach inst $moved {
  $inst setLocation $column_east [[$inst getBBox] yMin]
}
if {$moved ne {}} {
  puts "place: [llength $moved] logic cells moved from the port strip beside the SRAM column"
  detailed_placement
}
set left [channel_logic $block [list $strip] ""]
if {$left ne {}} {
  error "logic cells in the port strip: [lmap inst [lrange $left 0 4] {$inst getName}]"
}
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
file mkdir $top_dir/reports
report_checks -path_delay max -group_path_count $report_paths -fields {slew capacitance fanout} -digits 1 \
  > $top_dir/reports/3_2_setup.rpt

write_db $top_dir/3_2_place.odb
