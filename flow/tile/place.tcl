source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/common/scan_chains.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_db $tile_dir/3_1_gpl.odb
read_constraints $tile_sdc
read_constraints $tile_drive_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $scan_buffer]
stitch_scan_chains $block $scan_segments $scan_column_width $buffer

# buffer_ports leaves out inputs under case analysis
foreach port {scan_en} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {[llength $loads] > 0 && !$buffered} {
    insert_buffer -buffer_cell $scan_buffer -net $port -buffer_name ${port}_buffer
  }
}

# repair_design leaves a net under case analysis alone, so the test
# controls are freed for it and given their mode values again after.
set held {}
foreach port {scan_en} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held $port $value
    unset_case_analysis [get_ports $port]
  }
}
estimate_parasitics -placement
repair_design
foreach {port value} $held {
  set_case_analysis $value [get_ports $port]
}

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints

write_db $tile_dir/3_2_place.odb
