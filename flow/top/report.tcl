source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/3_2_place.odb
top_timing_setup
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and in
# shift the registers behind the clock gates would go unclocked. Here scan_en
# is held at the scan flops alone, and the gates' SE is left free, which
# passes the clock as well.
if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 $scan_enables
}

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
