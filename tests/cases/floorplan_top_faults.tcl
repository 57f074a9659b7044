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

# the tie that held scan_out[32] low left driving a net of the port's name,
# with the port on a net of another name
set db [ord::get_db]
set port [$block findBTerm {scan_out[32]}]
set port_net [$port getNet]
$port_net rename "[$port_net getName]_stitched"
set port_box [$port getBBox]
set low [odb::dbNet_create $block case_tie_low]
set named [odb::dbNet_create $block {scan_out[32]}]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] case_tie]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_tie_buffer]
[$tie findITerm L] connect $low
[$buffer findITerm A] connect $low
[$buffer findITerm Y] connect $named
foreach inst [list $tie $buffer] {
  $inst setLocation [expr {2 * $dbu}] [$port_box yMin]
  $inst setPlacementStatus PLACED
}
puts "case: scan_out\[32\] left with a tie on a net of its name"

write_db $::env(CASE_DB)
