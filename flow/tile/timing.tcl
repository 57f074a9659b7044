# repair margins, in ps
set setup_margin 10
set hold_margin 5

# Load the Liberty of every flavour in use under one corner name each, so
# that repair sees the slow and the fast corner at once.
proc read_corners {corners} {
  define_corners {*}[dict keys $corners]
  set lib_dir $::platform_dir/lib/NLDM
  dict for {corner kit_corner} $corners {
    foreach flavour $::vt_flavours {
      set vt [dict get {R RVT L LVT SL SLVT} $flavour]
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
  }
}

# The mode's constraints against the built tree, with the clock wires
# estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um.
proc read_tile_constraints {drive} {
  set ::clock_tree_built 1
  read_constraints $::tile_sdc
  if {$drive} {
    read_constraints $::tile_drive_sdc
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # func holds scan_en at 0, and shift holds the scan flops' enables at 1,
  # so its own paths are timed only to the clock gates, at the shift period.
  # The flow leaves it free to time the shift paths, and does not repair its
  # own paths at 1 ns.
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports scan_en]
  }
}

# Latency of every register clock pin, taken midway between the early and
# the late arrival as sign-off does, and the slowest clock-pin slew. With
# several corners loaded the arrivals would mix them, so this needs one.
# Behind a clock gate whose test enable is held at 1, OpenSTA passes no
# edge, so those pins are counted apart.
proc report_clock_arrivals {} {
  set arrivals {}
  set slew 0.0
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr unclocked
      continue
    }
    lappend arrivals [expr {($late + $early) / 2}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock: %d register pins, insertion %.1f ps (%.1f to %.1f), spread %.1f ps, clock-pin slew at most %.1f ps, %d pins without an edge" \
    [llength $arrivals] $mean $low $high [expr {$high - $low}] $slew $unclocked]
}

# Shares of the hold buffers in cell area and of SLVT in cells, over every
# cell but taps and fill.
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

proc worst_slack_at {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return inf
  }
  return [format %.2f [expr {[$path slack] * 1e12}]]
}

proc report_corner_slack {corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "corner %s: setup WNS %s ps, TNS %.1f ps, hold WNS %s ps, TNS %.1f ps" $corner \
      [worst_slack_at $corner max] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [worst_slack_at $corner min] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# The input paths carry three HB4xp67 for hold, which at the slow corner can
# leave them a few picoseconds short of setup. A hold cell on such a path
# moves from RVT to LVT, which keeps its outline and pins, and the swap is
# taken back if it leaves the fast corner short of the hold margin.
proc hold_cells_on {endpoint} {
  set cells {}
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {[string match HB*_ASAP7_75t_R [get_property $inst ref_name]]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc setup_slack_at {endpoint} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
  return [expr {[$path_end slack] * 1e12}]
}

proc swap_hold_cells_for_setup {} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    lappend endpoints [$path_end pin]
  }
  set swapped 0
  foreach endpoint $endpoints {
    foreach inst [hold_cells_on $endpoint] {
      if {[setup_slack_at $endpoint] >= $::setup_margin} {
        break
      }
      set rvt [get_property $inst ref_name]
      replace_cell $inst [regsub {_R$} $rvt _L]
      set hold [lindex [find_timing_paths -path_delay min -scenes fast \
        -through [get_pins -of_objects $inst -filter "direction == output"]] 0]
      if {[$hold slack] * 1e12 < $::hold_margin} {
        replace_cell $inst $rvt
      } else {
        incr swapped
      }
    }
  }
  puts "swaps: $swapped hold cells from RVT to LVT on [llength $endpoints] endpoints short of setup"
}

# Setup repair would size a hold cell up into a plain buffer of the same
# outline and undo the hold repair, so the hold cells are left alone.
proc repair_setup_around_hold_cells {} {
  set hold_cells [get_cells -quiet hold*]
  if {[llength $hold_cells] > 0} {
    set_dont_touch $hold_cells
  }
  repair_timing -setup -setup_margin $::setup_margin -sequence sizeup,swap,vt_swap -verbose
  if {[llength $hold_cells] > 0} {
    unset_dont_touch $hold_cells
  }
  swap_hold_cells_for_setup
}

