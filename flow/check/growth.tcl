source flow/tile/settings.tcl
set_thread_count 2

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "growth: $name is not set"
  }
  return $::env($name)
}

proc needed {path} {
  if {![file readable $path]} {
    error "growth: $path is missing"
  }
  return $path
}

set netlist_path [needed [setting GROWTH_NETLIST]]
set stage_paths {}
foreach path [setting GROWTH_DBS] {
  lappend stage_paths [needed $path]
}
set clock_port [from_env GROWTH_CLOCK clk]

proc area_of {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# The synthesis netlist is linked against the LEF masters alone, since only
# their outlines are read, so every master lacks its Liberty cell.
suppress_message ORD 2011
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $netlist_path
link_design $tile_name

set synthesis [dict create]
set synthesis_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set synthesis [$inst getName] [$master getName]
  set synthesis_area [expr {$synthesis_area + [area_of $master]}]
}
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_area [$master getName] [area_of $master]
  }
}

proc twin_of {master_name} {
  global scan_swap
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base library] && [dict exists $scan_swap $base]} {
    return [dict get $scan_swap $base]_$library
  }
  return $master_name
}

# Nets of the clock tree, traced from the clock port through repeaters and
# clock gates. Registers end the trace.
proc clock_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "growth: no port $port in [$block getName]"
  }
  set found [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [is_register $master]} {
        continue
      }
      if {[is_repeater $master] || [string match ICG* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Classes of the cells that the flow adds, by the names that each step
# gives them. The resizer names its hold buffers holdN, the port buffers
# inputN and outputN, and the buffers of the timing-driven placement's
# repair placeN. The scan stitch names its own buffers.
set added_classes {
  hold {^hold\d+$}
  port {^(input|output)\d+$}
  scan {^(scan_(in|out)_buffer_\d+|scan_en_buffer)$}
  repair {^(place|rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gain|clone_?|buffer)\d+$}
  clock {^(clkbuf_|clkload|delaybuf_|cts_)}
}

proc added_class {inst clocks} {
  global added_classes
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {![is_register $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clocks [[$iterm getNet] getName]]} {
        return clock
      }
    }
  }
  foreach {class pattern} $added_classes {
    if {[regexp $pattern [$inst getName]]} {
      return $class
    }
  }
  return unclassified
}

set rows {
  synthesis "synthesis netlist"
  removed "removed from synthesis"
  swap "scan swap, area change"
  resize "resizing, area change"
  clock "clock tree"
  port "port buffers"
  scan "scan chain buffers"
  repair "repair buffers"
  hold "hold buffers"
  tie "tie cells"
  unclassified "unclassified"
  total "cells in the database"
}

proc add {figures row count area} {
  upvar $figures table
  dict incr table $row,count $count
  dict set table $row,area [expr {[dict get $table $row,area] + $area}]
}

