source flow/top/settings.tcl
source flow/top/common.tcl
read_top_views
read_db $top_dir/2_3_pdn.odb

# Every crossing of the top's M7 straps with a tile's M6 supply pins is a
# feed point for the tile's drop at sign-off. The tile's configuration keeps
# one table, so every placement must give the same one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$m7_strap_width / 2}]
set master [[ord::get_db] findMaster $tile_master]
set width [expr {double([$master getWidth]) / $dbu}]

# supply pin rows of the tile
foreach net {VSS VDD} {
  set rows {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  dict set pin_rows $net [lsort -real -unique $rows]
}

# strap centres over each placement, in the tile's coordinates
set tables {}
foreach inst [instances_of $block $tile_master] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set table {}
  foreach net {VSS VDD} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire xMax] <= $x0 || [$wire xMin] >= $x1} {
          continue
        }
        set x [expr {(([$wire xMin] + [$wire xMax]) / 2.0 - $x0) / $dbu}]
        set inside [expr {min(max($x, $half / 2), $width - $half / 2)}]
        foreach y [dict get $pin_rows $net] {
          dict set points [format {%.3f %.3f} $y $inside] 1
        }
      }
    }
    set rows {}
    foreach point [lsort -real -index 0 [lsort -real -index 1 [dict keys $points]]] {
      lappend rows [format {["M6", %.3f, %.3f]} [lindex $point 1] [lindex $point 0]]
    }
    lappend table "sources.$net = \[\n  [join $rows ",\n  "]\n\]"
  }
  dict set tables [$inst getName] [join $table "\n"]
}

set distinct [lsort -unique [dict values $tables]]
if {[llength $distinct] != 1} {
  foreach {name table} $tables {
    puts "$name: [llength [split $table \n]] lines, [string range [lindex [split $table \n] 1] 0 40]"
  }
  error "tile feed points differ between placements, so one table cannot serve every tile"
}

set stream [open $top_dir/tile_power_sources.toml w]
puts $stream "\[power\]"
puts $stream [lindex $distinct 0]
close $stream
puts "tile feed points: [dict size $tables] placements give the same table"
