# signoff names the mode. The flow times func with scan_en left free, so
# that the shift paths also get hold repair.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "jet_tile.sdc: unknown mode $sdc_mode"
}

# clock
set sdc_clk_period 1000
if {$sdc_mode eq "shift"} {
  set sdc_clk_period 10000
}
create_clock -name clk -period $sdc_clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# modes
if {$sdc_mode eq "func"} {
  # functional operation holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Every scan flop takes its scan input. The enable is held at the scan
  # flops' SE pins, not at the port, since OpenSTA passes no clock edge
  # through an ICG whose SE is held at 1, and the registers behind the clock
  # gates would go unclocked.
  set_case_analysis 1 [get_pins -hierarchical -filter "lib_pin_name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
}

# every port
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
set sdc_input_latest 500
set sdc_output_required 600
if {$sdc_mode eq "shift"} {
  set sdc_input_latest 4100
  set sdc_output_required 6000
}
set sdc_input_earliest -40
set sdc_output_earliest 0

source /opt/signoff/sdc.tcl
set sdc_clk [at_mean_arrival clk]

# west edge
set sdc_west_in [get_ports {tower_in* tower_valid_in tower_crossing_in* sum_in* cfg_in* scan_in*}]
set sdc_west_out [get_ports {list_out* list_valid_out list_crossing_out*}]
set_input_delay {*}$sdc_clk -max $sdc_input_latest $sdc_west_in
set_input_delay {*}$sdc_clk -min $sdc_input_earliest $sdc_west_in
set_output_delay {*}$sdc_clk -max $sdc_output_required $sdc_west_out
set_output_delay {*}$sdc_clk -min $sdc_output_earliest $sdc_west_out

# east edge
set sdc_east_in [get_ports {list_in* list_valid_in}]
set sdc_east_out [get_ports {tower_out* tower_valid_out tower_crossing_out* sum_out* cfg_out* scan_out*}]
set_input_delay {*}$sdc_clk -max $sdc_input_latest $sdc_east_in
set_input_delay {*}$sdc_clk -min $sdc_input_earliest $sdc_east_in
set_output_delay {*}$sdc_clk -max $sdc_output_required $sdc_east_out
set_output_delay {*}$sdc_clk -min $sdc_output_earliest $sdc_east_out

# north and south halo
set sdc_halo_in [get_ports {halo_north_in* halo_south_in*}]
set sdc_halo_out [get_ports {halo_north_out* halo_south_out*}]
set_input_delay {*}$sdc_clk -max $sdc_input_latest $sdc_halo_in
set_input_delay {*}$sdc_clk -min $sdc_input_earliest $sdc_halo_in
set_output_delay {*}$sdc_clk -max $sdc_output_required $sdc_halo_out
set_output_delay {*}$sdc_clk -min $sdc_output_earliest $sdc_halo_out

# test
set sdc_test_in [get_ports scan_en]
set_input_delay {*}$sdc_clk -max $sdc_input_latest $sdc_test_in
set_input_delay {*}$sdc_clk -min $sdc_input_earliest $sdc_test_in
