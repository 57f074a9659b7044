source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/6_final.odb
read_corners [list [string tolower $corner] $corner]
read_spef $tile_dir/6_final.spef

# The driving cell stays out, since write_timing_model would count the clock
# port's driver into every arc. Each arc is given for a range of port
# transitions instead, so that the top's own transition at every pin is
# timed. The late cell derate, which the top also applies to the view, is
# noted as the SDC is read.
rename set_timing_derate sdc_set_timing_derate
set late_derate {}
proc set_timing_derate {args} {
  sdc_set_timing_derate {*}$args
  if {"-late" in $args && "-cell_delay" in $args && [llength $args] == 3} {
    set ::late_derate [lsearch -inline -not -regexp $args {^-[a-z]}]
  }
}
set ::clock_tree_built 1
read_constraints $tile_sdc
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {$late_derate eq {}} {
  error "views: $tile_sdc gives no late cell derate"
}
# the early derate that the top gives this view
read_constraints $::env(VIEW_SDC)
set view_early_derate [dict get $sdc_view_early_derates $tile_name]

file mkdir $tile_dir/views
set library ${tile_name}_[string tolower $corner]
set model_path $tile_dir/views/$library.model
set clock_port [get_ports clk]
set data_ports [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
set data_slews {10 40 80 160 320}
set clock_slews {10 40 80 160}
set clock_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

# The model gives the arcs, pins and pin capacitances that the view keeps.
# After a timing query the reduced parasitics keep the SDC's loads, so the
# SPEF is read again before the model and before each load below.
set_input_transition 0 $data_ports
set_input_transition [lindex $clock_slews 0] $clock_port
read_spef $tile_dir/6_final.spef
write_timing_model -library_name $library -cell_name $tile_name $model_path

proc model_arcs {path} {
  set arcs {}
  set pin ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      lappend arcs [list $pin $type]
    }
  }
  close $file
  return $arcs
}
set arcs [model_arcs $model_path]
set checks [lsearch -all -inline -regexp $arcs {(setup|hold)_rising$}]
set outputs [lmap arc [lsearch -all -inline -regexp $arcs {rising_edge$}] {lindex $arc 0}]
if {[llength [lsort -unique $outputs]] != [llength $outputs]} {
  error "views: an output has two clock-to-output arcs"
}

proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "views: no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# clock-to-output
# write_timing_model scales each arc with the load by its driving cell's
# table alone, and gives the driving cell's transition. Where the tile's own
# wire from that cell to the pin is long, the pin is later, and its
# transition slower, the more the top loads it. Each arc is measured instead
# at the pin over clock transition and external load, as the derated latest
# arrival divided by the late cell derate that the top applies, with the
# latest transition. Its load axis is the pin's capacitance in the model
# plus the external load, which is the total output capacitance that the
# top looks the table up at. An arc has one delay, which hold at the top
# reads under its early derate of the view. The lowest ratio of an output's
# earliest arrival to its table is given beside that derate, with the
# clock's wire up to its first cells left out of the arrival, since the top
# times a net only up to the pin. The hand-off comparison judges hold
# through the view against the layout.
set output_loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set port_pins [dict create]
foreach name $outputs {
  dict set port_pins $name [sta::get_port_pins_error port [get_ports $name]]
}
set delays [dict create]
set transitions [dict create]
set worst_ratio {}
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $tile_dir/6_final.spef
  foreach slew $clock_slews {
    set_input_transition $slew $clock_port
    set wire [tcl::mathfunc::min {*}[lmap pin $clock_loads {arrival $pin min rise}]]
    foreach name $outputs {
      set pin [dict get $port_pins $name]
      foreach edge {rise fall} {
        set late [arrival $pin max $edge]
        set early [expr {[arrival $pin min $edge] - $wire}]
        set delay [expr {$late / $late_derate}]
        set ratio [expr {$early / $delay}]
        if {$worst_ratio eq {} || $ratio < [lindex $worst_ratio 0]} {
          set worst_ratio [list $ratio $name $edge $slew $load $early $late]
        }
        dict set delays $name $edge $slew $load [format %.5f $delay]
        dict set transitions $name $edge $slew $load [format %.5f [get_property $pin slew_max_$edge]]
      }
    }
  }
}
lassign $worst_ratio ratio name edge slew load early late
puts [format "views: %s %s %s at %s ps and %s fF: earliest %.1f ps, latest %.1f ps, %.3f of the table, early derate of the view %s" \
  $library $name $edge $slew $load $early $late $ratio $view_early_derate]

