source flow/top/settings.tcl
source flow/top/common.tcl
read_top_views
read_db $top_dir/2_3_pdn.odb

# The chip feeds each rail from bumps, taken as 16 um pads on M9 on a 50 um
# grid a rail (Specification, Power). The grid is centred on the block, VSS
# on the centre and VDD half a pitch off it, and takes every bump that lies
# wholly over the die. Every M9 strap of the rail under a pad is a feed point
# for sign-off's drop, at the pad's centre height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set half [expr {$bump_size / 2}]
set stream [open $top_dir/power_sources.toml w]
puts $stream "\[power\]"
proc bump_positions {extent offset} {
  global bump_pitch half
  set first [expr {$extent / 2 + $offset - floor(($extent / 2 + $offset - $half) / $bump_pitch) * $bump_pitch}]
  set positions {}
  for {set position $first} {$position + $half <= $extent + 1e-6} {set position [expr {$position + $bump_pitch}]} {
    lappend positions $position
  }
  return $positions
}
foreach net {VDD VSS} offset [list [expr {$bump_pitch / 2}] 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set bumps 0
  foreach y [bump_positions $height $offset] {
    foreach x [bump_positions $width $offset] {
      set covered 0
      foreach strap $straps {
        if {abs($strap - $x) <= $half} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
          set covered 1
        }
      }
      if {!$covered} {
        error "no $net strap under the bump at $x $y"
      }
      incr bumps
    }
  }
  puts "power sources: $net, $bumps bumps, [llength $points] feed points"
  puts $stream "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $stream
