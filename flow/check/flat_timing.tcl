proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc needed {path} {
  if {![file readable $path]} {
    error "flat timing: $path is missing"
  }
  return $path
}

set stage [setting FLAT_STAGE]
set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set out_dir [setting FLAT_OUT]
set top_netlist [needed [setting FLAT_TOP_NETLIST]]
set tile_netlist [needed [setting FLAT_TILE_NETLIST]]
set top_spef [needed [setting FLAT_TOP_SPEF]]
set tile_spef [needed [setting FLAT_TILE_SPEF]]
set sdc [needed constraints/jet_array.sdc]
if {$stage ni {final placed}} {
  error "flat timing: stage $stage is neither final nor placed"
}
if {$stage eq "final"} {
  set abutment_spef [needed [setting FLAT_ABUTMENTS]]
}
if {$corner ni {SS FF}} {
  error "flat timing: corner $corner is neither SS nor FF"
}
file mkdir $out_dir
set started [clock seconds]
set label "flat timing $stage $mode $corner"
if {$stage eq "placed"} {
  append label " (estimate: placed netlists, placement parasitics, clocks ideal)"
}
puts "$label"

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [needed $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [needed $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
  read_liberty [needed $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
# only a typical view of the SRAM exists, which the SDC derates
read_liberty [needed $lib_dir/fakeram_256x64.lib]

# netlists
# The tile's Liberty model is never read, so every tile instance links to
# the tile's own netlist.
sta::redirect_string_begin
read_verilog $tile_netlist
read_verilog $top_netlist
set linked [link_design jet_array]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*(?:port|module) \S+ not found.*$} $messages]
if {!$linked || $unmatched ne {}} {
  error "flat timing: the netlists do not link, [llength $unmatched] ports or modules not found"
}

set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "jet_tile"} {
    set name [get_full_name $inst]
    if {![regexp {^u_tile_(\d+)_(\d+)$} $name -> row column]} {
      error "flat timing: tile instance $name is not named u_tile_ROW_COLUMN"
    }
    lappend tiles $name
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 16} {
  error "flat timing: [llength $tiles] tile instances, 16 expected"
}

# parasitics
# Each SPEF names its own hierarchy divider, which the reader must follow.
# A name that the reader cannot find leaves that net without parasitics.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef {*}$args $spef
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  set missing [regexp -all -line {^Warning.* not found\.?$} $messages]
  if {$missing > 0} {
    lappend ::failures "$missing names of $spef [join $args] not found in the netlists"
  }
}

set failures {}
read_parasitics $top_spef

# A net that joins two tiles at their shared edge has no wire, so the top's
# SPEF leaves it out. The reader adds a tile's boundary net only to a
# network that the top net outside it already has, and drops it otherwise,
# which left both tiles' wires off each such net. The abutments found in the
# layout give each of these nets its contact, read before the tiles, and any
# other net without parasitics still fails below.
if {$stage eq "final"} {
  read_parasitics $abutment_spef
  puts "$label: [exec grep -c {^\*D_NET} $abutment_spef] abutment nets from $abutment_spef"
}
foreach tile $tiles {
  read_parasitics $tile_spef -path $tile
}

# A driver without parasitics counts only where it has a load, such as an
# unread input port, which has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set unannotated {}
set section {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne {}} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    lappend unannotated "$name (partly)"
  }
}

