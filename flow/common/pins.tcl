proc port_bits {block name} {
  set single [$block findBTerm $name]
  if {$single ne "NULL"} {
    return [list $name]
  }
  set indexed {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend indexed [list $index [$bterm getName]]
    }
  }
  if {$indexed eq {}} {
    error "port $name is not in the netlist"
  }
  set bits {}
  foreach entry [lsort -integer -index 0 $indexed] {
    lappend bits [lindex $entry 1]
  }
  return $bits
}

# Track centres of a layer across one edge, leaving out those that come
# within the keep-out of a supply strap band of the same layer.
proc free_tracks {block layer_name direction low high bands keepout} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set coordinates [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$layer getWidth] / 2.0 / $dbu}]
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $dbu}]
    if {$position - $half < $low || $position + $half > $high} {
      continue
    }
    set clear 1
    foreach band $bands {
      lassign $band band_low band_high
      if {$position + $half + $keepout > $band_low && $position - $half - $keepout < $band_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Extents across the strap direction of every supply strap that the grid
# drew on one layer: y for horizontal straps, x for vertical ones.
proc supply_bands {block layer_name direction} {
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$direction eq "y"} {
          lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        } else {
          lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
      }
    }
  }
  if {$bands eq {}} {
    error "no supply strap on $layer_name"
  }
  return [lsort -unique $bands]
}

# Supply strap bands of one layer. Each period holds a pair of straps, and
# pdngen takes the offset to the centre of the first strap of the pair.
proc strap_bands {offset width spacing pitch extent} {
  set bands {}
  for {set centre $offset} {$centre < $extent} {set centre [expr {$centre + $pitch}]} {
    set low [expr {$centre - $width / 2.0}]
    lappend bands [list $low [expr {$low + 2 * $width + $spacing}]]
  }
  return $bands
}

# Spread pin pairs evenly over the given tracks. Each pair is one pin on each
# of two opposite edges at the same track, so abutting tiles meet on it. An
# empty name leaves its edge free on that track.
proc place_pin_pairs {pairs layer tracks edges depth} {
  set count [llength $pairs]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2} {
    error "$count pins do not fit on [llength $tracks] free $layer tracks"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set index 0
  foreach pair $pairs {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    foreach name $pair edge $edges {
      if {$name eq ""} {
        continue
      }
      lassign $edge side coordinate
      if {$side eq "x"} {
        place_pin -pin_name $name -layer $layer -location [list $coordinate $track] \
          -pin_size [list $depth $width] -force_to_die_boundary
      } else {
        place_pin -pin_name $name -layer $layer -location [list $track $coordinate] \
          -pin_size [list $width $depth] -force_to_die_boundary
      }
    }
    incr index
  }
}
