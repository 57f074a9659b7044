proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pin table: $name is not set"
  }
  return $::env($name)
}

proc read_level {path name} {
  if {![file readable $path]} {
    error "pin table: $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "pin table: $path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $name} {
    error "pin table: $path holds [$block getName], not $name"
  }
  return $block
}

set top_path [setting PIN_TOP_DB]
set tile_path [setting PIN_TILE_DB]
set out_path [setting PIN_OUT]
set top_block [read_level $top_path jet_array]
set tile_block [read_level $tile_path jet_tile]

# rows of each table
# A pattern is a port or bus name, which may hold a glob (csr_*) or end in a
# range of bits (scan_out[35:32]). Every signal port must match exactly one
# row.
set top_groups {
  {tower_et}
  {tower_halo_south}
  {tower_halo_north}
  {tower_valid tower_crossing}
  {sum_in}
  {cand_valid cand_crossing cand_data}
  {l1a l1a_crossing}
  {ro_data ro_valid ro_last ro_ready}
  {clk rst_n reg_clk reg_rst_n}
  {csr_*}
  {scan_en test_mode}
  {scan_in[35:0]}
  {scan_out[35:32]}
  {sum_out}
  {scan_out[31:0]}
}
set tile_groups {
  {tower_in tower_out}
  {tower_valid_* tower_crossing_* sum_* cfg_*}
  {list_* scan_in scan_out}
  {halo_north_*}
  {halo_south_* clk scan_en}
}

proc pattern_matches {pattern bus index} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> name high low]} {
    return [expr {[string match $name $bus] && $index ne "" && $index >= $low && $index <= $high}]
  }
  return [string match $pattern $bus]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc thousands {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

proc trimmed {value} {
  regsub {\.?0+$} [format %.3f $value] {}
}

# One row a group: edges, pin count, count a layer and the range of pin
# centres along each edge.
proc group_rows {block groups} {
  set die [$block getDieArea]
  set rows {}
  foreach patterns $groups {
    lappend rows [dict create count 0 edges {} layers {} low {} high {}]
  }
  set signal_ports 0
  set stray {}
  foreach bterm [$block getBTerms] {
    # supply ports have no row
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_ports
    set name [$bterm getName]
    set bus $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> bus index
    set matches {}
    set row 0
    foreach patterns $groups {
      foreach pattern $patterns {
        if {[pattern_matches $pattern $bus $index]} {
          lappend matches $row
          break
        }
      }
      incr row
    }
    if {[llength $matches] == 0} {
      lappend stray $name
      continue
    }
    if {[llength $matches] > 1} {
      error "pin table: [$block getName] port $name matches rows [join [lmap row $matches {expr {$row + 1}}] {, }]"
    }
    set row [lindex $matches 0]
    set entry [lindex $rows $row]

    set bpins [$bterm getBPins]
    if {$bpins eq {}} {
      error "pin table: [$block getName] port $name has no pin"
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } else {
          error "pin table: [$block getName] port $name has a pin off the die edge"
        }
        if {$edge in {west east}} {
          set axis y
          set centre [microns $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        } else {
          set axis x
          set centre [microns $block [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        }
        dict incr entry count
        dict set entry edges $edge 1
        dict set entry layers $layer [expr {[dict exists $entry layers $layer] ? [dict get $entry layers $layer] + 1 : 1}]
        if {![dict exists $entry low $axis] || $centre < [dict get $entry low $axis]} {
          dict set entry low $axis $centre
        }
        if {![dict exists $entry high $axis] || $centre > [dict get $entry high $axis]} {
          dict set entry high $axis $centre
        }
      }
    }
    lset rows $row $entry
  }

  if {$signal_ports == 0} {
    error "pin table: [$block getName] has no signal ports"
  }
  if {$stray ne {}} {
    error "pin table: [llength $stray] ports of [$block getName] belong to no row: [lrange [lsort -dictionary $stray] 0 9]"
  }
  set row 0
  foreach entry $rows {
    if {[dict get $entry count] == 0} {
      error "pin table: no port of [$block getName] matches [lindex $groups $row]"
    }
    incr row
  }
  puts "pin table: [$block getName], $signal_ports signal ports in [llength $groups] rows"
  return $rows
}

proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

# Columns of a pin table. A range names its axis only where a table has
# pins on the north or south edge.
proc pin_table {block groups} {
  set entries [group_rows $block $groups]
  set crossways 0
  foreach entry $entries {
    if {[dict exists $entry low x]} {
      set crossways 1
    }
  }
  set rows {}
  foreach patterns $groups entry $entries {
    set ports [join [lmap pattern $patterns {format ``%s`` $pattern}] ", "]
    set edges [lmap edge {west east south north} {
      if {![dict exists $entry edges $edge]} continue
      set edge
    }]
    set layers [dict keys [dict get $entry layers]]
    if {[llength $layers] == 1} {
      set layer_cell [lindex $layers 0]
    } else {
      set layer_cell [join [lmap layer [lsort $layers] {format "%s %s" $layer [thousands [dict get $entry layers $layer]]}] ", "]
    }
    set ranges {}
    foreach axis {y x} {
      if {[dict exists $entry low $axis]} {
        set range [format "%.1f to %.1f" [dict get $entry low $axis] [dict get $entry high $axis]]
        lappend ranges [expr {$crossways ? "$axis $range" : $range}]
      }
    }
    lappend rows [list $ports [join $edges ", "] [thousands [dict get $entry count]] $layer_cell [join $ranges ", "]]
  }
  set range_header [expr {$crossways ? "range (um)" : "y (um)"}]
  return [rst_table [list ports edge pins layers $range_header] $rows]
}

# outlines
set outline_rows {}
foreach block [list $top_block $tile_block] {
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  lappend outline_rows [list ``[$block getName]`` [trimmed $width] [trimmed $height] [thousands [expr {round($width * $height)}]]]
}

set text [join [list \
  ".. outlines, from $top_path and $tile_path" \
  [rst_table {block {width (um)} {height (um)} {area (um2)}} $outline_rows] \
  ".. jet_array pins, from $top_path" [pin_table $top_block $top_groups] \
  ".. jet_tile pins, from $tile_path" [pin_table $tile_block $tile_groups]] \n\n]
set out [open $out_path w]
puts $out $text
close $out
puts "pin table: written to $out_path"
