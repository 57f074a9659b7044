source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

# The tree is built with the slow corner alone. With the fast one loaded as
# well, the builder finds no layout for its dummy loads (CTS-0118).
source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_db $tile_dir/3_2_place.odb
read_constraints $tile_sdc
read_constraints $tile_drive_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# one tree from the pin at the middle of the south edge, the clock gates'
# nets included
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before anything is timed.
read_tile_constraints 1
estimate_parasitics -placement

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $tile_dir/4_1_cts.odb
