source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
source flow/eco/parity_common.tcl
set_thread_count $top_threads

# One mode and corner a session, as sign-off times them, on a routed top and
# its extraction: release 1.0's for the figures before the change, the
# ECO's for those after.
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_db $::env(REPORT_DB)
set report_spef $::env(REPORT_SPEF)
set tile_lib [tile_lib_at $corner]
read_db $report_db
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
read_spef $report_spef
set ::clock_tree_built 1
read_constraints $top_sdc
read_spef $report_spef

# as the frozen final report: scan_en held at the scan flops alone in shift,
# so that the registers behind the clock gates stay clocked
if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 $scan_enables
}

puts "timing of $report_db, mode $mode, corner $corner, extracted parasitics"
report_corner_slack [string tolower $corner]
puts "electrical: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -violators
if {[llength [get_cells -quiet "u_readout.data_parity*"]] > 0} {
  report_parity_paths
} else {
  set header {}
  foreach bit {9 10 11 12 13 14 15} {
    lappend header [get_pins -of_objects [get_cells "u_readout.ro_data\[$bit\]*"] -filter "lib_pin_name == D"]
  }
  puts "header bits 9 to 15: [llength $header] D pins, setup [worst_path_slack max -to $header] ps, hold [worst_path_slack min -to $header] ps"
}
