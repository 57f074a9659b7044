read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tower_out[5] one M4 track north of the tower_in[5] that it meets on the next tile
set box [lindex [[lindex [[$block findBTerm {tower_out[5]}] getBPins] 0] getBoxes] 0]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + double($pitch) / $dbu}]
place_pin -pin_name {tower_out[5]} -layer M4 -location [list $x $y] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -force_to_die_boundary

write_db $::env(CASE_DB)
