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

# The band's M6 straps stop at the SRAM column, which pdngen keeps free
# around each SRAM's grid. Over the SRAMs, which block M1 to M4, M6 is the
# only layer that runs east to west, and the ports of the middle rows cross
# the column on it, so each SRAM's own grid draws only sram_m6_pairs M6
# pairs, spread over its height. They carry its feed from the M7 straps down
# to the M5 straps on its M4 stripes.
set srams [instances_of $block $sram_master]
set sram_height [expr {double([[[lindex $srams 0] getBBox] getDY]) / $dbu}]
set sram_m6_pitch [expr {$sram_height / $sram_m6_pairs}]
puts [format "pdn: %d M6 pairs over each SRAM, %.3f um apart" $sram_m6_pairs $sram_m6_pitch]

# The east margin carries no M6 straps beside the tile rows, since those
# tracks serve the tiles' east M6 pins and the sum_out and scan_out ports.
# Its M1 and M2 rails and M5 straps reach the M6 straps of the channels.
set m6 [[$db getTech] findLayer M6]
set margin_x0 [[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax]
set margin_x1 [[$block getDieArea] xMax]
for {set row 0} {$row < $rows} {incr row} {
  set box [[dict get $grid $row,0] getBBox]
  lappend obstructions [odb::dbObstruction_create $block $m6 $margin_x0 [$box yMin] $margin_x1 [$box yMax]]
}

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
# the signal pins that leave the east edge on M4; M6 pairs down from the M7
# straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $sram_m6_pitch -offset [expr {$sram_m6_pitch / 2}]
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $top_dir/2_3_pdn.odb
