source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_db $top_dir/4_2_repair.odb
read_top_corners
top_constraints_after_tree
set_dont_use $dont_use_cells

# signals on M2 to M7
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $top_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack {slow fast}

# repair on the routed estimate
global_route -start_incremental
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
