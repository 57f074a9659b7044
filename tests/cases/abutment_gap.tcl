read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# tile (0, 3) moved east by one site, which opens a gap of 0.054 um between
# its west pins and the east pins of tile (0, 2)
set inst [$block findInst u_tile_0_3]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM
puts "case: u_tile_0_3 moved from $x to [[$inst getBBox] xMin] dbu"

write_db $::env(CASE_DB)
