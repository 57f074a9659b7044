source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_db $top_dir/4_2_repair.odb
read_top_corners
top_constraints_after_tree
set_dont_use $dont_use_cells

# Signals on M2 to M7. M2 to M4 keep the platform's reserve for pin
# access. Above them the reserve is smaller: over the SRAM column, where M6
# is the only layer east to west, and along the band, whose vertical
# through-routes use M5 and M7, no pins are reached. With the platform's
# 0.25 on every layer, two rounds left 5,131 overflow, 3,206 of it over the
# SRAMs; with 0.10 above M4, 351.
# An M7 jog just inside the outer edge of a tile puts its M6 via on the
# tile's M6 straps, as at the west edge of tile (3, 0) in the first full
# pass. M7 is closed in a strip inside the west edge of column 0 and the
# east edge of column 3, where the top reaches the tiles' edge pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [tile_grid $block [instances_of $block $tile_master]]
lassign [grid_size $grid] rows columns
set m7 [[ord::get_db_tech] findLayer M7]
set strip [expr {round($tile_edge_m7_keepout * $dbu)}]
for {set row 0} {$row < $rows} {incr row} {
  set west [[dict get $grid $row,0] getBBox]
  set east [[dict get $grid $row,[expr {$columns - 1}]] getBBox]
  odb::dbObstruction_create $block $m7 [$west xMin] [$west yMin] [expr {[$west xMin] + $strip}] [$west yMax]
  odb::dbObstruction_create $block $m7 [expr {[$east xMax] - $strip}] [$east yMin] [$east xMax] [$east yMax]
}

set_global_routing_layer_adjustment $route_pin_layers $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $upper_route_adjustment
pin_access
set congestion $top_dir/reports/5_1_congestion.rpt
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion -allow_congestion -verbose

# The router is allowed to finish with overflow so that its report shows
# where; the stage then fails on any.
proc overflow_in {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  set total 0
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} $text] {
    incr total $amount
  }
  return $total
}
set overflow [overflow_in $congestion]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route leaves $overflow overflow, listed in $congestion"
}

estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack {slow fast}

# Repair on the routed estimate. Nets whose routes came out longer than
# their placement estimate get repeaters and sizes first.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] > 0} {
  set_dont_touch $hold_cells
}
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap -verbose
if {[llength $hold_cells] > 0} {
  unset_dont_touch $hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_setup.rpt

# The kit's LEF states no antenna rules, so the check must find nothing.
check_antennas -report_file $top_dir/reports/5_1_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slack {slow fast}
report_design_area
report_cell_shares

write_db $top_dir/5_1_grt.odb
