read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# cfg_in[0] on the first M6 track north of the lowest VDD strap of the west edge
set lowest {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box xMin] == 0} {
      if {$lowest eq {} || [$box yMin] < [$lowest yMin]} {
        set lowest $box
      }
    }
  }
}
set tracks [[$block findTrackGrid $m6] getGridY]
foreach track $tracks {
  if {$track - [$m6 getWidth] / 2 - [$lowest yMax] >= [$m6 getSpacing]} {
    break
  }
}
set box [lindex [[lindex [[$block findBTerm {cfg_in[0]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {cfg_in[0]} -layer M6 -location [list 0 [expr {double($track) / $dbu}]] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -force_to_die_boundary

write_db $::env(CASE_DB)
