set fanout_db [ord::get_db]
set fanout_block [ord::get_db_block]
set fanout_dbu [$fanout_block getDbUnitsPerMicron]
set fanout_grid [tile_grid $fanout_block [instances_of $fanout_block $tile_master]]
lassign [grid_size $fanout_grid] fanout_rows
set fanout_array_x0 [expr {double([[[dict get $fanout_grid 0,0] getBBox] xMin]) / $fanout_dbu}]

proc fanout_centre {box} {
  global fanout_dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $fanout_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $fanout_dbu}]]
}

# Buffers and loads that a net reaches through buffers, as {buffers loads}.
proc fanout_tree {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lassign [fanout_tree [buffer_output $inst]] more_buffers more_loads
      lappend buffers $inst {*}$more_buffers
      lappend loads {*}$more_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

# A placed buffer centred at (x, y) in microns, its output on a new net.
proc fanout_buffer {name master_name x y input_net} {
  global fanout_db fanout_block fanout_dbu fanout_new
  set master [$fanout_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "stream fan-out: no cell $master_name"
  }
  set inst [odb::dbInst_create $fanout_block $master $name]
  $inst setLocation [expr {round($x * $fanout_dbu) - [$master getWidth] / 2}] [expr {round($y * $fanout_dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $fanout_block ${name}_out]
  [$inst findITerm Y] connect $net
  dict set fanout_new $name [list $inst $x $y]
  return $net
}

# ports and their column-0 tile pins
set fanout_names {}
foreach bterm [$fanout_block getBTerms] {
  foreach pattern $stream_ports {
    if {[string match $pattern [$bterm getName]]} {
      lappend fanout_names [$bterm getName]
      break
    }
  }
}
if {$fanout_names eq {}} {
  error "stream fan-out: no port matches $stream_ports"
}
set fanout_column [dict create]
dict for {key tile} $fanout_grid {
  lassign [split $key ,] row column
  dict set fanout_column $tile $column
}

# The port buffer and the repair buffers of placement come off, and the
# tiles' pins and the band's loads go onto the tree below.
set fanout_new [dict create]
set fanout_removed 0
foreach port [lsort -dictionary $fanout_names] {
  set bterm [$fanout_block findBTerm $port]
  set stem [string map {[ _ ] {}} $port]
  set port_net [$bterm getNet]
  lassign [fanout_tree $port_net] buffers loads
  set tile_pins [dict create]
  set band_loads {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![dict exists $fanout_column $inst]} {
      lappend band_loads $iterm
    } elseif {[dict get $fanout_column $inst] != 0} {
      error "stream fan-out: $port reaches [$inst getName] outside column 0"
    } else {
      for {set row 0} {$row < $fanout_rows} {incr row} {
        if {[dict get $fanout_grid $row,0] eq $inst} {
          dict lappend tile_pins $row $iterm
        }
      }
    }
  }
  for {set row 0} {$row < $fanout_rows} {incr row} {
    if {![dict exists $tile_pins $row] || [llength [dict get $tile_pins $row]] != 1} {
      error "stream fan-out: $port does not reach exactly one pin of tile ($row, 0)"
    }
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [buffer_output $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr fanout_removed [llength $buffers]

  # Root beside the port, and from it a trunk north and one south that run
  # east at the port's height and then along the band's east edge to the
  # farthest row. Each trunk is cut into equal segments of at most
  # stream_trunk_span, and each tile pin hangs on the segment that passes
  # its row. The pins get no buffer of their own: at the end of an 80 um
  # segment a pin sees 40 to 60 ps of slew, and such a buffer costs more
  # delay than the setup time that a sharper edge saves.
  lassign [fanout_centre [$bterm getBBox]] port_x port_y
  set root_x [expr {$port_x + $stream_root_inset}]
  set root [fanout_buffer fanout_${stem}_root $stream_buffer $root_x $port_y $port_net]

  # The band's loads hang on a buffer of their own whose net stays free of
  # dont_touch, so that hold repair can still reach them.
  set band [fanout_buffer fanout_${stem}_band $stream_band_buffer $root_x $port_y $root]
  foreach iterm $band_loads {
    $iterm connect $band
  }

  set trunk_x [expr {$fanout_array_x0 - $stream_trunk_inset}]
  set run [expr {$trunk_x - $root_x}]
  set pin_y [dict create]
  for {set row 0} {$row < $fanout_rows} {incr row} {
    dict set pin_y $row [lindex [fanout_centre [[dict get $tile_pins $row] getBBox]] 1]
  }
  set pin_net [dict create]
  foreach {side sign} {south -1 north 1} {
    set rows {}
    dict for {row y} $pin_y {
      if {$sign * ($y - $port_y) > 0} {
        lappend rows $row
      }
    }
    if {$rows eq {}} {
      continue
    }
    set far [tcl::mathfunc::max {*}[lmap row $rows {expr {$sign * ([dict get $pin_y $row] - $port_y)}}]]
    set length [expr {$run + $far}]
    set count [expr {max(1, int(ceil($length / $stream_trunk_span - 1e-6)))}]
    set segment [expr {$length / $count}]
    set nets [list $root]
    for {set index 1} {$index < $count} {incr index} {
      set along [expr {$index * $segment}]
      if {$along <= $run} {
        set x [expr {$root_x + $along}]
        set y $port_y
      } else {
        set x $trunk_x
        set y [expr {$port_y + $sign * ($along - $run)}]
      }
      lappend nets [fanout_buffer fanout_${stem}_${side}$index $stream_buffer $x $y [lindex $nets end]]
    }
    foreach row $rows {
      set along [expr {$run + $sign * ([dict get $pin_y $row] - $port_y)}]
      dict set pin_net $row [lindex $nets [expr {min($count - 1, int($along / $segment))}]]
    }
  }
  dict for {row y} $pin_y {
    if {![dict exists $pin_net $row]} {
      dict set pin_net $row $root
    }
    [dict get $tile_pins $row] connect [dict get $pin_net $row]
  }
  $port_net setDoNotTouch 1
  puts [format "stream fan-out: %s, %d buffers removed, %d band loads" $port [llength $buffers] [llength $band_loads]]
}

connect_supplies
detailed_placement
set worst_move 0.0
dict for {name entry} $fanout_new {
  lassign $entry inst x y
  lassign [fanout_centre [$inst getBBox]] placed_x placed_y
  set worst_move [expr {max($worst_move, abs($placed_x - $x) + abs($placed_y - $y))}]
  $inst setDoNotTouch 1
  if {![string match *_band $name]} {
    [buffer_output $inst] setDoNotTouch 1
  }
}
puts [format "stream fan-out: %d ports, %d buffers removed, %d placed, moved at most %.2f um in legalisation" \
  [llength $fanout_names] $fanout_removed [dict size $fanout_new] $worst_move]
estimate_parasitics -placement
