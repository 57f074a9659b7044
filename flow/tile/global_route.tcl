source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/4_2_repair.odb
read_corners {slow SS fast FF}
read_tile_constraints 1
set_dont_use $dont_use_cells

# global route, signals on M2 to M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $tile_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack {slow fast}

# repair on the routed estimate, as after the tree
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_around_hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_congestion_setup.rpt

# The kit's LEF states no antenna rules and the library has no diode, so
# the check stands alone and must find nothing.
check_antennas -report_file $tile_dir/reports/5_1_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slack {slow fast}
report_design_area
report_cell_shares

write_db $tile_dir/5_1_grt.odb
