read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilisation [expr {$::env(CASE_UTILISATION) / 100.0}]

# area that the utilisation counts: every cell and tap, and on the top the
# SRAMs, but no filler and no tile
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] eq "jet_tile"} {
    continue
  }
  if {[$master isBlock] && [$master getName] ne "fakeram_256x64"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}

# The tile keeps its height and takes the width for the asked utilisation.
# The top keeps its array and moves the west edge, which sizes the band.
set die [$block getDieArea]
set outline [odb::Rect]
if {[$block getName] eq "jet_tile"} {
  set width [expr {round($used / ($utilisation * [$die dy]))}]
  $outline init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
} else {
  set band_east [[[$block findInst u_tile_0_0] getBBox] xMin]
  foreach row {1 2 3} {
    set band_east [expr {min($band_east, [[[$block findInst u_tile_${row}_0] getBBox] xMin])}]
  }
  set width [expr {round($used / ($utilisation * [$die dy]))}]
  $outline init [expr {$band_east - $width}] [$die yMin] [$die xMax] [$die yMax]
}
$block setDieArea $outline
puts [format "case: %s outline %.3f x %.3f um for %.1f%%, used %.1f um2" [$block getName] \
  [expr {double([$outline dx]) / $dbu}] [expr {double([$outline dy]) / $dbu}] \
  $::env(CASE_UTILISATION) [expr {$used / ($dbu * $dbu)}]]

write_db $::env(CASE_DB)
