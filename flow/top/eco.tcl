source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $route_threads

# The routed top's parasitics come from an extraction in a session of its
# own (flow/top/extract.tcl), since extraction rewrites the wires that the
# router then takes up again. Each corner reads the SPEF in its own right,
# since one read serves only the first corner.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set step_start [clock seconds]
proc step_done {label} {
  global step_start
  set now [clock seconds]
  puts "eco time: $label [expr {$now - $step_start}] s"
  set step_start $now
}

# The SDC takes its budgets' reference register on the extracted layout, as
# sign-off does. Taken on the placement estimate, it read the stream ports
# 19 ps worse than sign-off's choice.
set route_spef $::env(ROUTE_SPEF)
set source_db [setting_from_env ECO_SOURCE $top_dir/5_2_route.odb]
set out_db [setting_from_env ECO_OUT $top_dir/5_2_eco.odb]
set reroute_all [setting_from_env ECO_REROUTE_ALL 1]
read_db $source_db
read_top_corners
top_constraints_after_tree [list read_routed_parasitics $route_spef]
read_routed_parasitics $route_spef
set_dont_use $dont_use_cells
set block [ord::get_db_block]
step_done "read"

proc report_electrical {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "$label: $slew slew and $capacitance capacitance violations"
  return [expr {$slew + $capacitance}]
}

puts "routed, before the ECO"
report_corner_slack {slow fast}
report_electrical "routed, before the ECO"

# cells and nets before a round of edits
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

proc take_state {} {
  global cells_before nets_before
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
}

# Pin shapes of a master, by pin. A change of threshold flavour keeps the
# layout, so such a cell keeps its place and its wires.
proc pin_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return [list [$master getWidth] [$master getHeight] $shapes]
}

proc layout_kept {inst} {
  global cells_before
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    return 0
  }
  lassign [dict get $cells_before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    return 0
  }
  set now [$inst getMaster]
  return [expr {$master eq [$now getName] || [pin_shapes [[ord::get_db] findMaster $master]] eq [pin_shapes $now]}]
}

# Legalises the new and resized cells only, then takes up the wires of
# every net whose pins changed or on which a cell moved or took another
# layout, and routes those globally again. Unchanged cells are locked for
# the legaliser: left free, it moved some of them, clock tree buffers among
# them, and the incremental global route then took 1,375 s where it takes
# about 100 s with them locked.
proc finish_round {label} {
  global cells_before nets_before top_dir
  set block [ord::get_db_block]
  set added [dict create]
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict incr added [regsub {_?\d+$} $name {}]
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[layout_kept $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
  set removed [expr {[dict size $cells_before] + $added_count - [llength [$block getInsts]]}]
  puts "eco $label: $added_count cells added ($added), $resized resized, $removed removed"
  connect_supplies
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[layout_kept $inst]} {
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
  puts "eco $label: [dict size $touched] nets touched, wires of $destroyed taken up"
  global_route -end_incremental -congestion_report_file $top_dir/reports/[file rootname [file tail $::out_db]]_congestion_$label.rpt
}

# first round: repairs on the extracted layout
take_state
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
step_done "repairs"
finish_round timing
step_done "legalisation and global route"

# second round: slew and capacitance with estimated wires
# The new nets have no parasitics in the SPEF, so the first round sized the
# new hold buffers for their pin loads alone, and 17 of them then broke the
# slew limit once routed. Every net is now estimated from its global route,
# which gives the new nets their wires. The repair itself works on the
# placement estimate, since the resizer could not rebuild the global route
# of an untouched net (RSZ-0074). Hold is not judged on these estimates,
# which move the clock tree too.
estimate_parasitics -global_routing
if {[report_electrical "after the timing round, global route estimate"] > 0} {
  take_state
  estimate_parasitics -placement
  report_electrical "after the timing round, placement estimate"
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  finish_round electrical
  estimate_parasitics -global_routing
  report_electrical "after the electrical round, global route estimate"
}
step_done "electrical round"

# The first round routes the whole top again from the guides, which the
# incremental global route has kept for the untouched nets. A round that
# keeps the other wires routes only its own nets: on a database routed in a
# session of its own that converged to no violation, while after a route
# that DRT-1231 (a pin without access point) had stopped in the same
# session, 673 violations stayed through 40 rounds.
if {$reroute_all} {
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
}

set drc_report $top_dir/reports/[file rootname [file tail $out_db]]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco detailed route: $violations violations left, listed in $drc_report"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
step_done "detailed route"
report_design_area
report_cell_shares

write_db $out_db