# Each stage's cells against the netlist, by class. The rows add up to the
# cells in the database, which are also counted directly as a check.
proc stage_figures {block} {
  global synthesis synthesis_area master_area rows clock_port
  set figures [dict create]
  foreach {row title} $rows {
    dict set figures $row,count 0
    dict set figures $row,area 0.0
  }
  dict set figures synthesis,count [dict size $synthesis]
  dict set figures synthesis,area $synthesis_area
  dict set figures physical {}
  dict set figures unknown {}
  set clocks [clock_nets $block $clock_port]
  set present [dict create]
  set direct_count 0
  set direct_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [area_of $master]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict update figures physical physical {
        dict incr physical $type,count
        if {![dict exists $physical $type,area]} {
          dict set physical $type,area 0.0
        }
        dict set physical $type,area [expr {[dict get $physical $type,area] + $area}]
      }
      continue
    }
    incr direct_count
    set direct_area [expr {$direct_area + $area}]
    set inst_name [$inst getName]
    if {[dict exists $synthesis $inst_name]} {
      dict set present $inst_name 1
      set original [dict get $synthesis $inst_name]
      set twin [twin_of $original]
      if {$twin ne $original && [string match SDF* $name]} {
        add figures swap 1 [expr {[dict get $master_area $twin] - [dict get $master_area $original]}]
        set original $twin
      }
      if {$name ne $original} {
        add figures resize 1 [expr {$area - [dict get $master_area $original]}]
      }
      continue
    }
    set class [added_class $inst $clocks]
    add figures $class 1 $area
    if {$class eq "unclassified"} {
      dict lappend figures unknown "$inst_name ($name)"
    }
  }
  dict set figures removed_masters {}
  dict for {inst_name original} $synthesis {
    if {![dict exists $present $inst_name]} {
      add figures removed -1 [expr {-[dict get $master_area $original]}]
      dict update figures removed_masters removed_masters {
        dict incr removed_masters $original
      }
    }
  }
  set count [dict get $figures synthesis,count]
  set area [dict get $figures synthesis,area]
  foreach row {removed clock port scan repair hold tie unclassified} {
    incr count [dict get $figures $row,count]
  }
  foreach row {removed swap resize clock port scan repair hold tie unclassified} {
    set area [expr {$area + [dict get $figures $row,area]}]
  }
  if {$count != $direct_count || abs($area - $direct_area) > 1e-3} {
    error [format "growth: classes give %d cells %.3f um2, the database holds %d cells %.3f um2" \
      $count $area $direct_count $direct_area]
  }
  dict set figures total,count $direct_count
  dict set figures total,area $direct_area
  return $figures
}

# Endpoints of the hold buffers. Each buffer is traced forward through
# repeaters to the pins that it feeds, and a data pin is sorted by where
# its fan-in cone starts: input ports, registers or both.
proc load_pins {net} {
  set pins {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[load_pins [$output getNet]]
        }
      }
    } elseif {[is_register $master]} {
      lappend pins [list register [[$iterm getMTerm] getName] $inst]
    } else {
      lappend pins [list logic [$master getName] $inst]
    }
  }
  return $pins
}

proc cone_sources {net} {
  global cone_memo
  set key [$net getName]
  if {[dict exists $cone_memo $key]} {
    return [dict get $cone_memo $key]
  }
  dict set cone_memo $key {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      lappend sources register
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      lappend sources constant
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[cone_sources [$input getNet]]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set cone_memo $key $sources
  return $sources
}

proc endpoint_class {pin head_net} {
  set kind [lindex $pin 0]
  if {$kind eq "port"} {
    return "output port"
  }
  if {$kind eq "logic"} {
    return "logic input"
  }
  set terminal [lindex $pin 1]
  if {$terminal ne "D"} {
    return "register $terminal"
  }
  set sources [lsearch -all -inline -not -exact [cone_sources $head_net] constant]
  switch -- $sources {
    port {return "register D from input port"}
    register {return "register D from register"}
    {port register} {return "register D from port and register"}
  }
  return "register D from constant"
}

proc hold_figures {block} {
  global cone_memo
  set cone_memo [dict create]
  set classes [dict create]
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    # the head of a chain is the first hold buffer behind a data driver
    set head $input
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver {}
      foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![is_repeater [$driver getMaster]]} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set head [$iterm getNet]
        }
      }
    }
    set found {}
    set pins [load_pins $output]
    foreach pin $pins {
      lappend found [endpoint_class $pin $head]
    }
    set found [lsort -unique $found]
    set class [join $found " and "]
    if {[llength $found] == 0} {
      set class "no load"
    }
    dict incr classes $class,count
    if {![dict exists $classes $class,area]} {
      dict set classes $class,area 0.0
      dict set endpoints $class {}
    }
    dict set classes $class,area [expr {[dict get $classes $class,area] + [area_of [$inst getMaster]]}]
    foreach pin $pins {
      set name [lindex $pin 1]
      if {[lindex $pin 0] ne "port"} {
        set name [[lindex $pin 2] getName]/$name
      }
      dict set endpoints $class $name 1
    }
  }
  dict for {class names} $endpoints {
    dict set classes $class,endpoints [dict size $names]
  }
  return $classes
}

