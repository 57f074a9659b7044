# Setup margin of the repairs, just under the release's worst setup slack at
# SS (+23.5 ps at sign-off), so that the new paths keep about as much in hand
# as the rest of the top while no endpoint of the release falls inside it.
set parity_setup_margin 20

# New nets only are repaired for slew, since a repair of the whole top takes
# release nets within the margin and stops with RSZ-3006 at their dont_touch
# loads. Routed, the root net of word 1 (150 um from its SRAM to the header
# bits, unbuffered) came out at 30.6 fF and 350 ps of slew at SS where its
# placement estimate had passed, so the margin is wide and long wires are
# split.
set parity_slew_margin 25
set parity_wire_length 80

# Each corner reads the SPEF in its own right, since one read serves only
# the first corner.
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

proc report_electrical {label} {
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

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

# cells by name {master location orient} and nets by name {pins}
proc take_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc changed_nets {nets} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Start cells are locked while the legaliser places the new ones, so that
# none of them moves, and PLACED again after it. Every net whose pins
# changed loses its wires for the detailed route.
set rerouted [dict create]
proc finish_round {label before} {
  global rerouted top_dir
  lassign $before cells nets
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  connect_supplies
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
      }
    }
  }
  if {$moved ne {}} {
    error "eco $label: [llength $moved] start cells moved: [lrange $moved 0 9]"
  }
  set touched [changed_nets $nets]
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    dict set rerouted $name 1
  }
  puts "eco $label: [dict size $touched] nets touched, wires of $destroyed taken up"
  global_route -end_incremental -congestion_report_file $top_dir/reports/5_2_parity_congestion_$label.rpt
}

# The nets that the ECO added or changed are estimated from their placement,
# and every other net keeps its extraction. A changed net's extracted wires
# lack its new branch, and a pin that the extraction does not name is timed
# with no wire at all, so those nets are left out of the extraction that is
# read.
proc kept_parasitics {source changed path} {
  set in [open $source]
  set out [open $path w]
  set plain [dict create]
  foreach name [dict keys $changed] {
    dict set plain [string map {\\ {}} $name] 1
  }
  set dropped [dict create]
  set skipping 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[string index $line 0] eq "*"} {
      if {[string match {\*D_NET *} $line] && [dict exists $dropped [lindex $line 1]]} {
        set skipping 1
        continue
      }
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $plain [string map {\\ {}} $name]]} {
        dict set dropped $index 1
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return [dict size $dropped]
}

proc estimate_changed_nets {nets spef} {
  global top_dir
  set changed [changed_nets $nets]
  set kept $top_dir/reports/5_2_parity_kept.spef
  set dropped [kept_parasitics $spef $changed $kept]
  estimate_parasitics -placement
  read_routed_parasitics $kept
  foreach name [dict keys $changed] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "no timing net for $name"
    }
    est::estimate_parasitic_net $net
  }
  puts "eco parity: [dict size $changed] new and changed nets estimated, $dropped of them left out of the extraction"
}

# Repair sizes new cells and adds buffers; the start cells are dont_touch.
# Hold is repaired at the scan and data inputs of the flops left free, one
# endpoint at a time. A repair of the whole top would take the release's own
# endpoints within the margin too (6.8 ps at FF), and stopped with RSZ-3009
# on a port net into a tile.
proc repair_parity {nets} {
  global eco_setup_margin eco_hold_margin parity_setup_margin parity_slew_margin parity_wire_length
  set repaired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $nets [$net getName]] && [net_driver $net] ne "NULL"} {
      rsz::repair_net_cmd [get_nets [$net getName]] [sta::distance_ui_sta $parity_wire_length] $parity_slew_margin 0
      incr repaired
    }
  }
  puts "eco parity: $repaired new nets repaired for slew, capacitance and wire length"
  repair_timing -setup -setup_margin $parity_setup_margin -skip_buffer_removal -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
  set endpoints {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
      foreach pin {D SI} {
        lappend endpoints [get_pins [$inst getName]/$pin]
      }
    }
  }
  set before [rsz::hold_buffer_count]
  foreach pin $endpoints {
    rsz::repair_hold_pin $pin [sta::time_ui_sta $eco_setup_margin] [sta::time_ui_sta $eco_hold_margin] 0 0.2 100
  }
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
  puts "eco parity: hold repaired at [llength $endpoints] endpoints, [expr {[rsz::hold_buffer_count] - $before}] hold buffers"
}

# Cells against a start state: every new cell by master, and start cells
# resized, moved or removed. Only a change of threshold flavour may resize a
# start cell, and none may move or go.
proc report_changes {label cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set groups [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells $name]} {
      dict incr groups [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      continue
    }
    lassign [dict get $cells $name] before location orient
    if {$before ne [$master getName]} {
      set old [$db findMaster $before]
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco $label: $name changed footprint, $before to [$master getName]"
      }
      lappend resized "$name $before -> [$master getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "eco $label: $name moved"
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $groups]]
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  puts "eco $label: $added cells added ([join [lmap {master count} $groups {format "%s %d" $master $count}] {, }])"
  puts "eco $label: [llength $resized] start cells resized, 0 moved, $removed removed"
  foreach line $resized {
    puts "eco $label: resized $line"
  }
  if {$removed != 0} {
    error "eco $label: $removed start cells removed"
  }
}

proc worst_path_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {$paths eq ""} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# The parity paths by word: from the SRAM through the tree to the header
# bit and to the parity register, then the hold of each header bit and of
# each parity register.
proc report_parity_paths {} {
  set header_pins {}
  set roots {}
  for {set word 0} {$word < 6} {incr word} {
    set bit [expr {9 + $word}]
    set root [get_pins "u_readout.parity_tree_${word}_6_0/Y"]
    set header [get_pins -of_objects [get_cells "u_readout.ro_data\[$bit\]*"] -filter "lib_pin_name == D"]
    set register [get_pins -of_objects [get_cells "u_readout.data_parity\[$word\]*"] -filter "lib_pin_name == D"]
    if {[llength $root] != 1 || [llength $header] != 1 || [llength $register] != 1} {
      error "parity paths: word $word has [llength $root] roots, [llength $header] header and [llength $register] register pins"
    }
    lappend header_pins $header
    lappend roots $root
    puts [format "parity path: word %d, setup to ro_data\[%d\] %s ps, to data_parity\[%d\] %s ps; hold at ro_data\[%d\] %s ps, at data_parity\[%d\] %s ps" \
      $word $bit [worst_path_slack max -through $root -to $header] $word [worst_path_slack max -through $root -to $register] \
      $bit [worst_path_slack min -to $header] $word [worst_path_slack min -to $register]]
  }
  set crossing [get_pins -of_objects [get_cells "u_readout.ro_data\[15\]*"] -filter "lib_pin_name == D"]
  puts [format "parity path: header bit 15, setup %s ps, hold %s ps" [worst_path_slack max -to $crossing] \
    [worst_path_slack min -to $crossing]]
  report_checks -path_delay max -through $roots -to $header_pins -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
