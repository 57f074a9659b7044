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

proc channel_logic {block channels} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_buffer $inst] || [regexp {^INV} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend found $inst
      }
    }
  }
  return $found
}

detailed_placement
set moved [channel_logic $block $channels]
foreach inst $moved {
  set box [$inst getBBox]
  if {[$box xMin] - $array_x0 < $array_x1 - [$box xMax]} {
    $inst setLocation [expr {$array_x0 - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation $array_x1 [$box yMin]
  }
}
if {$moved ne {}} {
  puts "place: [llength $moved] logic cells moved out of the channels"
  detailed_placement
}
set left [channel_logic $block $channels]
if {$left ne {}} {
  error "logic cells in the channels: [lmap inst [lrange $left 0 4] {$inst getName}]"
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
set moved [channel_logic $block [list $strip]]
foreach inst $moved {
  $inst setLocation $column_east [[$inst getBBox] yMin]
}
if {$moved ne {}} {
  puts "place: [llength $moved] logic cells moved from the port strip beside the SRAM column"
  detailed_placement
}
set left [channel_logic $block [list $strip]]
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
