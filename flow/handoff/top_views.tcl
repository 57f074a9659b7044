source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
source flow/handoff/common.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)
read_top_final $corner

# The SDC's driving cell is skipped while it is read, since
# write_timing_model would count the clock port's driver into every arc.
# The SDC sets it in one command, and a second would mean it has changed.
rename set_driving_cell sdc_set_driving_cell
set skipped_drivers 0
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::clock_tree_built 1
read_constraints $top_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$skipped_drivers != 1} {
  error "$top_sdc sets a driving cell $skipped_drivers times, once expected"
}
read_spef $top_dir/6_final.spef

# write_timing_model leaves the SDC's derates out of every arc, so the
# view's setup and hold carry no on-chip variation. handoff-compare measures
# what that costs at each port.
file mkdir $out_dir
set library ${top_name}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $top_name $out_dir/$library.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_name.lef
}
