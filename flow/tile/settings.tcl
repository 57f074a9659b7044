proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set tile_name jet_tile
set tile_dir [from_env TILE_DIR build/jet_tile]
set tile_netlist [from_env TILE_NETLIST $tile_dir/1_synth.v]
set tile_sdc [from_env TILE_SDC $tile_dir/1_synth.sdc]
set tile_drive_sdc [from_env TILE_DRIVE_SDC constraints/jet_tile_drive.sdc]
set tile_threads 8

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {R L SL}
set slow_corner SS

# floorplan
set site_name asap7sc7p5t
set tile_utilisation 0.58
# Cell area growth from synthesis to the routed tile, scan swap included:
# 15.4% at global route in the 36-step trial with the three-slot column
# sort, no output port buffers and each scan band walked by clock net
# (3,040.1 to 3,507.8 um2).
set tile_growth 0.154
set tile_aspect 1.5
set outline_grid_x 1.728
set outline_grid_y 8.64
set inner_channel 4.32
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set tower_layer M4
set edge_layer M6
set halo_layer M5
set halo_tracks 4
set halo_start 2.16
set south_layer M5
set south_spacing_tracks 8
set pin_depth 0.24

# scan swap
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.08
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 1.08
set strap_keepout 0.12

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set scan_segments 8
set scan_column_width 2.16
set scan_buffer BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set report_paths 5
set sync_first_stage *first_stage*
