proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && $clock ne ""} {
      set inputs [list $clock]
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one chain in rows of the given height, alternately west to east
# and east to west, starting from the end nearest its scan input.
proc serpentine {flops row_height from_top} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set row [expr {int($y / $row_height)}]
    if {$from_top} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  set direction -increasing
  foreach row $rows {
    set members {}
    foreach entry $keyed {
      if {[lindex $entry 0] == $row} {
        lappend members $entry
      }
    }
    foreach entry [lsort -real $direction -index 1 $members] {
      lappend ordered [lindex $entry 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the buffers and the tie cell
# that fed it alone.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    set pins [llength [$net getITerms]]
    if {($driver eq "NULL" && $pins > 0) || ($driver ne "NULL" && $pins > 1)} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![is_buffer $inst] && [[$inst getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_chain {block index flops} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }

  # The port leaves the net of the tie cell that held it low in the RTL, and
  # that tie goes with the buffers between it and the port. A buffer left
  # behind keeps driving a net named after the port, which write_verilog then
  # gives two drivers.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old
  }
  $scan_out connect $net
  set named [$block findNet [$scan_out getName]]
  if {$named ne "NULL" && $named ne $net} {
    error "a net apart from the port's own is named [$scan_out getName]"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($chain_row_height * $dbu)}]
set core_flops {}
set register_flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_source [$inst findITerm CLK]] {
    clk {
      lappend core_flops $inst
    }
    reg_clk {
      lappend register_flops $inst
    }
    default {
      lappend unknown [$inst getName]
    }
  }
}
if {$unknown ne {}} {
  error "scan flops on no known clock: [lrange $unknown 0 9]"
}

# clk flops split by height into equal chains, south to north
set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [flop_centre $inst] 1] $inst]
}
set by_height [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
set share [expr {int(ceil(double([llength $by_height]) / [llength $core_chains]))}]
set chains {}
set start 0
foreach index $core_chains {
  lappend chains $index [lrange $by_height $start [expr {$start + $share - 1}]]
  incr start $share
}
lappend chains $register_chain $register_flops

foreach {index flops} $chains {
  if {[llength $flops] > $chain_max_flops} {
    error "chain $index has [llength $flops] flops, over $chain_max_flops"
  }
  if {[llength $flops] == 0} {
    error "chain $index has no flops"
  }
  set port_y [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin]
  set centre 0
  foreach inst $flops {
    incr centre [lindex [flop_centre $inst] 1]
  }
  set centre [expr {$centre / [llength $flops]}]
  set ordered [serpentine $flops $row_height [expr {$port_y > $centre}]]

  # A chain must not end on a synchroniser's first stage: swap in the
  # nearest flop before it that is not one.
  set last [expr {[llength $ordered] - 1}]
  if {[string match $first_stage_pattern [[lindex $ordered $last] getName]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![string match $first_stage_pattern [[lindex $ordered $other] getName]]} {
        set moved [lindex $ordered $other]
        lset ordered $other [lindex $ordered $last]
        lset ordered $last $moved
        break
      }
    }
  }
  stitch_chain $block $index $ordered
  puts "scan: chain $index, [llength $ordered] flops, ends on [[lindex $ordered end] getName]"
}