# setup and hold at the data pins
# write_timing_model gives these without the derates, which the top does not
# apply to a check, and for an ideal transition at every pin. They are
# measured here instead, as the worst path from the pin through the derated
# tile for each data transition. The worst path's register then gives the
# change with the clock transition.
# The top times a net up to the tile's pin with the tile's wire as a load,
# and the flat array up to the first cell inside. Where the tile's own wire
# from the pin would make a check kinder, it is left out: from the data for
# hold, and from the clock for setup, whose transition is then taken at the
# first buffer.
proc worst_check {pin type edge} {
  set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin]] {
    if {[$end is_check]} {
      set path [$end path]
      lappend ends [list [$end data_arrival_time] [$end target_clk_delay] [$end margin] [[$path start_path] arrival] \
        [get_full_name [lindex [$path pins] end-1]] [get_full_name [[$end target_clk_path] pin]]]
    }
  }

  # A path end is gone after the next timing query, so the wire comes last.
  set worst {}
  foreach end $ends {
    lassign $end arrival clock check start first clock_pin
    set data [expr {$arrival - $start}]
    if {$delay eq "max"} {
      set margin [expr {($data - $clock + $check) * 1e12}]
    } else {
      set wire [expr {[sta::time_ui_sta [get_property [get_pins $first] arrival_min_$edge]] - $start}]
      set margin [expr {($clock - $data + $wire + $check) * 1e12}]
    }
    if {$worst eq {} || $margin > [lindex $worst 0]} {
      set worst [list $margin $clock_pin [expr {$clock * 1e12}]]
    }
  }
  if {$worst eq {}} {
    error "views: no $type path from $pin on a $edge edge"
  }
  return $worst
}

set_input_transition [lindex $clock_slews 0] $clock_port
set margins [dict create]
foreach slew $data_slews {
  set_input_transition $slew $data_ports
  foreach check $checks {
    foreach edge {rise fall} {
      dict lappend margins [list {*}$check $edge] [worst_check {*}$check $edge]
    }
  }
}

proc measure_clock {side} {
  foreach slew $::clock_slews {
    set_input_transition $slew $::clock_port
    if {$side eq "min"} {
      set_assigned_transition $slew $::clock_loads
      set wire [tcl::mathfunc::min {*}[lmap load $::clock_loads {get_property $load arrival_min_rise}]]
      dict set ::clock_wires $slew [expr {[sta::time_ui_sta $wire] * 1e12}]
    }
    dict for {key worst} $::margins {
      if {($side eq "min") != ([lindex $key 1] eq "setup_rising")} {
        continue
      }
      foreach entry $worst {
        set clock_pin [lindex $entry 1]
        set arrival [get_property [get_pins $clock_pin] arrival_${side}_rise]
        dict set ::clock_arrivals $slew $side $clock_pin [expr {[sta::time_ui_sta $arrival] * 1e12}]
      }
    }
  }
}

set clock_arrivals [dict create]
set clock_wires [dict create]
measure_clock max
measure_clock min

# The clock arrival at the worst path's register is replaced by the one
# for each clock transition: a later clock shortens the setup and
# lengthens the hold.
proc check_table {key} {
  set rows {}
  foreach entry [dict get $::margins $key] {
    lassign $entry margin clock_pin clock
    set row {}
    foreach slew $::clock_slews {
      if {[lindex $key 1] eq "setup_rising"} {
        set arrival [expr {[dict get $::clock_arrivals $slew min $clock_pin] - [dict get $::clock_wires $slew]}]
        lappend row [format %.5f [expr {$margin + $clock - $arrival}]]
      } else {
        set arrival [dict get $::clock_arrivals $slew max $clock_pin]
        lappend row [format %.5f [expr {$margin - $clock + $arrival}]]
      }
    }
    lappend rows "\"[join $row {, }]\""
  }
  return [join $rows {, }]
}

