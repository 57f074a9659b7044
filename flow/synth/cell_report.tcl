if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/synth/cell_report.tcl NETLIST TOP"
  exit 2
}
lassign $argv netlist top_name
set slvt_limit 0.32
set lef_dir [file join $env(FLOW_HOME) platforms asap7 lef]

# cell areas from the kit's LEF
foreach flavour {R L SL} {
  set stream [open [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
  set master ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set area($master) [expr {$width * $height}]
    }
  }
  close $stream
}

# instances of the top module
set stream [open $netlist]
set text [read $stream]
close $stream
set start [string first "\nmodule $top_name" $text]
if {$start < 0} {
  puts stderr "$netlist: no module $top_name"
  exit 1
}
set finish [string first "\nendmodule" $text $start]
set top [string range $text $start $finish]
set count [dict create]
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(\s*$} $top] {
  dict incr count $master
}

foreach name {cells buffers ties flops slvt macros} {
  set total($name) 0
}
set cell_area 0.0
set macro_list {}
dict for {master number} $count {
  if {$master eq "module"} {
    continue
  }
  if {![info exists area($master)]} {
    incr total(macros) $number
    lappend macro_list "$master $number"
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total(cells) $number
  set cell_area [expr {$cell_area + $number * $area($master)}]
  if {[regexp {^(BUF|HB)} $master]} {
    incr total(buffers) $number
  }
  if {[regexp {^TIE} $master]} {
    incr total(ties) $number
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    incr total(flops) $number
  }
  if {[string match *_SL $master]} {
    incr total(slvt) $number
  }
}

if {$total(cells) == 0} {
  puts stderr "$netlist: no standard cells found"
  exit 1
}
set share [expr {double($total(slvt)) / $total(cells)}]
puts "netlist        $netlist"
puts "cells          $total(cells)"
puts "logic_cells    [expr {$total(cells) - $total(buffers) - $total(ties)}]"
puts "buffers        $total(buffers)"
puts "flops          $total(flops)"
puts [format "area_um2       %.1f" $cell_area]
puts [format "slvt_share     %.3f (limit %.2f)" $share $slvt_limit]
foreach entry [lsort $macro_list] {
  puts "macro          $entry"
}
if {$share > $slvt_limit} {
  puts stderr [format "%s: SLVT cells are %.1f%% of %d, over %.0f%%" $netlist [expr {100 * $share}] $total(cells) [expr {100 * $slvt_limit}]]
  exit 1
}
