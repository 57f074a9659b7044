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
  incr ::eco_edits [expr {$added_count + $resized + $removed}]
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

# The plan of flow/top/clock_trim.tcl: delay buffers taken out ahead of the
# latest groups of the routed tree, and added ahead of the earliest. An
# added buffer stands just west of the pin that it feeds, and the round's
# legalisation places it.
proc carry_out_clock_trim {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set added 0
  set removed 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set move [lindex $line 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string is integer -strict $move]} {
      error "clock trim: cannot read '$line' of $path"
    }
    if {$move < 0} {
      foreach buffer_name [lrange $line 2 end] {
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
          error "clock trim: $buffer_name of '$line' is not in the design"
        }
        set from [[$buffer findITerm A] getNet]
        set to [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$to getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          error "clock trim: $buffer_name drives [llength $loads] pins"
        }
        set load [lindex $loads 0]
        $load disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $to
        $load connect $from
        incr removed
      }
      if {[llength [lrange $line 2 end]] != -$move} {
        error "clock trim: '$line' names [llength [lrange $line 2 end]] buffers"
      }
    } else {
      set input [$inst findITerm A]
      set box [$input getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set master [[ord::get_db] findMaster $::clock_delay_buffer]
      set net [$input getNet]
      for {set index 0} {$index < $move} {incr index} {
        set buffer [odb::dbInst_create $block $master clktrim_${name}_$index]
        $buffer setLocation [expr {[$box xMin] - [$master getWidth] * ($index + 1)}] [lindex [$inst getLocation] 1]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clktrim_${name}_${index}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr added
      }
      $input disconnect
      $input connect $net
    }
  }
  puts "clock trim: $removed delay buffers taken out, $added added, by $path"
}

# Inverters and buffers whose net has a pin over the slew limit less the
# margin, by the extracted wires, one size up a round. With the SPEF read and
# no estimate set, repair_design judges a net it has not touched by wire load
# models (EST-0027), and it left three INVx1 that drive 70 um (20 fF) to a
# tile's pin at 320 to 322 ps through three rounds. The load pins count too:
# the stream control buffers reached tile pins at up to 524 ps, which
# neither the STA's slew count nor sign-off's electrical check reported.
set size_ladder {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
}
proc size_slow_drivers {limit} {
  global size_ladder
  set block [ord::get_db_block]
  set sized 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set worst [expr {max($worst, $value)}]
        }
      }
    }
    if {$worst <= $limit} {
      continue
    }
    set index [lsearch -exact $size_ladder $kind$size]
    if {$index < 0 || [string range [lindex $size_ladder [expr {$index + 1}]] 0 2] ne [string range $kind 0 2]} {
      puts "eco slew: [$inst getName] ($master) at [format %.1f $worst] ps has no larger size"
      continue
    }
    set bigger [lindex $size_ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
    replace_cell [$inst getName] $bigger
    puts [format "eco slew: %s %s -> %s, %.1f ps" [$inst getName] $master $bigger $worst]
    incr sized
  }
  return $sized
}

# first round: repairs on the extracted layout
set eco_edits 0
take_state
global_route -start_incremental
if {[info exists ::env(ECO_CLOCK_TRIM)] && $::env(ECO_CLOCK_TRIM) ne ""} {
  carry_out_clock_trim $::env(ECO_CLOCK_TRIM)
}
repair_design -slew_margin $eco_slew_margin
puts "eco slew: [size_slow_drivers [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]] drivers sized up"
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

# A round that changed nothing keeps its source's routing as it is.
if {$eco_edits == 0 && !$reroute_all} {
  puts "eco: no cell added, resized or removed; the source's routing is kept"
  report_design_area
  report_cell_shares
  write_db $out_db
  exit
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
