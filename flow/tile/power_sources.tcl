source flow/tile/settings.tcl
source flow/top/settings.tcl
read_db $tile_dir/6_final.odb

# The top's M7 straps land on the tile's M6 supply pins, a pair each pitch.
# Over column 0 a VSS strap is centred on the west edge with its VDD partner
# just east of it, and every crossing inside the tile is a feed point for
# sign-off's drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set half [expr {$m7_strap_width / 2}]
set step [expr {$m7_strap_width + $m7_strap_spacing}]
set stream [open $tile_dir/power_sources.toml w]
puts $stream "\[power\]"
foreach net {VSS VDD} offset [list 0.0 $step] {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  foreach y [lsort -real -unique $rows] {
    for {set x $offset} {$x - $half < $width} {set x [expr {$x + $m7_strap_pitch}]} {
      set inside [expr {min(max($x, $half / 2), $width - $half / 2)}]
      lappend points [format {["M6", %.3f, %.3f]} $inside $y]
    }
  }
  puts $stream "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $stream
