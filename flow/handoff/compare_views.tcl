proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "compare views: $name is not set"
  }
  return $::env($name)
}

proc needed {path} {
  if {![file readable $path]} {
    error "compare views: $path is missing"
  }
  return $path
}

set level [setting COMPARE_LEVEL]
set corner [string toupper [setting COMPARE_CORNER]]
set mode [setting SIGNOFF_MODE]
set view [needed [setting COMPARE_VIEW]]
set netlist [needed [setting COMPARE_NETLIST]]
set spef [needed [setting COMPARE_SPEF]]
set sdc_files [lmap path [setting COMPARE_SDC] {needed $path}]
set macros {}
if {[info exists ::env(COMPARE_MACROS)]} {
  set macros [lmap path $::env(COMPARE_MACROS) {needed $path}]
}
set view_sdc_files [lmap path [setting COMPARE_VIEW_SDC] {needed $path}]
set report_path [setting COMPARE_REPORT]
set label "compare views $level $mode $corner"
set started [clock seconds]

# The view may be kinder than the layout by at most this much, in ps.
set tolerance 5.0

# interfaces: name, input ports, output ports
set interfaces [dict get {
  jet_tile {
    west {{tower_in* tower_valid_in tower_crossing_in* sum_in* cfg_in*} {list_out* list_valid_out list_crossing_out*}}
    east {{list_in* list_valid_in} {tower_out* tower_valid_out tower_crossing_out* sum_out* cfg_out*}}
    "halo north" {halo_north_in* halo_north_out*}
    "halo south" {halo_south_in* halo_south_out*}
    scan {scan_in* scan_out*}
  }
  jet_array {
    "tower streams" {tower_* {}}
    "tower-sum bus" {sum_in* sum_out*}
    candidates {{} cand_*}
    accept {l1a* {}}
    readout {ro_ready {ro_data* ro_valid ro_last}}
    "register port" {{csr_req csr_write csr_addr* csr_wdata*} {csr_ack csr_rdata*}}
    scan {scan_in* scan_out*}
  }
} $level]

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
foreach path $macros {
  read_liberty $path
}
read_liberty $view

# Both sides take the level's SDC in the mode, with the port delays counted
# from the clock's edge at its port: before the tree is declared built, the
# SDC gives them no reference pin. The same delays on both sides leave the
# difference of slack at a port as the view's error. The view then takes the
# derates that a parent gives it.
proc read_context {{extra_files {}}} {
  set ::clock_tree_built 0
  foreach path [concat $::sdc_files $extra_files] {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
}

proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack none
      }
      dict set slacks [get_full_name $port] $side $slack
    }
  }
  return $slacks
}

# A port that reaches no timed endpoint, unconnected or held constant, can
# still show a finite slack, so a port without an arc in the view is
# searched for a path before it counts against the view.
proc has_path {port side} {
  set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [expr {[find_timing_paths $end $port -path_delay $side -group_path_count 1] ne {}}]
}

# view
# The wrapper has the netlist's ports, so that the SDC finds the same names.
set file [open $netlist]
set text [read $file]
close $file
set header [string range $text 0 [string first "\n\n" $text [string first ");" $text]]]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $header]
set names [lmap line $declarations {lindex [string trimright $line ";"] end}]
file mkdir [file dirname $report_path]
set wrapper [file rootname $report_path].wrapper.v
set file [open $wrapper w]
puts $file "module ${level}_view ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file " $level u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {![link_design ${level}_view]} {
  error "compare views: the wrapper of $view does not link"
}
read_context $view_sdc_files
set view_slacks [port_slacks]

# flat
read_verilog $netlist
if {![link_design $level]} {
  error "compare views: $netlist does not link"
}
read_context
read_spef $spef
set flat_slacks [port_slacks]
dict for {name sides} $view_slacks {
  foreach side {max min} {
    if {[dict get $sides $side] eq "none" && [dict get $flat_slacks $name $side] ne "none" && ![has_path [get_ports $name] $side]} {
      dict set flat_slacks $name $side none
    }
  }
}

# Slack at a port is the worst over its paths, so the view is kinder where
# its slack is the larger. A path that the layout has and the view lacks is
# kinder without bound.
set failures {}
set rows {}
dict for {interface patterns} $interfaces {
  foreach direction {input output} pattern $patterns {
    if {$pattern eq {}} {
      continue
    }
    set ports [get_ports -quiet $pattern]
    foreach check {setup hold} side {max min} {
      set worst {}
      set compared 0
      foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $view_slacks $name] || [get_property $port direction] ne $direction} {
          continue
        }
        set flat [dict get $flat_slacks $name $side]
        set modelled [dict get $view_slacks $name $side]
        if {$flat eq "none"} {
          continue
        }
        if {$modelled eq "none"} {
          lappend failures "$interface: $name has a $check path in the layout and no arc in the view"
          continue
        }
        incr compared
        set kinder [expr {$modelled - $flat}]
        if {$worst eq {} || $kinder > [lindex $worst 0]} {
          set worst [list $kinder $name $modelled $flat]
        }
      }
      if {$compared == 0} {
        lappend failures "$interface: no $direction $check path compared"
        continue
      }
      lassign $worst kinder name modelled flat
      set verdict pass
      if {$kinder > $tolerance} {
        set verdict FAIL
        lappend failures [format "%s: %s %s %s, the view is kinder than the layout by %.1f ps" \
          $interface $direction $check $name $kinder]
      }
      lappend rows [format "%-14s %-6s %-5s %5d  %-24s %9.1f %9.1f %9.1f  %s" \
        $interface $direction $check $compared $name $modelled $flat $kinder $verdict]
    }
  }
}

set report [open $report_path w]
set view_context [join [lmap path $view_sdc_files {file tail $path}] {, }]
puts $report "$label: [file tail $view] with $view_context against [file tail $netlist] and [file tail $spef],\
  tolerance $tolerance ps"
puts $report [format "%-14s %-6s %-5s %5s  %-24s %9s %9s %9s  %s" interface ports check count "worst port" "view ps" "flat ps" "kinder" verdict]
puts $report [join $rows \n]
close $report

set file [open $report_path]
puts -nonewline [read $file]
close $file
puts "$label: [llength $failures] failures, [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "$label: FAIL $failure"
}
if {$failures ne {}} {
  exit 1
}
puts "$label: PASS"