# stages
set stages {}
set figures [dict create]
set holds [dict create]
foreach path $stage_paths {
  set stage [file rootname [file tail $path]]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "growth: $path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $tile_name} {
    error "growth: $path holds [$block getName], not $tile_name"
  }
  lappend stages $stage
  dict set figures $stage [stage_figures $block]
  dict set holds $stage [hold_figures $block]
  odb::dbDatabase_destroy $db
}

# tables
proc print_table {title key format_string} {
  global rows stages figures synthesis synthesis_area
  puts "\n$title"
  set line [format "%-26s %10s" class 1_synth]
  foreach stage $stages {
    append line [format " %12s" $stage]
  }
  puts $line
  foreach {row row_title} $rows {
    set value 0
    if {$row in {synthesis total}} {
      set value [expr {$key eq "count" ? [dict size $synthesis] : $synthesis_area}]
    }
    set line [format "%-26s %10s" $row_title [format $format_string $value]]
    foreach stage $stages {
      append line [format " %12s" [format $format_string [dict get $figures $stage $row,$key]]]
    }
    puts $line
  }
}

print_table "cells by class, count" count %d
print_table "cells by class, area in um2" area %.1f

puts "\ngrowth from the synthesis netlist, in percent of its area"
set line [format "%-26s" class]
foreach stage $stages {
  append line [format " %12s" $stage]
}
puts $line
foreach {row row_title} $rows {
  if {$row eq "synthesis"} {
    continue
  }
  set line [format "%-26s" $row_title]
  foreach stage $stages {
    set area [dict get $figures $stage $row,area]
    if {$row eq "total"} {
      set area [expr {$area - $synthesis_area}]
    }
    append line [format " %12s" [format %+.2f [expr {100 * $area / $synthesis_area}]]]
  }
  puts $line
}

puts "\ntaps and fill, not counted above, count and um2"
foreach stage $stages {
  set line [format "%-14s" $stage]
  dict for {key value} [dict get $figures $stage physical] {
    if {[string match *,count $key]} {
      set type [lindex [split $key ,] 0]
      append line [format "  %s %d %.1f" $type $value [dict get $figures $stage physical $type,area]]
    }
  }
  puts $line
}

puts "\nremoved from synthesis, by master"
foreach stage $stages {
  set removed [dict get $figures $stage removed_masters]
  set line [format "%-14s" $stage]
  foreach master [lsort [dict keys $removed]] {
    append line " $master [dict get $removed $master]"
  }
  puts $line
}

set unknown_total 0
foreach stage $stages {
  set unknown [dict get $figures $stage unknown]
  incr unknown_total [llength $unknown]
  if {[llength $unknown] > 0} {
    puts "\nunclassified in $stage: [llength $unknown], first [lrange $unknown 0 19]"
  }
}

foreach stage $stages {
  set classes [dict get $holds $stage]
  if {[dict size $classes] == 0} {
    continue
  }
  set total 0.0
  dict for {key value} $classes {
    if {[string match *,area $key]} {
      set total [expr {$total + $value}]
    }
  }
  puts "\nhold buffers of $stage by endpoint class"
  puts [format "%-44s %8s %10s %8s %10s" class buffers endpoints um2 "% cells"]
  set names {}
  dict for {key value} $classes {
    lappend names [lindex [split $key ,] 0]
  }
  foreach class [lsort -unique $names] {
    puts [format "%-44s %8d %10d %8.1f %10.2f" $class [dict get $classes $class,count] \
      [dict get $classes $class,endpoints] [dict get $classes $class,area] \
      [expr {100 * [dict get $classes $class,area] / [dict get $figures $stage total,area]}]]
  }
  puts [format "%-44s %8s %10s %8.1f %10.2f" total "" "" $total [expr {100 * $total / [dict get $figures $stage total,area]}]]
}

puts "\ngrowth: [llength $stages] stages, $unknown_total unclassified cells"