# write_timing_model gives each input pin its largest capacitance, which
# would slow the top's driver for hold as well, so each gets its range.
set capacitances [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "views: no capacitance for $name"
  }
  dict set capacitances $name [list $low [expr {$high eq "" ? $low : $high}]]
}

proc axis {values} {
  return [join [lmap value $values {format %.5f $value}] {, }]
}

# hand-off view
# The model is copied with each check, clock-to-output and output
# transition table replaced by its measured table.
proc output_table {values name edge} {
  set rows {}
  foreach slew $::clock_slews {
    lappend rows "\"[join [lmap load $::output_loads {dict get $values $name $edge $slew $load}] {, }]\""
  }
  return [join $rows {, }]
}

set source [open $model_path]
set lines [split [read -nonewline $source] \n]
close $source
set view [open $tile_dir/views/$library.lib w]
set replaced 0
set scalars 0
set pin ""
set type ""
set pin_capacitance ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_capacitance ""
  }
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^  lu_table_template\(template_1\)} $line]} {
    puts $view "  lu_table_template(check_template) {"
    puts $view "    variable_1 : constrained_pin_transition;"
    puts $view "    variable_2 : related_pin_transition;"
    puts $view "    index_1(\"[axis $data_slews]\");"
    puts $view "    index_2(\"[axis $clock_slews]\");"
    puts $view "  }"
    puts $view "  lu_table_template(clock_template) {"
    puts $view "    variable_1 : input_net_transition;"
    puts $view "    variable_2 : total_output_net_capacitance;"
    puts $view "    index_1(\"[axis $clock_slews]\");"
    puts $view "    index_2(\"[axis $output_loads]\");"
    puts $view "  }"
  }
  if {[regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent value]} {
    set pin_capacitance $value
    if {[dict exists $capacitances $pin]} {
      lassign [dict get $capacitances $pin] low high
      set high [format %.4f [expr {max($high, $value)}]]
      puts $view $line
      foreach edge {rise fall} {
        puts $view "$indent${edge}_capacitance : $high;"
        puts $view "$indent${edge}_capacitance_range ([format %.4f $low], $high);"
      }
      continue
    }
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    incr scalars
    incr number 2
    puts $view "$indent${edge}_constraint(check_template) {"
    puts $view "$indent  index_1(\"[axis $data_slews]\");"
    puts $view "$indent  index_2(\"[axis $clock_slews]\");"
    puts $view "$indent  values([check_table [list $pin $type $edge]]);"
    puts $view "$indent}"
    incr replaced
    continue
  }
  if {$type eq "rising_edge" && [regexp {^(\s*)(cell|)_?(rise|fall)(_transition|)\(template_\d+\) \{} $line -> indent cell edge transition]} {
    if {($cell eq "") == ($transition eq "")} {
      error "views: unexpected table at $pin: $line"
    }
    if {$pin_capacitance eq ""} {
      error "views: $pin has no capacitance in the model"
    }
    set table [expr {$cell ne "" ? "cell_$edge" : "${edge}_transition"}]
    set values [expr {$cell ne "" ? $delays : $transitions}]
    incr number 3
    puts $view "$indent$table\(clock_template) {"
    puts $view "$indent  index_1(\"[axis $clock_slews]\");"
    puts $view "$indent  index_2(\"[axis [lmap load $output_loads {expr {$pin_capacitance + $load}}]]\");"
    puts $view "$indent  values([output_table $values $pin $edge]);"
    puts $view "$indent}"
    incr replaced
    continue
  }
  puts $view $line
}
close $view
file delete $model_path
if {$scalars != 2 * [llength $checks]} {
  error "views: [llength $checks] checks in the model, but $scalars scalar tables"
}
set expected [expr {2 * [llength $checks] + 4 * [llength $outputs]}]
if {$replaced != $expected} {
  error "views: $replaced tables replaced, $expected expected"
}
puts "views: $library with [llength $checks] setup and hold checks over [llength $data_slews] data and [llength $clock_slews] clock transitions, [llength $outputs] clock-to-output arcs over [llength $clock_slews] clock transitions and [llength $output_loads] loads, $replaced tables"

if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $tile_dir/views/$tile_name.lef
}
