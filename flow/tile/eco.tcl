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
puts "routed, before the swaps"
report_corner_slack {slow fast}

# The input paths carry three HB4xp67 for hold, which at the slow corner can
# leave them a few picoseconds short. A hold cell on such a path moves from
# RVT to LVT, which keeps its layout and pins, so the routing stands. The
# swap is taken back if it leaves the fast corner short of the hold margin.
# The global router is started because a swap on a routed database crashes
# in its callback otherwise.
proc hold_cells_on {endpoint} {
  set cells {}
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {[string match HB*_ASAP7_75t_R [get_property $inst ref_name]]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc setup_slack_at {endpoint} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
  return [expr {[$path_end slack] * 1e12}]
}

set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_margin] {
  lappend endpoints [$path_end pin]
}

global_route -start_incremental
set swapped 0
foreach endpoint $endpoints {
  foreach inst [hold_cells_on $endpoint] {
    if {[setup_slack_at $endpoint] >= $setup_margin} {
      break
    }
    set rvt [get_property $inst ref_name]
    replace_cell $inst [regsub {_R$} $rvt _L]
    set hold [lindex [find_timing_paths -path_delay min -scenes fast \
      -through [get_pins -of_objects $inst -filter "direction == output"]] 0]
    if {[$hold slack] * 1e12 < $hold_margin} {
      replace_cell $inst $rvt
    } else {
      incr swapped
    }
  }
}
global_route -end_incremental
puts "swaps: $swapped hold cells from RVT to LVT"

puts "routed, after the swaps"
report_corner_slack {slow fast}
report_cell_shares

write_db $tile_dir/5_3_eco.odb
