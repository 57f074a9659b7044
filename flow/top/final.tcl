source flow/top/settings.tcl
set_thread_count $top_threads

read_db $top_dir/5_3_fill.odb

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $top_dir/6_final.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
