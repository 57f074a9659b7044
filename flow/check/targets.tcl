proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets: $name is not set"
  }
  return $::env($name)
}

proc needed {path} {
  if {![file readable $path]} {
    error "targets: $path is missing"
  }
  return $path
}

set stage [setting TARGET_STAGE]
set tile_path [needed [setting TARGET_TILE_DB]]
set top_path [needed [setting TARGET_TOP_DB]]
set clock_path [setting TARGET_CLOCK]

set results {}
set failures 0
proc target {name limit measured passed} {
  global results failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  lappend results [list $name $limit $measured $verdict]
}

proc area_of {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

proc read_level {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "targets: $path holds no design"
  }
  return [$chip getBlock]
}

set tile_block [read_level $tile_path]
set top_block [read_level $top_path]
if {[$tile_block getName] ne "jet_tile" || [$top_block getName] ne "jet_array"} {
  error "targets: $tile_path holds [$tile_block getName] and $top_path holds [$top_block getName]"
}

# Fillers and decaps (CORE SPACER) count nowhere. Taps count towards
# utilisation but not among the logic cells that the hold-buffer and SLVT
# shares are taken of.
proc cell_figures {block} {
  set figures [dict create cells 0 cell_area 0.0 tap_area 0.0 hold 0 hold_area 0.0 slvt 0 flops {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_SPACER"} {
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict set figures tap_area [expr {[dict get $figures tap_area] + [area_of $master]}]
      continue
    }
    set area [area_of $master]
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    # repair_timing -hold names every buffer that it inserts holdN
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict lappend figures flops $inst
    }
  }
  return $figures
}

set tile_cells [cell_figures $tile_block]
set top_cells [cell_figures $top_block]
set tile_dbu [$tile_block getDbUnitsPerMicron]
set dbu [$top_block getDbUnitsPerMicron]

# tile utilisation
# The outline is sized for the specification's figure, so a level that falls
# more than one point below it is as wrong as one above it.
set die [$tile_block getDieArea]
set tile_area [expr {double([$die dx]) * [$die dy] / ($tile_dbu * $tile_dbu)}]
set used [expr {[dict get $tile_cells cell_area] + [dict get $tile_cells tap_area]}]
set tile_utilisation [expr {$used / $tile_area}]
target "tile utilisation" "57.0% to 58.0%" \
  [format "%.1f%% (cells %.1f, taps %.1f, tile %.1f um2)" [expr {100 * $tile_utilisation}] \
    [dict get $tile_cells cell_area] [dict get $tile_cells tap_area] $tile_area] \
  [expr {$tile_utilisation >= 0.57 && $tile_utilisation <= 0.58}]

# tile grid of the top
set tiles [dict create]
set srams {}
foreach inst [$top_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "jet_tile"} {
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
      error "targets: tile instance [$inst getName] is not named u_tile_ROW_COLUMN"
    }
    dict set tiles $row,$column $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set grid_ok [expr {[dict size $tiles] == 16 && [llength $srams] == 6}]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    if {![dict exists $tiles $row,$column]} {
      set grid_ok 0
    }
  }
}
if {!$grid_ok} {
  error "targets: [dict size $tiles] tiles and [llength $srams] SRAMs in $top_path, 16 and 6 expected"
}

# band utilisation
# The band runs the die's full height, from the west edge to the array. All
# of the top's cells count, also those in the channels and the east margin,
# because the band width is derived from the top's whole cell area.
set die [$top_block getDieArea]
set band_east [[[dict get $tiles 0,0] getBBox] xMin]
for {set row 1} {$row < 4} {incr row} {
  set band_east [expr {min($band_east, [[[dict get $tiles $row,0] getBBox] xMin])}]
}
set band_area [expr {double($band_east - [$die xMin]) * [$die dy] / ($dbu * $dbu)}]
set sram_area 0.0
foreach sram $srams {
  set sram_area [expr {$sram_area + [area_of [$sram getMaster]]}]
}
set outside 0.0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [[$inst getBBox] xMax] > $band_east} {
    set outside [expr {$outside + [area_of $master]}]
  }
}
set band_used [expr {[dict get $top_cells cell_area] + [dict get $top_cells tap_area] + $sram_area}]
set band_utilisation [expr {$band_used / $band_area}]
target "band utilisation" "51.0% to 52.0%" \
  [format "%.1f%% (top cells %.1f with taps %.1f, of them %.1f east of the band, SRAMs %.1f, band %s x %s um)" \
    [expr {100 * $band_utilisation}] [dict get $top_cells cell_area] [dict get $top_cells tap_area] \
    $outside $sram_area [microns $top_block [expr {$band_east - [$die xMin]}]] [microns $top_block [$die dy]]] \
  [expr {$band_utilisation >= 0.51 && $band_utilisation <= 0.52}]

