source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

# One corner a session, as sign-off times it.
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/6_final.odb
read_corners [list [string tolower $corner] $corner]
read_spef $tile_dir/6_final.spef
read_tile_constraints 1

# The SDC's loads come after its reference pins are chosen, and a load set
# after the parasitics is timed wrongly until they are read again.
read_spef $tile_dir/6_final.spef

set report $tile_dir/reports/6_final_${mode}_[string tolower $corner].rpt
puts "final timing, mode $mode, corner $corner, extracted parasitics"
report_corner_slack [string tolower $corner]
report_clock_arrivals
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_shares
check_setup -verbose
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