# constraints
# A final layout has its tree, so the SDC counts the port budgets from the
# mean arrival over every register of the array, tiles included.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# whole array
foreach name $unannotated {
  lappend failures "no parasitics on $name"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
# A path end lives only as long as the list that holds it, and only until
# the next timing command, so the total goes first.
foreach {check delay slack} [list setup max $setup hold min $hold] {
  set total [total_negative_slack -$delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set path [lindex $ends 0]
  puts [format "%s: %s worst %.1f ps, total %.1f ps, %s -> %s" $label $check $slack $total \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    lappend failures "$check [format %.1f $slack] ps"
  }
}
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $out_dir/paths.rpt

# abutments
# Each path that enters or leaves a tile is keyed by the places of its
# launch and capture registers: a tile, the top's own logic, or a port.
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_tile_(\d+)_(\d+)/} $name -> row column]} {
    return [list tile $row $column]
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc direction {from to} {
  if {[lindex $from 0] eq "tile" && [lindex $to 0] eq "tile"} {
    lassign $from - row column
    lassign $to - to_row to_column
    if {$row == $to_row && $to_column == $column + 1} {
      return "east-west forward"
    }
    if {$row == $to_row && $to_column == $column - 1} {
      return "west-going list"
    }
    if {$column == $to_column && $to_row == $row + 1} {
      return "halo north"
    }
    if {$column == $to_column && $to_row == $row - 1} {
      return "halo south"
    }
    return "tile to distant tile"
  }
  return "[lindex $from 0] to [lindex $to 0]"
}

proc place_name {place} {
  if {[lindex $place 0] eq "tile"} {
    return "tile([lindex $place 1],[lindex $place 2])"
  }
  return [lindex $place 0]
}

set worst [dict create]
foreach tile $tiles {
  foreach direction_filter {input output} {
    set pins [get_pins -filter "direction == $direction_filter" $tile/*]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set from [place_of [get_property $end startpoint]]
        set to [place_of [get_property $end endpoint]]
        if {$from eq $to} {
          continue
        }
        set key [list [direction $from $to] [place_name $from] [place_name $to]]
        set slack [get_property $end slack]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {![dict exists $worst $key $check] || $slack < [lindex [dict get $worst $key $check] 0]} {
          dict set worst $key $check [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        dict set worst $key count,$check [expr {[dict exists $worst $key count,$check] ? [dict get $worst $key count,$check] + 1 : 1}]
      }
    }
  }
}

# Every neighbour pair and every edge case of the 4 x 4 array must show up,
# or the search missed a boundary.
set expected {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set here "tile($row,$column)"
    if {$column < 3} {
      lappend expected [list "east-west forward" $here "tile($row,[expr {$column + 1}])"]
      lappend expected [list "west-going list" "tile($row,[expr {$column + 1}])" $here]
    }
    if {$row < 3} {
      lappend expected [list "halo north" $here "tile([expr {$row + 1}],$column)"]
      lappend expected [list "halo south" "tile([expr {$row + 1}],$column)" $here]
    }
  }
  lappend expected [list "top to tile" top "tile($row,0)"]
  lappend expected [list "port to tile" port "tile($row,0)"]
  lappend expected [list "tile to top" "tile($row,0)" top]
  lappend expected [list "tile to port" "tile($row,3)" port]
}
for {set column 0} {$column < 4} {incr column} {
  lappend expected [list "top to tile" top "tile(0,$column)"]
  lappend expected [list "top to tile" top "tile(3,$column)"]
}
set expected [lsort -unique $expected]

set report [open $out_dir/abutment.txt w]
puts $report "$label"
puts $report [format "%-20s %-10s %-10s %6s %10s %6s %10s  %s" direction from to setups "setup ps" holds "hold ps" "worst hold path"]
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign $key direction from to
  set counts {}
  set line [format "%-20s %-10s %-10s" $direction $from $to]
  foreach check {setup hold} {
    if {[dict exists $worst $key $check]} {
      set slack [lindex [dict get $worst $key $check] 0]
      append line [format " %6d %10.1f" [dict get $worst $key count,$check] $slack]
      if {$slack < 0} {
        lappend failures "$check [format %.1f $slack] ps from $from to $to"
      }
    } else {
      append line [format " %6d %10s" 0 -]
      lappend failures "no $check path from $from to $to"
    }
  }
  if {[dict exists $worst $key hold]} {
    append line "  [lindex [dict get $worst $key hold] 1] -> [lindex [dict get $worst $key hold] 2]"
  }
  puts $report $line
  if {$direction eq "tile to distant tile"} {
    lappend failures "a path from $from to $to, which do not abut"
  }
}
foreach key $expected {
  if {![dict exists $worst $key]} {
    lappend failures "no path for [lindex $key 0] from [lindex $key 1] to [lindex $key 2]"
  }
}
close $report
puts "$label: [dict size $worst] abutments, [llength $expected] expected, table in $out_dir/abutment.txt"

set by_direction [dict create]
dict for {key checks} $worst {
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      dict lappend by_direction [lindex $key 0] $check,[lindex [dict get $checks $check] 0]
    }
  }
}
dict for {direction slacks} $by_direction {
  set line "$label: [format %-20s $direction]"
  foreach check {setup hold} {
    set values [lmap entry $slacks {expr {[string match $check,* $entry] ? [lindex [split $entry ,] 1] : [continue]}}]
    if {$values eq {}} {
      append line [format " %s worst %8s   " $check none]
    } else {
      append line [format " %s worst %8.1f ps" $check [tcl::mathfunc::min {*}$values]]
    }
  }
  puts $line
}

# clock arrival at every flop of the array
# The figure for each flop is midway between its early and late arrival of
# the rising edge, as for the port budgets.
set clock_file [open $out_dir/clock.txt w]
puts $clock_file "$label"
if {$stage eq "final"} {
  set arrivals {}
  set missing 0
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr missing
      continue
    }
    lappend arrivals [expr {($late + $early) / 2}]
  }
  set count [llength $arrivals]
  if {$count == 0 || $missing > 0} {
    lappend failures "$missing clk flops without a clock arrival, $count with one"
    puts $clock_file "clk flops without a clock arrival: $missing"
  } else {
    puts $clock_file [format "clk flops %d mean %.1f min %.1f max %.1f ps" $count \
      [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
} else {
  puts $clock_file "clk flops none: clocks ideal, no clock tree in this data"
}
close $clock_file

set failure_file [open $out_dir/failures.txt w]
foreach failure $failures {
  puts $failure_file $failure
}
close $failure_file
puts "$label: [llength $failures] failures, [expr {[clock seconds] - $started}] s, listed in $out_dir/failures.txt"
foreach failure [lrange $failures 0 19] {
  puts "$label: FAIL $failure"
}
if {$failures ne {}} {
  exit 1
}
puts "$label: PASS"
