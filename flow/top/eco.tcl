source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $route_threads

# routed parasitics
# The kit has one set of extraction rules, and each corner reads the SPEF
# in its own right, since one read serves only the first corner.
proc read_routed_parasitics {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The SDC takes its budgets' reference register on the extracted layout, as
# sign-off does. Taken on the placement estimate, it read the stream ports
# 19 ps worse than sign-off's choice.
read_db $top_dir/5_2_route.odb
read_top_corners
top_constraints_after_tree [list read_routed_parasitics $top_dir/reports/5_2_route.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/reports/5_2_route.spef
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_electrical {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "$label: $slew slew and $capacitance capacitance violations"
}

puts "routed, before the ECO"
report_corner_slack {slow fast}
report_electrical "routed, before the ECO"

# state of every cell and net before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repairs on the extracted layout
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
connect_supplies
detailed_placement
check_placement -verbose

# Every net with a new, resized or moved cell on it loses its wires, so
# that the router takes it again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed taken up"
global_route -end_incremental -congestion_report_file $top_dir/reports/5_2_eco_congestion.rpt

# The detailed router takes every net that has guides as its own, and with
# the kept wires in place its first round on the split band's top left
# 1,578,838 violations. Every signal wire is therefore taken up, and the
# whole top is routed again from the guides, which the incremental global
# route has kept for the untouched nets.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of all $cleared routed signal nets taken up for the detailed route"

detailed_route -output_drc $top_dir/reports/5_2_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
puts "eco detailed route: [drt::detailed_route_num_drvs] violations left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

read_routed_parasitics $top_dir/reports/5_2_eco.spef
puts "routed, after the ECO"
report_corner_slack {slow fast}
report_electrical "routed, after the ECO"
report_design_area
report_cell_shares

write_db $top_dir/5_2_eco.odb
