source flow/top/settings.tcl
source flow/top/common.tcl
set_thread_count $route_threads

# The east margin is 3.456 um wide between the column-3 tiles and the die
# edge. Its M6 straps sat on the tracks that the tiles' east M6 pins, the
# margin's buffers and the sum_out and scan_out ports need, and the first
# detailed route of the top left 55 violations there that 22 rounds could
# not clear (M6 shorts and spacing against VDD and VSS). The margin keeps
# its M1 and M2 rails and M5 straps, which reach the M6 straps of the
# channels; its M6 straps beside the tile rows go with their vias before
# detailed routing.
read_db $top_dir/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [tile_grid $block [instances_of $block $tile_master]]
lassign [grid_size $grid] rows columns
set margin_x0 [[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax]
set row_spans {}
for {set row 0} {$row < $rows} {incr row} {
  set box [[dict get $grid $row,0] getBBox]
  lappend row_spans [list [$box yMin] [$box yMax]]
}
proc beside_rows {box} {
  foreach span $::row_spans {
    lassign $span low high
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      return 1
    }
  }
  return 0
}
set removed 0
set vias 0
set doomed {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $margin_x0 || ![beside_rows $box]} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $margin_x0 || ![beside_rows $box]} {
        continue
      }
      set on_strap 0
      foreach strap $straps {
        lassign $strap low high
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        continue
      }
      # the strap itself, and the V5 and V6 cuts that land on it
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M5 M6}} {
          continue
        }
        incr vias
      } elseif {[[$box getTechLayer] getName] ne "M6"} {
        continue
      } else {
        incr removed
      }
      lappend doomed $box
    }
  }
}
# destroyed after the walk, since destroying a box while its wire's boxes
# are walked skips the next one
foreach box $doomed {
  odb::dbSBox_destroy $box
}
# the grid's pin shapes where those straps met the die edge
set pins 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set edge_boxes {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] >= $margin_x0 && [beside_rows $box]} {
          lappend edge_boxes $box
        }
      }
      foreach box $edge_boxes {
        odb::dbBox_destroy $box
        incr pins
      }
    }
  }
}
puts "margin: $removed M6 strap pieces, $vias vias and $pins pin shapes removed beside the tile rows"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $top_dir/5_1_margin.odb
