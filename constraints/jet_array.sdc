# signoff names the mode. The flow times func with scan_en and test_mode
# left free, so that the shift paths also get hold repair.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "jet_array.sdc: unknown mode $sdc_mode"
}

# clocks
set sdc_clk_period 1000
if {$sdc_mode eq "shift"} {
  set sdc_clk_period 10000
}
create_clock -name clk -period $sdc_clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# modes
if {$sdc_mode eq "func"} {
  # functional operation holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional operation lets the synchronised resets act
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Every scan flop takes its scan input. The enable is held at the scan
  # flops' SE pins, not at the port, since OpenSTA passes no clock edge
  # through an ICG whose SE is held at 1, and the registers behind the clock
  # gates would go unclocked. In flat timing this holds the tiles' flops too.
  set_case_analysis 1 [get_pins -hierarchical -filter "lib_pin_name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
  # test mode holds both synchronised resets inactive during shift
  set_case_analysis 1 [get_ports test_mode]
}

# tiles
set sdc_constant_slot {}
foreach sdc_row {0 1 2 3} {
  foreach sdc_column {0 1 2} {
    set sdc_tile u_tile_${sdc_row}_${sdc_column}
    set sdc_slot_width [expr {[llength [get_pins $sdc_tile/tower_out*]] / 4}]
    for {set sdc_bit [expr {3 * $sdc_slot_width}]} {$sdc_bit < 4 * $sdc_slot_width} {incr sdc_bit} {
      lappend sdc_constant_slot [get_pins "$sdc_tile/tower_out\[$sdc_bit\]"]
    }
  }
}
# Slot 3 of tower_out is tied low inside every tile, since the one-slot shift
# leaves no input slot to fill it, and the tile's timing model has no arc to
# those pins. The constant stands for the tie, so that slot 3 of tower_in of
# the tile to the east is not left unconstrained.
set_case_analysis 0 $sdc_constant_slot

# every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slew
# The kit's Liberty holds every cell pin to 320 ps, but the tile's view sets
# no limit on its input pins, so neither repair nor the timer judged a wire
# into a tile: on the final data of the split band's third run, long
# configuration trunks reached 658 ps at the column-0 tiles' cfg_in pins at
# SS. The design's limit holds every pin, the tiles' and the SRAMs' among
# them, to the same 320 ps.
set_max_transition 320 [current_design]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# the tiles' views take the early derate of their hand-off
source constraints/view_derates.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sdc_clk [at_mean_arrival clk]
set sdc_reg_clk [at_mean_arrival reg_clk]

proc sdc_budget {func_delay} {
  if {$::sdc_mode eq "shift"} {
    return 4000
  }
  return $func_delay
}

# tower streams
set_input_delay {*}$sdc_clk -max [sdc_budget 400] [get_ports tower_*]
set_input_delay {*}$sdc_clk -min 0 [get_ports tower_*]

# tower-sum bus
set_input_delay {*}$sdc_clk -max [sdc_budget 400] [get_ports sum_in*]
set_input_delay {*}$sdc_clk -min 0 [get_ports sum_in*]
set_output_delay {*}$sdc_clk -max [sdc_budget 450] [get_ports sum_out*]
set_output_delay {*}$sdc_clk -min 0 [get_ports sum_out*]

# candidates
set_output_delay {*}$sdc_clk -max [sdc_budget 500] [get_ports cand_*]
set_output_delay {*}$sdc_clk -min 0 [get_ports cand_*]

# accept
set_input_delay {*}$sdc_clk -max [sdc_budget 550] [get_ports l1a*]
set_input_delay {*}$sdc_clk -min 0 [get_ports l1a*]

# readout
set_input_delay {*}$sdc_clk -max [sdc_budget 450] [get_ports ro_ready]
set_input_delay {*}$sdc_clk -min 0 [get_ports ro_ready]
set_output_delay {*}$sdc_clk -max [sdc_budget 450] [get_ports {ro_data* ro_valid ro_last}]
set_output_delay {*}$sdc_clk -min 0 [get_ports {ro_data* ro_valid ro_last}]

# register port
set_input_delay {*}$sdc_reg_clk -max 4000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$sdc_reg_clk -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$sdc_reg_clk -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$sdc_reg_clk -min 0 [get_ports {csr_ack csr_rdata*}]

# test ports, chain 35 holding the top's reg_clk flops
set sdc_clk_test_in [get_ports {scan_en test_mode}]
set sdc_clk_test_out {}
for {set sdc_chain 0} {$sdc_chain < 35} {incr sdc_chain} {
  lappend sdc_clk_test_in [get_ports "scan_in\[$sdc_chain\]"]
  lappend sdc_clk_test_out [get_ports "scan_out\[$sdc_chain\]"]
}
set_input_delay {*}$sdc_clk -max [sdc_budget 400] $sdc_clk_test_in
set_input_delay {*}$sdc_clk -min 0 $sdc_clk_test_in
set_output_delay {*}$sdc_clk -max [sdc_budget 450] $sdc_clk_test_out
set_output_delay {*}$sdc_clk -min 0 $sdc_clk_test_out
set_input_delay {*}$sdc_reg_clk -max [sdc_budget 400] [get_ports {scan_in[35]}]
set_input_delay {*}$sdc_reg_clk -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$sdc_reg_clk -max [sdc_budget 450] [get_ports {scan_out[35]}]
set_output_delay {*}$sdc_reg_clk -min 0 [get_ports {scan_out[35]}]

# resets
# The timer starts no path at an input without a delay, so each reset
# counts from an edge of the clock of its synchroniser.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous and enter only two-flop synchronisers,
# so their route is bounded to one clk period
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n reg_rst_n}]
# an asynchronous reset has no hold requirement
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# the clocks are asynchronous and meet only at synchronisers and at registers
# held by a synchronised handshake, so each crossing is bounded to one clk period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound on the crossings into clk
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous clocks have no hold requirement between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# likewise no hold requirement into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
