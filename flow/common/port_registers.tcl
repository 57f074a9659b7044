proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# Registers that a port reaches through buffers and inverters alone: from an
# input to a D pin, or back from an output to a QN pin.
proc port_registers {bterm} {
  set found {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin eq "D"} {
          lappend found $inst
        } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              set next [$output getNet]
            }
          }
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  return $found
}

# Rows as {index bottom left right orientation}, each with the site spans
# that placed cells (the taps) already hold.
proc row_occupancy {block} {
  set rows {}
  set index_of [dict create]
  set occupancy [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $index [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict set index_of [$box yMin] $index
    dict set occupancy $index {}
    incr index
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[dict exists $index_of [$cell yMin]]} {
      dict lappend occupancy [dict get $index_of [$cell yMin]] [list [$cell xMin] [$cell xMax]]
    }
  }
  return [list $rows $occupancy]
}

# Put an instance on the free site nearest to a point, searching the rows
# outwards from it, and fix it there. Returns the distance moved, in microns.
proc place_near {block inst x y rows_name occupancy_name} {
  upvar $rows_name rows
  upvar $occupancy_name occupancy
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set order {}
  foreach row $rows {
    lappend order [list [expr {abs([lindex $row 1] + $height / 2 - $y)}] {*}$row]
  }
  set best {}
  foreach row [lsort -integer -index 0 $order] {
    lassign $row row_distance index bottom row_left row_right orient
    if {$best ne {} && $row_distance >= [lindex $best 0]} {
      break
    }
    set spans [dict get $occupancy $index]
    set start [expr {$row_left + (max($x - $width / 2, $row_left) - $row_left) / $site_width * $site_width}]
    for {set step 0} {$step * $site_width < $row_right - $row_left} {incr step} {
      set free {}
      foreach left [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$left < $row_left || $left + $width > $row_right} {
          continue
        }
        set overlap 0
        foreach span $spans {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set overlap 1
            break
          }
        }
        if {!$overlap} {
          set free $left
          break
        }
      }
      if {$free ne {}} {
        set distance [expr {abs($free + $width / 2 - $x) + $row_distance}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index $free $bottom $orient]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site for [$inst getName]"
  }
  lassign $best distance index left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend occupancy $index [list $left [expr {$left + $width}]]
  return [expr {double($distance) / $dbu}]
}

# Fix every register that a port reaches next to that port's pin, inputs
# first. Returns the registers so that the caller can free them later.
proc place_port_registers {block} {
  lassign [row_occupancy $block] rows occupancy
  set placed {}
  set farthest 0.0
  set without {}
  foreach direction {INPUT OUTPUT} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set registers [port_registers $bterm]
      if {$registers eq {}} {
        lappend without [$bterm getName]
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {[$box xMin] + [$box dx] / 2}]
      set y [expr {[$box yMin] + [$box dy] / 2}]
      foreach register $registers {
        if {[lsearch -exact $placed $register] >= 0} {
          continue
        }
        set distance [place_near $block $register $x $y rows occupancy]
        set farthest [expr {max($farthest, $distance)}]
        lappend placed $register
      }
    }
  }
  puts [format "port registers: %d fixed beside their pins, at most %.2f um away" [llength $placed] $farthest]
  puts "port registers: no register behind [llength $without] ports: [lsort -dictionary $without]"
  return $placed
}
