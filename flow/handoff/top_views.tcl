source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
source flow/handoff/common.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)
read_top_final $corner

# The SDC's driving cell is skipped while it is read, since
# write_timing_model would count the clock port's driver into every arc.
# The SDC sets it in one command, and a second would mean it has changed.
# Its late cell derate, which the parent also applies, is noted.
rename set_driving_cell sdc_set_driving_cell
set skipped_drivers 0
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
rename set_timing_derate sdc_set_timing_derate
set late_derate {}
proc set_timing_derate {args} {
  sdc_set_timing_derate {*}$args
  if {"-late" in $args && "-cell_delay" in $args && [llength $args] == 3} {
    set ::late_derate [lsearch -inline -not -regexp $args {^-[a-z]}]
  }
}
set ::clock_tree_built 1
read_constraints $top_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {$skipped_drivers != 1} {
  error "$top_sdc sets a driving cell $skipped_drivers times, once expected"
}
if {$late_derate eq {}} {
  error "$top_sdc gives no late cell derate"
}

# the early derate that a parent gives this view
read_constraints $::env(VIEW_SDC)
set view_early_derate [dict get $sdc_view_early_derates $top_name]
read_spef $top_dir/6_final.spef

file mkdir $out_dir
set library ${top_name}_[string tolower $corner]
set model_path $out_dir/$library.model
write_timing_model -library_name $library -cell_name $top_name $model_path

# arcs of the model: pin, related pin, timing type, and its loads
set arcs {}
set output_loads {}
set file [open $model_path]
while {[gets $file line] >= 0} {
  if {$output_loads eq {} && [regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
    set output_loads [lmap value [split $values ,] {string trim $value}]
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if {[regexp {^\s*timing_type : (\w+);} $line -> type] && [info exists related]} {
    lappend arcs [list $pin $related $type]
    unset related
  }
}
close $file
set checks [lsearch -all -inline -regexp $arcs {(setup|hold)_rising$}]
set outputs [lsearch -all -inline -regexp $arcs {rising_edge$}]
set unknown [lsearch -all -inline -not -regexp $arcs {(setup_rising|hold_rising|rising_edge)$}]
if {$unknown ne {}} {
  error "views: arcs of a kind not measured here: [lrange $unknown 0 4]"
}
set clocked_pins [dict create]
foreach check $checks {
  dict set clocked_pins [lindex $check 0] [lindex $check 1] 1
}
set output_names [lmap arc $outputs {lindex $arc 0}]
if {[llength [lsort -unique $output_names]] != [llength $output_names]} {
  error "views: an output has clock-to-output arcs from two clocks"
}

set clock_names {}
set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
    dict set clocks [get_full_name $source] $clock
  }
}
set clock_ports [get_ports $clock_names]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_ports $port
  }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set port_pins [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set port_pins [get_full_name $port] [sta::get_port_pins_error port $port]
}

proc first_cells {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "views: no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# The clock's transition is set at its port for the late side and at its
# first cells for the early side, and its wire up to them is left out of
# the early side, since the parent times a net only up to the pin.
set clock_slews {10 40 80 160}
set clock_loads [dict create]
foreach port $clock_ports {
  dict set clock_loads [get_full_name $port] [first_cells [get_full_name $port]]
}
proc set_clock_slew {slew} {
  set_input_transition $slew $::clock_ports
  dict for {port loads} $::clock_loads {
    set_assigned_transition -min $slew $loads
  }
}
proc clock_wire {port} {
  return [tcl::mathfunc::min {*}[lmap load [dict get $::clock_loads $port] {arrival $load min rise}]]
}

# clock-to-output
# write_timing_model scales each arc with the load by its driving cell's
# table alone, without the derates, and gives the driving cell's transition.
# Each table is measured instead at the pin over clock transition and
# external load as the derated latest arrival, divided by the late cell
# derate that the parent applies, with the latest transition. Its load axis
# is the pin's capacitance in the model plus the external load, which is
# the total output capacitance that the parent looks the table up at.
# An arc has one delay, and OpenSTA reads only the first of two timing
# groups between the same pins, so hold reads the same table under the
# parent's early derate of the view. The session stops where that leaves
# the table above an output's earliest arrival.
set delays [dict create]
set transitions [dict create]
set worst_ratio {}
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $top_dir/6_final.spef
  foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    foreach arc $outputs {
      lassign $arc name related
      set pin [dict get $port_pins $name]
      set wire [clock_wire $related]
      foreach edge {rise fall} {
        set late [arrival $pin max $edge]
        set early [expr {[arrival $pin min $edge] - $wire}]
        set delay [expr {$late / $late_derate}]
        set ratio [expr {$early / $delay}]
        if {$worst_ratio eq {} || $ratio < [lindex $worst_ratio 0]} {
          set worst_ratio [list $ratio $name $edge $clock_slew $load $early $late]
        }
        dict set delays $name $edge $clock_slew $load [format %.5f $delay]
        dict set transitions $name $edge $clock_slew $load [format %.5f [get_property $pin slew_max_$edge]]
      }
    }
  }
}
lassign $worst_ratio ratio name edge clock_slew load early late
puts [format "views: %s %s %s at %s ps and %s fF: earliest %.1f ps, latest %.1f ps, %.3f of the table" \
  $library $name $edge $clock_slew $load $early $late $ratio]
if {$ratio < $view_early_derate} {
  error [format "views: hold from %s needs an early derate of at most %.3f, and the parent gives %s" \
    $name $ratio $view_early_derate]
}

