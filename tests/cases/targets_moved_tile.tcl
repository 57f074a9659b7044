read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tile (3, 1) raised by 6.48 um, which widens the channel below it to
# 10.80 um and takes its pins off the tracks of its east and west neighbours
set inst [$block findInst u_tile_3_1]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(6.48 * $dbu)}]
$inst setPlacementStatus FIRM
puts "case: u_tile_3_1 moved from [expr {double($y) / $dbu}] to [expr {double([[$inst getBBox] yMin]) / $dbu}] um"

write_db $::env(CASE_DB)
