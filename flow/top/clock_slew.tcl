source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $route_threads

# Clock-pin slew on the routed, extracted top. The tree is held to
# clock_slew_limit at the slow corner on placement estimates, which keeps a
# pin within sign-off's 60 ps at the typical corner where the slew is the
# driver's (about a quarter shorter there). Where a long wire makes it, the
# slew hardly changes with the corner: on the second build of release 2.0
# three readout registers behind the slew-repair buffer wire10094 read
# 71.1 to 72.4 ps at SS and 68.9 ps at TT, with the buffer 75 um from them
# and every other register pin at most 60.0 ps at SS. Since no pin's slew
# is shorter at SS than at TT, pins over 60 ps at SS are taken here: the
# buffer that drives them moves to the midpoint between the driver of its
# input and the centre of its loads, which splits the long wire in two.
# Nothing else is placed or sized, and only the moved buffers' nets are
# routed again, around the kept wires.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set route_spef $::env(ROUTE_SPEF)
set source_db $::env(ECO_SOURCE)
set out_db $::env(ECO_OUT)
read_db $source_db
read_top_corners
top_constraints_after_tree [list read_routed_parasitics $route_spef]
read_routed_parasitics $route_spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew_routed_limit 60

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set drivers [dict create]
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet */clk]] {
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew <= $clock_slew_routed_limit} {
    continue
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "clock slew: [get_full_name $pin] at [format %.1f $slew] ps has no buffer to move"
  }
  dict lappend drivers [[$driver getInst] getName] [list [get_full_name $pin] $slew]
}
puts "clock slew: [dict size $drivers] buffers drive register clock pins over $clock_slew_routed_limit ps at the slow corner"

set moved {}
global_route -start_incremental
dict for {name pins} $drivers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set source [net_driver $input]
  if {$source eq "NULL"} {
    error "clock slew: the input of $name has no driver"
  }
  lassign [location [$source getInst]] sx sy
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [location $inst] ox oy
  set master [$inst getMaster]
  set nx [expr {round(($sx + $cx) / 2.0 - [$master getWidth] / 2.0)}]
  set ny [expr {round(($sy + $cy) / 2.0 - [$master getHeight] / 2.0)}]
  foreach entry $pins {
    puts [format "clock slew: %s %.1f ps" {*}$entry]
  }
  puts [format "clock slew: %s from (%.2f, %.2f) to about (%.2f, %.2f) um, input driver at (%.2f, %.2f), loads centred at (%.2f, %.2f)" \
    $name [expr {$ox / $dbu}] [expr {$oy / $dbu}] [expr {($nx + [$master getWidth] / 2.0) / $dbu}] [expr {($ny + [$master getHeight] / 2.0) / $dbu}] \
    [expr {$sx / $dbu}] [expr {$sy / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  lappend moved $inst
}

if {$moved eq {}} {
  puts "clock slew: nothing to move; the source's routing is kept"
  global_route -end_incremental
  write_db $out_db
  exit
}

# Only the moved buffers are legalised: every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  lassign [location $inst] x y
  puts [format "clock slew: %s placed at (%.2f, %.2f) um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  foreach term {A Y} {
    set wire [[[$inst findITerm $term] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $top_dir/reports/[file rootname [file tail $out_db]]_congestion.rpt

set drc_report $top_dir/reports/[file rootname [file tail $out_db]]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock slew: detailed route, $violations violations left, listed in $drc_report"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$violations > 0} {
  error "clock slew: $violations routing violations left"
}
report_design_area
report_cell_shares
write_db $out_db