# setup and hold at the data pins
# write_timing_model gives these without the derates and for an ideal
# transition at every pin. They are measured here instead in the derated
# layout over data and clock transitions, with no clock uncertainty. The
# required time at a port holds its worst path, so setup is the clock's
# period less it, and hold is it. The data's own wire up to its first cells
# is left out of hold, the clock's out of setup.
proc required_check {name related type edge} {
  set pin [dict get $::port_pins $name]
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  set slack [get_property $pin slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "views: no $type path from $name on a $edge edge"
  }
  if {$side eq "max"} {
    set required [expr {[arrival $pin max $edge] + $slack}]
    return [expr {[get_property [dict get $::clocks $related] period] - $required + [clock_wire $related]}]
  }
  set required [expr {[arrival $pin min $edge] - $slack}]
  return [expr {$required + [data_wire $name $edge]}]
}

# A port checked against two clocks, such as scan_en, is timed path by path
# to the registers of each. The crossings between them are bounded by
# set_max_delay without the clock's latency, and without hold.
proc path_check {name related type edge} {
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $name] -to [dict get $::clocks $related]]
  if {$ends eq {}} {
    return {}
  }
  set end [lindex $ends 0]
  set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  if {[$end is_path_delay]} {
    return [expr {$data + $margin}]
  }
  if {![$end is_check]} {
    error "views: the $type path from $name to $related ends at no check"
  }
  set clock [expr {[$end target_clk_delay] * 1e12}]
  if {$side eq "max"} {
    return [expr {$data - $clock + $margin + [clock_wire $related]}]
  }
  return [expr {$clock - $data + $margin + [data_wire $name $edge]}]
}

proc data_wire {name edge} {
  set pin [dict get $::port_pins $name]
  set wire 0.0
  foreach load [dict get $::data_loads $name] {
    set wire [expr {max($wire, [arrival $load min $edge] - [arrival $pin min $edge])}]
  }
  return $wire
}

set data_slews {10 40 80 160 320}
set data_loads [dict create]
foreach name [dict keys $clocked_pins] {
  dict set data_loads $name [first_cells $name]
}
set check_values [dict create]
foreach clock_slew $clock_slews {
  set_clock_slew $clock_slew
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach check $checks {
      lassign $check name related type
      foreach edge {rise fall} {
        if {[dict size [dict get $clocked_pins $name]] == 1} {
          set value [required_check $name $related $type $edge]
        } else {
          set value [path_check $name $related $type $edge]
        }
        dict lappend check_values [list $name $related $type $edge] $value
      }
    }
  }
}

proc axis {values} {
  return [join [lmap value $values {format %.5f $value}] {, }]
}

# A crossing without a hold check keeps the model's value, which no parent
# using these constraints times.
proc check_table {key} {
  set values [dict get $::check_values $key]
  if {[lsearch -all -inline -not -exact $values {}] eq {}} {
    puts "views: no [lindex $key 2] path from [lindex $key 0] to [lindex $key 1] on a [lindex $key 3] edge, model kept"
    return {}
  }
  if {{} in $values} {
    error "views: [join $key] has a path at some transitions only"
  }
  set rows {}
  for {set row 0} {$row < [llength $::data_slews]} {incr row} {
    set entries {}
    for {set column 0} {$column < [llength $::clock_slews]} {incr column} {
      lappend entries [format %.5f [lindex $values [expr {$column * [llength $::data_slews] + $row}]]]
    }
    lappend rows "\"[join $entries {, }]\""
  }
  return [join $rows {, }]
}

proc output_table {values name edge} {
  set rows {}
  foreach clock_slew $::clock_slews {
    lappend rows "\"[join [lmap load $::output_loads {dict get $values $name $edge $clock_slew $load}] {, }]\""
  }
  return [join $rows {, }]
}

# write_timing_model gives each input pin its largest capacitance, which
# would slow the parent's driver for hold as well, so each gets its range.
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

# hand-off view
# The model is copied with each check, clock-to-output and output
# transition table replaced.
set source [open $model_path]
set lines [split [read -nonewline $source] \n]
close $source
set view [open $out_dir/$library.lib w]
set replaced 0
set pin ""
set related ""
set type ""
set pin_capacitance ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_capacitance ""
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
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
    set table [check_table [list $pin $related $type $edge]]
    incr replaced
    if {$table ne {}} {
      incr number 2
      puts $view "$indent${edge}_constraint(check_template) {"
      puts $view "$indent  index_1(\"[axis $data_slews]\");"
      puts $view "$indent  index_2(\"[axis $clock_slews]\");"
      puts $view "$indent  values($table);"
      puts $view "$indent}"
      continue
    }
  }
  if {$type eq "rising_edge" && [regexp {^(\s*)(cell|)_?(rise|fall)(_transition|)\(template_\d+\) \{} $line -> indent cell edge transition]} {
    if {($cell eq "") == ($transition eq "")} {
      error "views: unexpected table at $pin: $line"
    }
    if {$pin_capacitance eq ""} {
      error "views: $pin has no capacitance in the model"
    }
    regexp {index_1\("([^"]*)"\)} [lindex $lines $number+1] -> values
    if {[lmap value [split $values ,] {string trim $value}] ne $output_loads} {
      error "views: the model's loads of $pin are not [join $output_loads {, }]"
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
set expected [expr {2 * [llength $checks] + 4 * [llength $outputs]}]
if {$replaced != $expected} {
  error "views: $replaced tables replaced, $expected expected"
}
puts "views: $library with [llength $checks] setup and hold checks and [llength $outputs] clock-to-output arcs, $replaced tables"

if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_name.lef
}
