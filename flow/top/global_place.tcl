source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/2_3_pdn.odb
top_timing_setup
set_dont_use $dont_use_cells

# A first placement without spreading gives the flop locations that the
# chains follow. The ports are buffered once the scan ports have loads.
global_placement -skip_nesterov_place
source flow/top/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer
connect_supplies

hold_func_constants
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding \
  -routability_driven -timing_driven
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $top_dir/3_1_gpl.odb
