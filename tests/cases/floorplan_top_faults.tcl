read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one scan flop dropped into the channel above the south row of tiles
set tile [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "jet_tile" ? [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst] : [continue]}
}]] 0]
set box [[lindex $tile 2] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMax] + 2 * 270}]
    puts "case: [$inst getName] moved into the channel"
    break
  }
}

# one SRAM turned so that its pins face west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R0"
    break
  }
}

write_db $::env(CASE_DB)
