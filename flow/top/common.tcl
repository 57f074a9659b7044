proc read_top_views {} {
  global platform_dir vt_flavours slow_corner sram_master tile_lef tile_lib
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_lef $tile_lef

  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${slow_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${slow_corner}_nldm_220123.lib
  }
  # only a typical view of the SRAM exists; the SDC derates it
  read_liberty $lib_dir/$sram_master.lib
  read_liberty $tile_lib
}

proc top_timing_setup {} {
  global platform_dir top_sdc signal_layers clock_layers
  read_constraints $top_sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Ports are buffered and nets repaired before this, with the test ports
# free, since both steps pass over a net under case analysis.
proc hold_func_constants {} {
  global func_constants
  foreach {port value} $func_constants {
    set_case_analysis $value [get_ports $port]
  }
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a net reaches through buffers, as {iterms bterms}.
proc reached {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [expr {[is_buffer $inst] ? [buffer_output $inst] : "NULL"}]
    if {$next ne "NULL"} {
      lassign [reached $next] more_iterms more_bterms
      lappend iterms {*}$more_iterms
      lappend bterms {*}$more_bterms
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

# The port that drives a net through buffers, or NULL.
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return NULL
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc east_neighbour {tile} {
  set net [[$tile findITerm {sum_out[0]}] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [lindex [reached $net] 0] {
    if {[[$iterm getInst] getMaster] eq [$tile getMaster] && [[$iterm getMTerm] getName] eq {sum_in[0]}} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Rows and columns follow the tower-sum bus: a column-0 tile takes sum_in
# from the ports, and each tile's sum_out feeds its east neighbour.
proc tile_grid {block tiles} {
  set master [[lindex $tiles 0] getMaster]
  set row_bits 0
  foreach mterm [$master getMTerms] {
    if {[string match {sum_in\[*\]} [$mterm getName]]} {
      incr row_bits
    }
  }
  set grid [dict create]
  foreach tile $tiles {
    set port [driving_port [[$tile findITerm {sum_in[0]}] getNet]]
    if {$port eq "NULL" || ![regexp {^sum_in\[(\d+)\]$} [$port getName] -> bit]} {
      continue
    }
    set row [expr {$bit / $row_bits}]
    set column 0
    for {set current $tile} {$current ne "NULL"} {set current [east_neighbour $current]} {
      dict set grid $row,$column $current
      incr column
    }
  }
  if {[dict size $grid] != [llength $tiles]} {
    error "the sum bus places [dict size $grid] of [llength $tiles] tiles"
  }
  return $grid
}

proc grid_size {grid} {
  set rows 0
  set columns 0
  foreach key [dict keys $grid] {
    lassign [split $key ,] row column
    set rows [expr {max($rows, $row + 1)}]
    set columns [expr {max($columns, $column + 1)}]
  }
  return [list $rows $columns]
}

# Boxes of a pin on one layer, in microns and in the tile's own frame.
proc master_pin_boxes {master pin_name layer_name} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  set boxes {}
  set mterm [$master findMTerm $pin_name]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  return [lsort -real -index 1 $boxes]
}

# Channels between the die edge and the tile rows and between rows, as
# {low high} in microns, from the placed tiles.
proc channel_ranges {block grid} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [grid_size $grid] rows columns
  set edges {0.0}
  for {set row 0} {$row < $rows} {incr row} {
    set box [[dict get $grid $row,0] getBBox]
    lappend edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
  lappend edges [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set ranges {}
  foreach {low high} $edges {
    lappend ranges [list $low $high]
  }
  return $ranges
}

# The band's M6 straps continue some of the tiles' own M6 supply pairs, so
# they meet those pins at the tile edge and miss every tile signal pin. Of
# the possible phases, take the first that puts a whole pair in every
# channel, where the rails have no other way up. Returns the VDD offset.
proc band_m6_offset {block grid} {
  global tile_master m6_strap_width m6_strap_spacing m6_strap_pitch
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block getDataBase] findMaster $tile_master]
  set lows [lsort -real -unique [lmap box [master_pin_boxes $master VDD M6] {lindex $box 1}]]
  if {[llength $lows] < 2} {
    error "the tile has fewer than two M6 VDD straps"
  }
  set first [lindex $lows 0]
  set period [expr {[lindex $lows 1] - $first}]
  set origin [expr {double([[[dict get $grid 0,0] getBBox] yMin]) / $dbu}]
  set pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  set channels [channel_ranges $block $grid]
  for {set step 0} {$step * $period < $m6_strap_pitch - 1e-6} {incr step} {
    set offset [expr {fmod($origin + $first + $step * $period, $m6_strap_pitch)}]
    set covered 1
    foreach channel $channels {
      lassign $channel low high
      set start [expr {$offset + ceil(($low - $offset) / $m6_strap_pitch - 1e-9) * $m6_strap_pitch}]
      if {$start + $pair > $high} {
        set covered 0
      }
    }
    if {$covered} {
      return $offset
    }
  }
  error "no phase of the tile M6 supply pins gives every channel an M6 pair"
}

proc band_m6_bands {block grid} {
  global m6_strap_width m6_strap_spacing m6_strap_pitch
  set height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set offset [band_m6_offset $block $grid]
  return [strap_bands $offset $m6_strap_width $m6_strap_spacing $m6_strap_pitch $height]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Soft placement blockages over the inner channels, across the tile
# columns. They keep the global placer out, and the tree and repair steps can
# still legalise buffers into them.
proc channel_blockages {block grid} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [grid_size $grid] rows columns
  set x0 [[[dict get $grid 0,0] getBBox] xMin]
  set x1 [[[dict get $grid 0,[expr {$columns - 1}]] getBBox] xMax]
  foreach channel [lrange [channel_ranges $block $grid] 1 end-1] {
    lassign $channel low high
    set blockage [odb::dbBlockage_create $block $x0 [expr {round($low * $dbu)}] $x1 [expr {round($high * $dbu)}]]
    $blockage setSoft
  }
}

# Slow and fast corners in one session, for repair: the kit's cells of
# every flavour in use, the tile's view of each corner and the SRAM's only,
# typical view, which the SDC derates.
proc read_top_corners {} {
  global platform_dir vt_flavours sram_master tile_lef tile_lib
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  set lib_dir $platform_dir/lib/NLDM
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavour $vt_flavours {
      set vt ${flavour}VT
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/$sram_master.lib
    read_liberty -corner $corner [tile_lib_at $kit_corner]
  }
}

# The tile's Liberty view for a kit corner, beside the slow one.
proc tile_lib_at {kit_corner} {
  global tile_lib
  return [regsub {_ss\.lib$} $tile_lib _[string tolower $kit_corner].lib]
}

# The mode's constraints against the built tree, clock wires on M5.
# The SDC picks the register nearest the mean clock arrival as the reference
# of the port budgets when it is read, so the parasitics come first. Read on
# bare wires it took a readout register behind a clock gate that sat 57 ps
# after the mean once the wires were estimated, which made every input budget
# of the repair 57 ps tighter and its input hold as much easier.
proc top_constraints_after_tree {{parasitics {estimate_parasitics -placement}}} {
  global top_sdc platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_constraints $top_sdc

  # Both sign-off modes hold test_mode, and each holds the scan flops'
  # enables, so scan_en is timed only to the clock gates, at the shift
  # period. The flow leaves both free to time the shift paths, and does not
  # repair their own paths at 1 ns.
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}

# the worst over every path group
proc worst_slack_at {corner side} {
  set worst inf
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "inf"} {
    return inf
  }
  return [format %.2f $worst]
}

proc report_corner_slack {corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "corner %s: setup WNS %s ps, TNS %.1f ps, hold WNS %s ps, TNS %.1f ps" $corner \
      [worst_slack_at $corner max] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [worst_slack_at $corner min] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Shares of the hold buffers in cell area and of SLVT in cells, over every
# standard cell but taps and fill.
proc report_cell_shares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "cells: %d, %.1f um2; hold buffers %d, %.1f um2, %.2f%% of cell area; SLVT %d, %.2f%% of cells" \
    $cells $area $hold_count $hold_area [expr {100 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]
}

# Clock arrivals by part of the tree, midway between early and late at one
# corner (with several loaded, get_property mixes them): the band's and the edge channels' clk registers,
# the tile clock pins (and the tiles' registers behind them, at the
# insertion delay given) and the SRAM clock pins. Returns a dict of
# {min mean max} in ps, and prints it.
proc clock_parts {tile_insertion {corner slow}} {
  set block [ord::get_db_block]
  set tiles [instances_of $block $::tile_master]
  set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
  set parts [dict create band {} edges {} tile_pins {} sram_pins {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $::tile_master || $name eq $::sram_master} {
      set part [expr {$name eq $::tile_master ? "tile_pins" : "sram_pins"}]
      set pin [get_pins [$inst getName]/clk]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set pin [get_pins [$inst getName]/CLK]
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
        continue
      }
      set part [expr {[[$inst getBBox] xMin] >= $array_x0 ? "edges" : "band"}]
    } else {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
      error "clock_parts: [get_full_name $pin] has no clk arrival at corner $corner"
    }
    dict lappend parts $part [expr {[dict get $times clk $corner] * 1e12}]
  }
  set result [dict create]
  set line {}
  dict for {part values} $parts {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set result $part [list $low $mean $high]
    lappend line [format "%s %.1f / %.1f / %.1f" $part $low $mean $high]
  }
  lassign [dict get $result tile_pins] low mean high
  puts "clock arrivals (min / mean / max, ps): [join $line {, }]; tiles' registers [format %.1f [expr {$mean + $tile_insertion}]]"
  return $result
}

# Clock pins whose slew is over the limit at the slow corner have the buffer
# that drives them sized up, one step a round, in the order of
# clock_slew_buffers. The refresh command renews the parasitics each round.
# Returns the number of pins still over.
set clock_splits 0
proc repair_clock_slew {limit rounds {refresh {}}} {
  global clock_slew_buffers
  set db [ord::get_db]
  set over {}
  for {set round 0} {$round <= $rounds} {incr round} {
    uplevel #0 $refresh
    set over {}
    set drivers [dict create]
    set driver_cells [dict create]
    foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet */clk]] {
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew <= $limit} {
        continue
      }
      lappend over [list [get_full_name $pin] $slew]
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        dict set driver_cells [get_full_name $cell] $cell
        dict lappend drivers [get_full_name $cell] $pin
      }
    }
    if {$over eq {} || $round == $rounds} {
      break
    }
    set sized 0
    set split 0
    dict for {name pins} $drivers {
      set inst [sta::sta_to_db_inst [dict get $driver_cells $name]]
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $clock_slew_buffers $master]
      if {$step >= 0 && $step < [llength $clock_slew_buffers] - 1} {
        $inst swapMaster [$db findMaster [lindex $clock_slew_buffers [expr {$step + 1}]]]
        incr sized
        continue
      }
      # A driver that cannot grow hands the pins over the limit to buffers
      # placed among them, one for each group of pins within the leaf
      # diameter: a leaf that the gate isolation left 87 um tall kept its
      # slew behind a single buffer at its centre. Behind a buffer, each
      # group's buffer is a copy of it on the same input, so that its pins
      # keep the leaf's depth. Hung below the leaf, such buffers left
      # readout registers up to 80 ps after the rest of the band. Behind a
      # clock gate they still hang below it.
      set feed [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
      set split_master [$db findMaster $::clock_split_buffer]
      if {[string match BUF* $master]} {
        set feed [[[$inst findITerm A] getNet] getName]
        set split_master [$inst getMaster]
      }
      set located {}
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend located [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {([$box xMin] + [$box xMax]) / 2.0}] $pin]
      }
      set block [ord::get_db_block]
      set reach [expr {$::clock_cluster_diameter * [$block getDbUnitsPerMicron]}]
      set groups {}
      set group {}
      foreach entry [lsort -real -index 0 $located] {
        if {$group ne {} && [lindex $entry 0] - [lindex $group 0 0] > $reach} {
          lappend groups $group
          set group {}
        }
        lappend group $entry
      }
      lappend groups $group
      foreach group $groups {
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 0}]
        # The count starts again in every session, and the tree's own splits
        # already hold the first names, so the next free one is taken.
        while {[$block findInst clkslew_$::clock_splits] ne "NULL" || [$block findNet clkslew_net_$::clock_splits] ne "NULL"} {
          incr ::clock_splits
        }
        set buffer [odb::dbInst_create $block $split_master clkslew_$::clock_splits]
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$split_master getWidth] / 2}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        set loads [lmap entry $group {sta::sta_to_db_pin [lindex $entry 2]}]
        [$buffer findITerm A] connect [$block findNet $feed]
        set net [odb::dbNet_create $block clkslew_net_$::clock_splits]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        incr ::clock_splits
      }
      incr split
    }
    puts "clock slew: [llength $over] clock pins over $limit ps, $sized drivers sized up, $split nets split"
    if {$sized == 0 && $split == 0} {
      break
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
    puts [format "clock slew: %s %.1f ps" {*}$entry]
  }
  return [llength $over]
}
