source flow/tile/settings.tcl
source flow/common/constraints.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_db $tile_dir/3_2_place.odb
read_constraints $tile_sdc
read_constraints $tile_drive_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $tile_dir/reports/3_2_$mode.rpt
file mkdir $tile_dir/reports
puts "placed timing, mode $mode, corner $slow_corner, placement parasitics, clocks ideal"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -format end
report_checks -path_delay min -group_path_count $report_paths -format end
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
