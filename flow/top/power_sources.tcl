source flow/top/settings.tcl
source flow/top/common.tcl
read_top_views
read_db $top_dir/2_3_pdn.odb

# The chip feeds each rail from bumps, taken as 16 um pads on M9 on a 50 um
# grid a rail (Specification, Power), VDD at odd multiples of 25 um and VSS
# at even ones. Every M9 strap of the rail under a pad is a feed point for
# sign-off's drop, at the pad's centre height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set half [expr {$bump_size / 2}]
set stream [open $top_dir/power_sources.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} start [list [expr {$bump_pitch / 2}] $bump_pitch] {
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
  for {set y $start} {$y + $half <= $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x + $half <= $width} {set x [expr {$x + $bump_pitch}]} {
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
