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
# timed.
set ::clock_tree_built 1
read_constraints $tile_sdc

file mkdir $tile_dir/views
set library ${tile_name}_[string tolower $corner]
set clock_port [get_ports clk]
set data_ports [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
set data_slews {10 40 80 160 320}
set clock_slews {10 40 80 160}

# clock-to-output, one model for each clock transition
# write_timing_model leaves the derates out, which suits these arcs, since
# the top derates them as cell delays. An arc has a single delay, the late
# one, which the top also uses for hold from a tile output, so flat timing
# remains the hold check there. After a timing query the reduced parasitics
# keep the SDC's loads, so the SPEF is read again before each model.
set_input_transition 0 $data_ports
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  read_spef $tile_dir/6_final.spef
  write_timing_model -library_name $library -cell_name $tile_name $tile_dir/views/$library.clock_$slew
}

proc model_tables {path} {
  set tables [dict create]
  set pin ""
  set type ""
  set table ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(\w+\) \{} $line -> table
    if {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
      dict set tables $pin $type $table $values
    }
  }
  close $file
  return $tables
}

set clock_models [lmap slew $clock_slews {model_tables $tile_dir/views/$library.clock_$slew}]
set checks {}
dict for {pin types} [lindex $clock_models 0] {
  foreach type {setup_rising hold_rising} {
    if {[dict exists $types $type]} {
      lappend checks [list $pin $type]
    }
  }
}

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

set clock_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
# The first clock model is copied with each check and clock-to-output table
# replaced by its table over both transitions.
set source [open $tile_dir/views/$library.clock_[lindex $clock_slews 0]]
set lines [split [read -nonewline $source] \n]
close $source
regexp {index_1\("([^"]*)"\)} [lindex $lines [lsearch -regexp $lines {lu_table_template\(template_1\)}]+2] -> loads
set view [open $tile_dir/views/$library.lib w]
set replaced 0
set scalars 0
set pin ""
set type ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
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
    puts $view "    index_2(\"$loads\");"
    puts $view "  }"
  }
  if {[regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent value] && [dict exists $capacitances $pin]} {
    lassign [dict get $capacitances $pin] low high
    set high [format %.4f [expr {max($high, $value)}]]
    puts $view $line
    foreach edge {rise fall} {
      puts $view "$indent${edge}_capacitance : $high;"
      puts $view "$indent${edge}_capacitance_range ([format %.4f $low], $high);"
    }
    continue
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
  if {$type eq "rising_edge" && [regexp {^(\s*)(cell_rise|cell_fall)\(template_\d+\) \{} $line -> indent table]} {
    set index [lindex $lines $number+1]
    incr number 3
    set rows [lmap model $clock_models {string cat \" [dict get $model $pin $type $table] \"}]
    puts $view "$indent$table\(clock_template) {"
    puts $view "$indent  index_1(\"[axis $clock_slews]\");"
    puts $view [string map {index_1 index_2} $index]
    puts $view "$indent  values([join $rows {, }]);"
    puts $view "$indent}"
    incr replaced
    continue
  }
  puts $view $line
}
close $view
foreach slew $clock_slews {
  file delete $tile_dir/views/$library.clock_$slew
}
if {$scalars != 2 * [llength $checks]} {
  error "views: [llength $checks] checks in the model, but $scalars scalar tables"
}
puts "views: $library with [llength $checks] setup and hold checks over [llength $data_slews] data and [llength $clock_slews] clock transitions, $replaced tables"

if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $tile_dir/views/$tile_name.lef
}
