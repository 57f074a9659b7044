source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

# One corner a session, as sign-off times it, with the tile's view of that
# corner and the extracted parasitics.
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set tile_lib [tile_lib_at $corner]
read_db $top_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
define_corners [string tolower $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  set vt ${flavour}VT
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
read_liberty $tile_lib
read_spef $top_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $top_sdc
# The SDC's loads come after its reference pins are chosen, and a load set
# after the parasitics is timed wrongly until they are read again.
read_spef $top_dir/6_final.spef

set report $top_dir/reports/6_final_${mode}_[string tolower $corner].rpt
puts "final timing, mode $mode, corner $corner, extracted parasitics"
report_corner_slack [string tolower $corner]
clock_parts [tile_clock_insertion_of [regsub {_ss\.log$} $tile_report _[string tolower $corner].log]] \
  [string tolower $corner]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_shares
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
