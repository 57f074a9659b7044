source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/3_2_place.odb
top_timing_setup
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)

set report $top_dir/reports/3_2_$mode.rpt
file mkdir $top_dir/reports
puts "placed timing, mode $mode, corner $slow_corner, placement parasitics, clocks ideal, tiles by their Liberty model"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -format end
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints
