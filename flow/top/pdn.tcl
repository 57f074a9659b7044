source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/pins.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/2_2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [instances_of $block $tile_master]
set grid [tile_grid $block $tiles]
set tile [$db findMaster $tile_master]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps in the channels must leave the tiles' north and south pins on
# M5 free, since those wires cross the channels straight. The grid is built
# around routing obstructions over those pins, which go again after.
set keepouts {}
foreach mterm [$tile getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5" && ([$box yMin] == 0 || [$box yMax] == [$tile getHeight])} {
        lappend keepouts [list [expr {[$box xMin] - round($strap_keepout * $dbu)}] [expr {[$box xMax] + round($strap_keepout * $dbu)}]]
      }
    }
  }
}
set merged {}
foreach keepout [lsort -integer -index 0 $keepouts] {
  lassign $keepout low high
  if {$merged ne {} && $low <= [lindex $merged end 1] + round($m5_strap_pitch * $dbu)} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set m5 [[$db getTech] findLayer M5]
set obstructions {}
lassign [grid_size $grid] rows columns
foreach channel [channel_ranges $block $grid] {
  lassign $channel low high
  for {set column 0} {$column < $columns} {incr column} {
    set origin [[[dict get $grid 0,$column] getBBox] xMin]
    foreach keepout $merged {
      lassign $keepout x0 x1
      lappend obstructions [odb::dbObstruction_create $block $m5 [expr {$origin + $x0}] \
        [expr {round($low * $dbu)}] [expr {$origin + $x1}] [expr {round($high * $dbu)}]]
    }
  }
}
puts [format "pdn: %d channel pins on M5 in %d spans a tile, kept clear of M5 straps" [llength $keepouts] [llength $merged]]

set m6_offset [band_m6_offset $block $grid]
puts [format "pdn: M6 straps from %.3f um, on the tiles' own supply pairs" $m6_offset]

# Over the SRAMs, which block M1 to M4, M6 is the only layer that runs east
# to west, and the ports of the middle rows cross the column on it. There
# the band keeps one M6 pair in $sram_m6_keep: obstructions between the kept
# pairs stop the other straps at the column, and go again after the grid.
set m6 [[$db getTech] findLayer M6]
set sram_x0 {}
set sram_x1 {}
set sram_y0 {}
set sram_y1 {}
foreach inst [instances_of $block $sram_master] {
  set box [$inst getBBox]
  lappend sram_x0 [$box xMin]
  lappend sram_x1 [$box xMax]
  lappend sram_y0 [$box yMin]
  lappend sram_y1 [$box yMax]
}
set column_x0 [expr {[tcl::mathfunc::min {*}$sram_x0] - round($sram_halo_x * $dbu)}]
set column_x1 [expr {[tcl::mathfunc::max {*}$sram_x1] + round($sram_halo_x * $dbu)}]
set column_y0 [tcl::mathfunc::min {*}$sram_y0]
set column_y1 [tcl::mathfunc::max {*}$sram_y1]
set kept_pairs {}
set index 0
foreach band [band_m6_bands $block $grid] {
  lassign $band low high
  set low [expr {round(($low - $strap_keepout) * $dbu)}]
  set high [expr {round(($high + $strap_keepout) * $dbu)}]
  if {$high > $column_y0 && $low < $column_y1} {
    if {$index % $sram_m6_keep == 0} {
      lappend kept_pairs [list $low $high]
    }
    incr index
  }
}
set from $column_y0
set thinned 0
foreach pair [concat $kept_pairs [list [list $column_y1 $column_y1]]] {
  lassign $pair low high
  if {$low > $from} {
    lappend obstructions [odb::dbObstruction_create $block $m6 $column_x0 $from $column_x1 $low]
    incr thinned
  }
  set from $high
}
puts [format "pdn: %d of %d M6 pairs kept over the SRAM column (%.3f to %.3f um)" \
  [llength $kept_pairs] $index [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}]]

# band, channels and margin
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default arrays put V6 cuts 34 nm apart, and the deck wants 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V8 arrays break the deck's spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps on the M4 supply stripes, and no M4 ring, which would cut
# the signal pins that leave the east edge on M4
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $top_dir/2_3_pdn.odb
