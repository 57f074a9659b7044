set top_name jet_array
set tile_master jet_tile
set sram_master fakeram_256x64
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_dir [setting_from_env TOP_DIR build/jet_array]
set top_netlist [setting_from_env TOP_NETLIST $top_dir/1_synth.v]
set top_sdc [setting_from_env TOP_SDC $top_dir/1_synth.sdc]
set tile_lef [setting_from_env TILE_LEF build/jet_tile/views/jet_tile.lef]
set tile_lib [setting_from_env TILE_LIB build/jet_tile/views/jet_tile_ss.lib]
set top_threads [setting_from_env TOP_THREADS 4]
# Detailed routing is most of the top's run and nothing else of
# `make signoff` runs beside it, so it takes 12 of the machine's 15 cores.
set route_threads [setting_from_env ROUTE_THREADS 12]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set slow_corner SS

# floorplan
set site_name asap7sc7p5t
set outline_grid_x 1.728
set outline_grid_y 8.64
set edge_channel 8.64
set core_inset 0.54
set inner_channel_min 4.32
set channel_max 10.0
set band_utilisation 0.52
# Cell area growth from synthesis to the routed band, scan swap and port
# buffers included: 12.2% in the first full pass (2,990.7 to 3,357.1 um2),
# 19.4% after repair once the band and the tiles shared one clock target
# (3,570.0 um2), which left a band sized from 12.2% at 53.7%.
set band_growth 0.194
set tile_row_halo_x 0.216
set tile_row_halo_y 0.27
set port_buffer BUFx2_ASAP7_75t_R
set port_strip 3.456
set east_margin 3.456
set sram_grid_x 0.432
set sram_grid_y 4.32
set sram_halo_x 0.864
set sram_halo_y 0.54
# the SRAM column is split into this many stacks, at the south and north ends
set sram_stacks 2
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_depth 0.24
set pin_layers {M4 M6}
# one free track between port pins
set pin_spacing_tracks 2

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.08
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 6.912
set m8_strap_width 1.6
set m8_strap_spacing 1.6
set m8_strap_pitch 6.48
set m9_strap_width 1.6
set m9_strap_spacing 1.6
set m9_strap_pitch 6.4
set strap_keepout 0.064
# bumps of each rail, for the drop at sign-off
set bump_pitch 50.0
set bump_size 16.0
# M6 supply pairs kept over each SRAM for its feed
set sram_m6_pairs 6

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set core_chains {32 33 34}
set register_chain 35
set first_stage_pattern *first_stage*
set chain_max_flops 3000
set chain_row_height 10.8

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Sign-off holds clock pins to 60 ps of slew at the typical corner. The
# tree is held to this at the slow corner, where slews are about a quarter
# longer, and drivers of pins over it are sized up in this order.
set clock_slew_limit 70
set clock_split_buffer BUFx8_ASAP7_75t_L
set clock_slew_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_delay_max 40
# the trunk runs this far west of the array, the taps this far below the pins
set clock_trunk_inset 2.0
set clock_tap_drop 2.16
# the SRAM clock buffers stand this far east of the SRAM clock pins
set clock_sram_offset 2.0
# the SRAM branch's trunk has a buffer at least this often (um)
set clock_sram_segment 80
# the SRAM clock pins see the clock this much before the band's registers
set sram_clock_lead 60
# mean clock arrival over every clk register of the array (Specification,
# Clocks: 595 ps, 565 to 625 ps accepted), and rounds of leaf balancing
set clock_insertion_target 595
set clock_leaf_rounds 3
# Trim of the routed tree (flow/top/clock_trim.tcl): whole delay buffers of
# this estimated delay, at most this many moves, and this many added ahead
# of one group or taken out, until the routed spread is within the aim.
set clock_trim_step 24
set clock_trim_aim 80
set clock_trim_moves 40
set clock_trim_max_added 2
set clock_trim_max_removed 1
# Delay buffers that the trim may add ahead of the tile pins' root, and how
# far above the insertion target they may take the mean over every
# register (the specification accepts 30 ps).
set clock_tile_root clktree_root
set clock_trim_root_moves 3
set clock_trim_mean_margin 20
# Flat timing of the third routed top at the slow corner put the tiles'
# earliest register 153.8 ps behind the tile's clock pin, where the tile's
# own report gives 172.4 ps: the report times the tile from its port.
set tile_clock_flat_shift 18.6
# Leaves of the band's tree. The band beside the SRAM column is about 13 um
# wide, and leaves 40 um across ran up to 145 ps of clock slew there.
set clock_cluster_size 16
set clock_cluster_diameter 20
# sections of the band's ungated registers, by height
set clock_band_sections 8
# The tiles' registers see the clock this much after the band's. Port
# budgets count from the mean arrival over the array's registers, which
# sign-off at the top takes over the band's own registers only, so the band
# and the tiles share one target: an offset of 40 ps in the first full pass
# put sign-off's reference 40 ps before the flat one and the north edge
# registers 70 ps from the band's mean.
set tile_clock_delay 0
# The tile's mean clock arrival at its registers behind its clock pin, at
# the slow corner, from the log of the routed tile's final report.
set tile_report [setting_from_env TILE_REPORT build/jet_tile/logs/report_func_ss.log]
proc tile_clock_insertion_of {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {clock: \d+ register pins, insertion ([\d.]+) ps} $text -> insertion]} {
    error "$report gives no clock insertion"
  }
  return $insertion
}
proc tile_register_count_of {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {clock: (\d+) register pins, insertion} $text -> count]} {
    error "$report gives no register count"
  }
  return $count
}

# repair margins, in ps
set setup_margin 10
set hold_margin 10
# Margins of the repair on the routed top (slew in percent of the limit).
# The ECO times both corners in one session, where the budgets' reference
# register can differ by a few ps from sign-off's, one corner a session.
# At 15 ps the hold repair of the split band's routed top took 1,121 hold
# buffers for 1,139 endpoints, against a worst miss of 7.2 ps at FF.
set eco_setup_margin 5
set eco_hold_margin 8
set eco_slew_margin 10
# the cells' own limit of transition, in ps, which sign-off applies
set slew_limit 320
# stream control fan-out, built at the start of repair
set stream_ports {tower_valid tower_crossing*}
set stream_buffer BUFx12f_ASAP7_75t_SL
set stream_band_buffer BUFx2_ASAP7_75t_R
# in um, the root east of its port and the trunks west of the array
set stream_root_inset 1.5
set stream_trunk_inset 3.0
# Longest trunk wire between two buffers, in um. Global routing puts the
# trunks mostly on M5, where segments longer than the placement estimate
# favours are faster.
set stream_trunk_span 80

# placement
set signal_layers M2-M7
# global route capacity held back on every signal layer
set route_adjustment 0.25
set route_pin_layers M2-M4
set route_upper_layers M5-M7
set upper_route_adjustment 0.10
set route_iterations 30
# detailed routing rounds at most
set route_end_iteration 40
# M7 kept out of a strip inside the tiles' outer edges
set tile_edge_m7_keepout 0.4
set clock_layers M4-M7
set place_density 0.60
set place_padding 1
# slack kept in hand for the clock tree and routing
set place_setup_margin 25
# Setup is placed and repaired with the test ports at their func values.
# Left free, they hold the scan enable's tree to the functional input budget
# of the 1 ns clock, which no mode asks for, and the timing-driven placer
# then weights that tree above the real paths.
set func_constants {scan_en 0 test_mode 0}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set report_paths 10
