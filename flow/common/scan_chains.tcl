proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [$net getName]
    }
    set next {}
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq {}} {
      return [$driver getName]
    }
    set net $next
  }
  error "clock of [$flop getName] is not traced to its source"
}

proc repeater_beside {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {[$box xMin] + [$box dx] / 2}] [expr {[$box yMin] + [$box dy] / 2}]]
}

# Stitch every scan flop into segments by location: the flops are cut into
# equal bands from south to north, and each band is walked from west to east
# in columns, up one column and down the next. Segment k runs from port
# scan_in[k] to scan_out[k], and each end passes a buffer beside its pin.
# A shift between two clock-gated trees has no common clock path below the
# root and short data, so it takes hold buffers. Each band therefore walks
# the flops of one clock net after another, westmost net first.
proc stitch_scan_chains {block segments column_width buffer_master} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}]]
      dict incr roots [clock_root $inst]
    }
  }
  if {[dict size $roots] != 1} {
    error "scan flops on [dict size $roots] clocks ([dict keys $roots]); segments would mix them"
  }

  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set column [expr {round($column_width * $dbu)}]
  set lengths {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    set band [lrange $flops [expr {$segment * $count / $segments}] [expr {($segment + 1) * $count / $segments - 1}]]
    set groups [dict create]
    foreach entry $band {
      lassign $entry inst x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $entry
    }
    set order {}
    dict for {clock members} $groups {
      lappend order [list [tcl::mathfunc::min {*}[lmap entry $members {lindex $entry 1}]] $clock]
    }
    set walk {}
    foreach group [lsort -integer -index 0 [lsort -index 1 $order]] {
      set part {}
      foreach entry [dict get $groups [lindex $group 1]] {
        lassign $entry inst x y
        set index [expr {$x / $column}]
        lappend part [list $index [expr {$index % 2 ? -$y : $y}] $inst]
      }
      set part [lsort -integer -index 1 $part]
      lappend walk {*}[lsort -integer -index 0 $part]
    }

    set scan_in [$block findBTerm "scan_in\[$segment\]"]
    lassign [pin_centre $scan_in] x y
    set entry [repeater_beside $block $buffer_master scan_in_buffer_$segment $x $y]
    [$entry findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_segment_in_$segment]
    [$entry findITerm Y] connect $net

    foreach step $walk {
      set flop [lindex $step 2]
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$flop getName]_scan]
      }
      set net [$output getNet]
    }

    # The RTL ties scan_out low, often on a net shared with other constant
    # ports. The port moves to a net of its own, and a tie left without a
    # load is removed.
    set scan_out [$block findBTerm "scan_out\[$segment\]"]
    set tie_net [$scan_out getNet]
    set port_net [odb::dbNet_create $block scan_segment_out_$segment]
    $scan_out connect $port_net
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    lassign [pin_centre $scan_out] x y
    set exit [repeater_beside $block $buffer_master scan_out_buffer_$segment $x $y]
    [$exit findITerm A] connect $net
    [$exit findITerm Y] connect $port_net
    lappend lengths [llength $walk]
  }
  puts "scan chains: [llength $flops] flops in $segments segments of $lengths"
  return $lengths
}
