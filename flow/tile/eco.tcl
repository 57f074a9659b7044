source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/5_2_route.odb
read_corners {slow SS fast FF}
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/5_2_route.spef
}
read_tile_constraints 1

# The SDC's loads come after its reference pins are chosen, and a load set
# after the parasitics is timed wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/5_2_route.spef
}
set_dont_use $dont_use_cells
puts "routed, before the swap"
report_corner_slack {slow fast}

# The input paths carry three HB4xp67 for hold, which at the slow corner can
# leave them a few picoseconds short. Swapping flavours keeps every cell's
# outline and pins, so the routing stands. The global router is started
# because a swap on a routed database crashes in its callback otherwise.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
global_route -end_incremental

puts "routed, after the swap"
report_corner_slack {slow fast}
report_cell_shares
foreach corner {slow fast} {
  if {[worst_slack_at $corner min] < 0} {
    error "the swap leaves a hold violation at the $corner corner"
  }
}

write_db $tile_dir/5_3_eco.odb