# channels
set widest 0
set widest_at {}
set overlaps {}
set heights {}
for {set column 0} {$column < 4} {incr column} {
  set low [$die yMin]
  for {set row 0} {$row <= 4} {incr row} {
    set high [expr {$row < 4 ? [[[dict get $tiles $row,$column] getBBox] yMin] : [$die yMax]}]
    set height [expr {$high - $low}]
    set place [expr {$row == 0 ? "south edge" : ($row == 4 ? "north edge" : "below row $row")}]
    if {$column == 0} {
      lappend heights [microns $top_block $height]
    }
    if {$height < 0} {
      lappend overlaps "column $column $place"
    }
    if {$height > $widest} {
      set widest $height
      set widest_at "column $column $place"
    }
    if {$row < 4} {
      set low [[[dict get $tiles $row,$column] getBBox] yMax]
    }
  }
}
set detail "widest [microns $top_block $widest] um at $widest_at, column 0 south to north [join $heights {, }] um"
if {$overlaps ne {}} {
  append detail ", tiles overlap at [join $overlaps {, }]"
}
target "channel height" "at most 10 um" $detail [expr {$widest <= 10 * $dbu && $overlaps eq {}}]

# inter-tile pin pairs
# Each net that joins two tiles, directly or through buffers, must join
# neighbours on facing edges: east against west pins touching on one track,
# north against south pins on one track across the channel.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc reached_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_iterms [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_shape {iterm} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [$iterm getBBox]
  set inst [[$iterm getInst] getBBox]
  set edge inside
  if {[$box xMax] == [$inst xMax]} {
    set edge east
  } elseif {[$box xMin] == [$inst xMin]} {
    set edge west
  } elseif {[$box yMax] == [$inst yMax]} {
    set edge north
  } elseif {[$box yMin] == [$inst yMin]} {
    set edge south
  }
  return [list [[[lindex $boxes 0] getTechLayer] getName] $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shape_text {block shape} {
  lassign $shape layer edge x0 y0 x1 y1
  return "$layer ([microns $block $x0] [microns $block $y0]) ([microns $block $x1] [microns $block $y1])"
}

set position [dict create]
dict for {key inst} $tiles {
  dict set position [$inst getName] [split $key ,]
}
set pairs [dict create]
set faults {}
dict for {key inst} $tiles {
  lassign [split $key ,] row column
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [reached_iterms [$iterm getNet]] {
      set other_inst [$other getInst]
      if {![dict exists $position [$other_inst getName]]} {
        continue
      }
      lassign [dict get $position [$other_inst getName]] other_row other_column
      set from "[$inst getName]/[[$iterm getMTerm] getName]"
      set to "[$other_inst getName]/[[$other getMTerm] getName]"
      set shape [pin_shape $iterm]
      set other_shape [pin_shape $other]
      if {$shape eq {} || $other_shape eq {}} {
        lappend faults "$from or $to is not one shape"
        continue
      }
      if {$other_row == $row && abs($other_column - $column) == 1} {
        set kind east-west
        set pair "($row,[expr {min($column, $other_column)}])-($row,[expr {max($column, $other_column)}])"
        lassign [expr {$column < $other_column ? [list $shape $other_shape] : [list $other_shape $shape]}] west east
        set matched [expr {[lindex $west 0] eq [lindex $east 0] && [lindex $west 1] eq "east" && [lindex $east 1] eq "west" \
          && [lindex $west 3] == [lindex $east 3] && [lindex $west 5] == [lindex $east 5] && [lindex $west 4] == [lindex $east 2]}]
      } elseif {$other_column == $column && abs($other_row - $row) == 1} {
        set kind north-south
        set pair "([expr {min($row, $other_row)}],$column)-([expr {max($row, $other_row)}],$column)"
        lassign [expr {$row < $other_row ? [list $shape $other_shape] : [list $other_shape $shape]}] south north
        set matched [expr {[lindex $south 0] eq [lindex $north 0] && [lindex $south 1] eq "north" && [lindex $north 1] eq "south" \
          && [lindex $south 2] == [lindex $north 2] && [lindex $south 4] == [lindex $north 4]}]
      } else {
        lappend faults "$from reaches $to, which is no neighbour"
        continue
      }
      dict incr pairs "$kind $pair"
      if {!$matched} {
        lappend faults "$from [shape_text $top_block $shape] misses $to [shape_text $top_block $other_shape]"
      }
    }
  }
}
set counts [dict create]
dict for {pair count} $pairs {
  dict lappend counts [lindex $pair 0] $count
}
foreach kind {east-west north-south} {
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : {}}]
  if {[llength $found] != 12 || [llength [lsort -unique $found]] != 1} {
    lappend faults "$kind: [llength $found] tile pairs of 12, nets per pair [lsort -unique $found]"
  }
}
set summary {}
foreach kind {east-west north-south} {
  if {[dict exists $counts $kind]} {
    lappend summary "[llength [dict get $counts $kind]] $kind pairs of [lindex [dict get $counts $kind] 0] pins"
  }
}
target "inter-tile pins on one track" "every pair" \
  "[join $summary {, }], [llength $faults] off [lrange $faults 0 2]" \
  [expr {$faults eq {}}]

# clock insertion and skew
# The flat session at the slow corner in func writes one line for the clk
# flops of the whole array. Placed data has no tree and no such line.
set insertion "not measured"
set skew "not measured"
set insertion_ok 0
set skew_ok 0
if {![file readable $clock_path]} {
  set insertion "not measured: $clock_path is missing"
} else {
  set file [open $clock_path]
  set text [read $file]
  close $file
  set flops [expr {[llength [dict get $top_cells flops]] + 16 * [llength [dict get $tile_cells flops]]}]
  if {![regexp {func SS} $text]} {
    set insertion "not measured: $clock_path is not from the slow corner in func"
  } elseif {[regexp {clk flops (\d+) mean ([-\d.]+) min ([-\d.]+) max ([-\d.]+) ps} $text -> count mean low high]} {
    set insertion_ok [expr {$mean >= 565 && $mean <= 625}]
    set skew_ok [expr {$high - $low <= 100}]
    set insertion [format "mean %.1f ps over %d clk flops of %d in all (min %.1f, max %.1f)" $mean $count $flops $low $high]
    set skew [format "%.1f ps" [expr {$high - $low}]]
  } else {
    set insertion "not measured: [string trim [lindex [split $text \n] end-1]]"
  }
}
target "clock insertion delay" "565 to 625 ps" $insertion $insertion_ok
target "clock skew" "at most 100 ps" $skew $skew_ok

# hold buffers and SLVT
foreach {level figures} [list tile $tile_cells top $top_cells] {
  set share [expr {[dict get $figures hold_area] / [dict get $figures cell_area]}]
  target "hold buffers, $level" "under 8% of cell area" \
    [format "%.2f%% (%d cells named hold*, %.1f of %.1f um2)" [expr {100 * $share}] \
      [dict get $figures hold] [dict get $figures hold_area] [dict get $figures cell_area]] \
    [expr {$share < 0.08}]
}
foreach {level figures} [list tile $tile_cells top $top_cells] {
  set share [expr {double([dict get $figures slvt]) / [dict get $figures cells]}]
  target "SLVT cells, $level" "at most 32% of cells" \
    [format "%.1f%% (%d of %d)" [expr {100 * $share}] [dict get $figures slvt] [dict get $figures cells]] \
    [expr {$share <= 0.32}]
}

# scan chains
# One step of a chain: the scan inputs of flops and tiles and the scan
# output ports that a net reaches through buffers.
proc chain_step {net} {
  set ends {}
  foreach iterm [reached_iterms $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend ends [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend ends [list tile $iterm]
    }
  }
  foreach bterm [concat [$net getBTerms] [reached_bterms $net]] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ends [list port [$bterm getName]]
    }
  }
  return [lsort -unique $ends]
}

proc reached_bterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[[$output getNet] getBTerms] {*}[reached_bterms [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Walks a chain from a scan input port and returns {flops tiles end fault},
# with the flops of this level in order and the tile scan pins passed.
proc walk_chain {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {} {} "no $port"]
  }
  set ends [chain_step [$bterm getNet]]
  set flops {}
  set passed {}
  set seen [dict create]
  while {1} {
    if {[llength $ends] != 1} {
      return [list $flops $passed {} "$port forks or stops after [llength $flops] flops"]
    }
    lassign [lindex $ends 0] kind target
    switch $kind {
      port {
        return [list $flops $passed $target {}]
      }
      flop {
        if {[dict exists $seen [$target getName]]} {
          return [list $flops $passed {} "$port loops at [$target getName]"]
        }
        dict set seen [$target getName] 1
        lappend flops $target
        set ends [chain_step [[$target findITerm QN] getNet]]
      }
      tile {
        set inst [$target getInst]
        set segment [regsub {^scan_in} [[$target getMTerm] getName] scan_out]
        lappend passed [list [$inst getName] [[$target getMTerm] getName]]
        set output [$inst findITerm $segment]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          return [list $flops $passed {} "$port stops at [$inst getName]/$segment"]
        }
        set ends [chain_step [$output getNet]]
      }
    }
  }
}

set chain_faults {}
set on_chain [dict create]
set segments [dict create]
for {set segment 0} {$segment < 8} {incr segment} {
  lassign [walk_chain $tile_block "scan_in\[$segment\]"] flops passed end fault
  if {$fault eq {} && $end ne "scan_out\[$segment\]"} {
    set fault "tile segment $segment ends at $end"
  }
  if {$fault ne {}} {
    lappend chain_faults "tile: $fault"
    continue
  }
  dict set segments $segment [llength $flops]
  foreach flop $flops {
    dict set on_chain tile,[$flop getName] 1
  }
}
set tile_missed [expr {[llength [dict get $tile_cells flops]] - [llength [dict keys $on_chain tile,*]]}]

set lengths [dict create]
for {set chain 0} {$chain < 36} {incr chain} {
  lassign [walk_chain $top_block "scan_in\[$chain\]"] flops passed end fault
  if {$fault eq {} && $end ne "scan_out\[$chain\]"} {
    set fault "chain $chain ends at $end"
  }
  set expected {}
  if {$chain < 32} {
    set row [expr {$chain / 8}]
    set segment [expr {$chain % 8}]
    for {set column 0} {$column < 4} {incr column} {
      lappend expected [list u_tile_${row}_$column "scan_in\[$segment\]"]
    }
  }
  if {$fault eq {} && $passed ne $expected} {
    set fault "chain $chain passes [llength $passed] tile segments, not those of row [expr {$chain / 8}]"
  }
  if {$fault ne {}} {
    lappend chain_faults "top: $fault"
    continue
  }
  set length [llength $flops]
  foreach step $passed {
    set segment [regsub -all {\D} [lindex $step 1] {}]
    if {[dict exists $segments $segment]} {
      incr length [dict get $segments $segment]
    }
  }
  dict set lengths $chain $length
  foreach flop $flops {
    dict set on_chain top,[$flop getName] 1
  }
}
set top_missed [expr {[llength [dict get $top_cells flops]] - [llength [dict keys $on_chain top,*]]}]
set longest 0
dict for {chain length} $lengths {
  set longest [expr {max($longest, $length)}]
}
set row_chains [llength [lmap chain [dict keys $lengths] {expr {$chain < 32 ? $chain : [continue]}}]]
set top_chains [expr {[dict size $lengths] - $row_chains}]
target "scan chain length" "at most 3,000 flops" \
  "longest $longest of [dict size $lengths] chains traced" \
  [expr {[dict size $lengths] == 36 && $longest <= 3000}]
target "scan chain count" "8 a tile, 32 rows, 4 top" \
  "[dict size $segments] tile segments, $row_chains row chains, $top_chains top chains; flops on no chain: tile $tile_missed, top $top_missed [lrange $chain_faults 0 2]" \
  [expr {[dict size $segments] == 8 && $row_chains == 32 && $top_chains == 4 && $tile_missed == 0 && $top_missed == 0}]

# table
set title "targets on $stage data"
if {$stage eq "placed"} {
  append title " (estimate: placed databases, before the clock tree and repair)"
}
puts $title
puts [format "%-30s %-24s %-6s %s" target limit result measured]
foreach row $results {
  lassign $row name limit measured verdict
  puts [format "%-30s %-24s %-6s %s" $name $limit $verdict $measured]
}
puts "targets: [llength $results] targets, $failures failed, tile $tile_path, top $top_path"
exit [expr {$failures > 0}]
