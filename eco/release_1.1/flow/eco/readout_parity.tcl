source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
source flow/eco/parity_common.tcl
set_thread_count $route_threads

set start_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
set out_db $::env(ECO_OUT)
read_db $start_db
read_top_corners
top_constraints_after_tree [list read_routed_parasitics $start_spef]
read_routed_parasitics $start_spef
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done "read"

puts "release 1.0, extracted"
report_corner_slack {slow fast}
report_electrical "release 1.0, extracted"

# start state
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "eco parity: $fillers filler cells removed, drawn again by the fill stage"

lassign [take_state] start_cells start_nets

# registers by their RTL name, without the cell type that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict lappend registers [string map {\\ {}} $base] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "register $name is not in the design"
  }
  set found [dict get $registers $name]
  if {[llength $found] != 1} {
    error "register $name names [llength $found] flops"
  }
  return [lindex $found 0]
}

# Every flop of the top is an SDFH, whose QN is the complement of the value
# that the RTL gives the register.
proc register_complement {name} {
  set inst [register $name]
  if {[$inst findITerm Q] ne "NULL" || [$inst findITerm QN] eq "NULL"} {
    error "register $name ([[$inst getMaster] getName]) has no QN alone"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives nothing"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets within a few cells ahead of a net, through combinational cells.
proc fanin_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return $nets
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    return $nets
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $nets
}

# new cells, placed where given; the legaliser moves them to free sites
set added {}
proc add_cell {master_name name location} {
  global db block added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# a gate on the given input nets, with a new output net
proc gate {master_name name location inputs output_name} {
  set inst [add_cell $master_name $name $location]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $output_name]
  [$inst findITerm Y] connect $net
  return $net
}

set xor XOR2x2_ASAP7_75t_R
set xnor XNOR2x2_ASAP7_75t_R
set inverter INVx1_ASAP7_75t_R

global_route -start_incremental

# register outputs, each found exactly once
set pending_n [register_complement u_readout.pending]
set valid_n [register_complement u_readout.ro_valid]
set stale_n [register_complement u_readout.header_stale]
set index_n {}
foreach bit {0 1 2} {
  lappend index_n [register_complement "u_readout.word_index\[$bit\]"]
}
set crossing_n {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend crossing_n [register_complement "u_readout.header_crossing\[$bit\]"]
}

# read_done and read_before both take read at every edge and clear on reset,
# so synthesis keeps one flop for the two, under the name read_before. The
# packet register's clock gate opens on read_done or reset, so its enable
# must come from that flop.
if {[dict exists $registers u_readout.read_done]} {
  set read_done_name u_readout.read_done
} else {
  set read_done_name u_readout.read_before
  puts "eco parity: read_done is merged into u_readout.read_before"
}
set read_done_n [register_complement $read_done_name]

# The RTL's reset is the reset synchroniser's last stage low while test_mode
# is low (reset_sync), and no net of that name is left after synthesis. Its
# complement is formed again from the synchroniser's QN and the test_mode
# input behind its port buffer.
set synchronised_n [register_complement u_reset_sync.u_sync.data_out]
set test_mode_net [[$block findBTerm test_mode] getNet]
set port_loads {}
foreach iterm [$test_mode_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
  error "the test_mode port feeds [llength $port_loads] pins, not one buffer"
}
set test_mode_net [buffer_output [[lindex $port_loads 0] getInst]]

set packet_gate [$block findInst u_readout.u_packet_gate.gate]
set enable_cone [fanin_nets [[$packet_gate findITerm ENA] getNet] 4]
foreach {label net} [list $read_done_name $read_done_n "the reset synchroniser" $synchronised_n test_mode $test_mode_net] {
  if {[lsearch -exact $enable_cone $net] < 0} {
    error "the packet clock gate's enable does not come from $label ([$net getName])"
  }
}

# header logic near the readout's control flops
set control [centroid [lmap name {u_readout.pending u_readout.ro_valid u_readout.header_stale} {centre [register $name]}]]
set test_mode_inverted [gate $inverter u_readout.parity_test_mode_n $control [list A $test_mode_net] u_readout.parity_test_mode_n_output]
set not_reset [gate NAND2x1_ASAP7_75t_R u_readout.parity_not_reset $control \
  [list A $synchronised_n B $test_mode_inverted] u_readout.parity_not_reset_output]
set pending [gate $inverter u_readout.parity_pending $control [list A $pending_n] u_readout.parity_pending_output]
set index_0 [gate $inverter u_readout.parity_word_index_0 $control [list A [lindex $index_n 0]] u_readout.parity_word_index_0_output]
set last_word [gate NOR3x1_ASAP7_75t_R u_readout.parity_last_word $control \
  [list A [lindex $index_n 2] B [lindex $index_n 1] C $index_0] u_readout.parity_last_word_output]
set not_busy [gate OR2x2_ASAP7_75t_R u_readout.parity_not_busy $control [list A $valid_n B $last_word] u_readout.parity_not_busy_output]
set header [gate AND3x1_ASAP7_75t_R u_readout.parity_header $control \
  [list A $not_reset B $pending C $not_busy] u_readout.parity_header_output]
set header_fresh [gate AND2x2_ASAP7_75t_R u_readout.parity_header_fresh $control \
  [list A $header B $stale_n] u_readout.parity_header_fresh_output]
set read_done [gate $inverter u_readout.parity_read_done $control [list A $read_done_n] u_readout.parity_read_done_output]

# Header bit 15 over the nine complements, of which there is an odd number,
# so the last stage is an XNOR.
set crossing_centre [centroid [lmap bit {0 1 2 3 4 5 6 7} {centre [register "u_readout.header_crossing\[$bit\]"]}]]
set nodes $crossing_n
set level 1
while {[llength $nodes] > 1} {
  set next {}
  set index 0
  foreach {a b} $nodes {
    lappend next [gate $xor u_readout.parity_crossing_${level}_$index $crossing_centre [list A $a B $b] \
      u_readout.parity_crossing_${level}_${index}_output]
    incr index
  }
  set nodes $next
  incr level
}
set crossing_parity [gate $xnor u_readout.parity_crossing_$level $crossing_centre [list A [lindex $nodes 0] B $stale_n] \
  u_readout.parity_crossing_output]

# Word trees over the 64 bits of each word's packet register, paired by
# height level by level. Each bit is taken at the SRAM output that loads its
# D pin through the read path's buffers, where the data arrive first, so the
# long read wires and their buffers stay as routed. Taken at the D pins, the
# tree of word 3 came out 228 ps short once routed (its packet flops sit up to
# 135 um from the SRAM), and taken at the nets' drivers, 59 ps short with five
# rerouted D nets over the slew limit.
proc sram_output {net} {
  global sram_master
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
      return $driver
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set read_parity {}
set word_centres {}
for {set word 0} {$word < 6} {incr word} {
  set nodes {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set index [expr {64 * $word + $bit}]
    set flop [register "u_readout.packet\[$index\]"]
    set source [sram_output [[$flop findITerm D] getNet]]
    if {$source eq "NULL"} {
      error "packet\[$index\] is not loaded from an SRAM output through buffers"
    }
    set box [$source getBBox]
    lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$source getNet]]
  }
  set nodes [lsort -integer -index 1 $nodes]
  for {set level 1} {$level <= 6} {incr level} {
    set next {}
    set index 0
    foreach {a b} $nodes {
      set location [centroid [list $a $b]]
      set name u_readout.parity_tree_${word}_${level}_$index
      set output ${name}_output
      if {$level == 6} {
        set output u_readout.read_parity_$word
      }
      lappend next [list {*}$location [gate $xor $name $location [list A [lindex $a 2] B [lindex $b 2]] $output]]
      incr index
    }
    set nodes $next
  }
  lappend read_parity [lindex $nodes 0 2]
  lappend word_centres [lrange [lindex $nodes 0] 0 1]
}
puts "eco parity: 6 parity trees of 63 $xor, roots at [join [lmap point $word_centres {format {(%.1f, %.1f)} {*}[lmap value $point {expr {double($value) / $dbu}}]}] {, }] um"

# The parity register is clocked with the packet register, from a leaf of
# its own: a copy of the packet clock's leaf buffer nearest the header bits,
# beside it and on its input, and the flops beside the leaf's flop nearest
# the header bits. Hung on the leaf itself, the six flops took it to 22
# sinks and 8 of its clock pins over sign-off's 60 ps of clock slew at TT.
# The copy stands at the leaf buffer because a delay buffer (BUFx2) drives
# both: placed at the flops, its input wire delayed the leaf enough to break
# hold into the leaf's flops by 11.7 ps at SS.
set header_flops [lmap bit {9 10 11 12 13 14 15} {register "u_readout.ro_data\[$bit\]"}]
set header_centre [centroid [lmap flop $header_flops {centre $flop}]]
set packet_clock [[$packet_gate findITerm GCLK] getNet]
set leaf ""
foreach iterm [lindex [reached $packet_clock] 0] {
  set net [$iterm getNet]
  set gap [distance [centre [[net_driver $net] getInst]] $header_centre]
  if {$leaf eq "" || $gap < $leaf_gap} {
    set leaf $net
    set leaf_gap $gap
  }
}
set sink ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    set gap [distance [centre [$iterm getInst]] $header_centre]
    if {$sink eq "" || $gap < $sink_gap} {
      set sink [$iterm getInst]
      set sink_gap $gap
    }
  }
}
set parity_location [centre $sink]
set leaf_buffer [[net_driver $leaf] getInst]
set clock_buffer [add_cell [[$leaf_buffer getMaster] getName] u_readout.parity_clock_buffer [centre $leaf_buffer]]
[$clock_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
set parity_clock [odb::dbNet_create $block u_readout.parity_clk]
$parity_clock setSigType CLOCK
[$clock_buffer findITerm Y] connect $parity_clock
puts "eco parity: parity register on a copy of [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]), beside [$sink getName]"

if {[dict keys [dict filter $registers key u_readout.data_parity*]] ne {}} {
  error "the start already has a data_parity register"
}
set flop_master [[register "u_readout.packet\[0\]"] getMaster]
set parity_flops {}
set parity_n {}
for {set word 0} {$word < 6} {incr word} {
  set flop [add_cell [$flop_master getName] [format {u_readout.data_parity\[%d\]$_DFF_P_} $word] $parity_location]
  [$flop findITerm CLK] connect $parity_clock
  [$flop findITerm D] connect [lindex $read_parity $word]
  set net [odb::dbNet_create $block "u_readout.data_parity_n_$word"]
  [$flop findITerm QN] connect $net
  lappend parity_flops $flop
  lappend parity_n $net
}

# header bits 9 to 14: the parity of the read's data in the cycle after the
# read, else the registered copy, for a fresh header only; bit 15 for every
# header
for {set word 0} {$word < 6} {incr word} {
  set flop [lindex $header_flops $word]
  set location [centre $flop]
  set registered [gate $inverter u_readout.parity_registered_$word $location [list A [lindex $parity_n $word]] \
    u_readout.parity_registered_${word}_output]
  set chosen [gate AO22x1_ASAP7_75t_R u_readout.parity_select_$word $location \
    [list A1 $read_done A2 [lindex $read_parity $word] B1 $read_done_n B2 $registered] u_readout.parity_select_${word}_output]
  set data [$flop findITerm D]
  set old [$data getNet]
  $data disconnect
  set bit [expr {9 + $word}]
  $data connect [gate AO21x1_ASAP7_75t_R u_readout.parity_header_$bit $location [list A1 $header_fresh A2 $chosen B $old] \
    u_readout.parity_header_${bit}_output]
}
set flop [lindex $header_flops 6]
set data [$flop findITerm D]
set old [$data getNet]
$data disconnect
$data connect [gate AO21x1_ASAP7_75t_R u_readout.parity_header_15 [centre $flop] [list A1 $header A2 $crossing_parity B $old] \
  u_readout.parity_header_15_output]

# scan: a clk chain of the top gains the six flops at its link nearest them
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm A]
    }
    if {$clock eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

# The chain ahead of a pin, back to its scan input port: its flops in order
# and the inversions on the way.
proc chain_behind {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  set flops {}
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $flops $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: [$inst getName] ($master) stands in a chain"
    }
    if {[llength $flops] > $::chain_max_flops} {
      error "scan: the chain behind [$net getName] runs past $::chain_max_flops flops"
    }
  }
}

# A link whose next flop hangs on the leaf that the parity register's leaf
# copies is taken where there is one, so that the last parity flop meets its
# hold there.
set link ""
set link_on_leaf 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $parity_flops $inst] >= 0} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  set driver [net_driver $scan_net]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set previous [$driver getInst]
  if {[clock_port [$inst findITerm CLK]] ne "clk" || [clock_port [$previous findITerm CLK]] ne "clk"} {
    continue
  }
  set on_leaf [expr {[[$inst findITerm CLK] getNet] eq $leaf}]
  set detour [expr {[distance [centre $previous] $parity_location] + [distance $parity_location [centre $inst]] \
    - [distance [centre $previous] [centre $inst]]}]
  if {$link eq "" || $on_leaf > $link_on_leaf || ($on_leaf == $link_on_leaf && $detour < $link_detour)} {
    set link $inst
    set link_on_leaf $on_leaf
    set link_detour $detour
  }
}
if {$link eq ""} {
  error "scan: no link between two clk flops"
}
lassign [chain_behind [$link findITerm SI]] scan_in
if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> chain] || [lsearch -exact $core_chains $chain] < 0} {
  error "scan: [$link getName] is on $scan_in, not on a clk chain of the top"
}
set scan_out [$block findBTerm "scan_out\[$chain\]"]
lassign [chain_behind $scan_out] -> chain_flops chain_inversions
set link_in [$link findITerm SI]
set net [$link_in getNet]
set previous [[net_driver $net] getInst]
$link_in disconnect
foreach flop $parity_flops word {0 1 2 3 4 5} {
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [[$link findITerm SE] getNet]
  set net [lindex $parity_n $word]
}
$link_in connect $net
lassign [chain_behind $scan_out] -> chain_flops_after chain_inversions_after
puts "eco parity: chain $chain from [llength $chain_flops] to [llength $chain_flops_after] flops, between [$previous getName] and [$link getName]"
puts "eco parity: chain $chain inverts [expr {$chain_inversions % 2 ? "odd" : "even"}] times before and [expr {$chain_inversions_after % 2 ? "odd" : "even"}] times after"
step_done "edits"

finish_round function [list $start_cells $start_nets]
estimate_changed_nets $start_nets $start_spef
step_done "legalisation and global route"
puts "function added, extracted and estimated"
report_corner_slack {slow fast}
report_electrical "function added"
report_parity_paths

# From here on the start cells are dont_touch (which also bars the edits
# above), so that repair can neither size, move nor remove one of them. The
# flops that load a new net are left free: the hold repair stops with
# RSZ-3009 when the only load that it would delay is a dont_touch pin. The
# checks of each round hold them to their place and footprint.
set new_loads [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $start_nets [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[dict exists $start_cells [[$load getInst] getName]]} {
        dict set new_loads [[$load getInst] getName] 1
      }
    }
  }
}
set held 0
foreach name [dict keys $start_cells] {
  if {![dict exists $new_loads $name]} {
    [$block findInst $name] setDoNotTouch 1
    incr held
  }
}
puts "eco parity: $held start cells set dont_touch, [dict size $new_loads] left free: [lsort [dict keys $new_loads]]"

lassign [take_state] cells nets
global_route -start_incremental
repair_parity $start_nets
step_done "repairs"
finish_round repair [list $cells $nets]
estimate_changed_nets $start_nets $start_spef
step_done "legalisation and global route"
puts "repaired, extracted and estimated"
report_corner_slack {slow fast}
report_electrical "repaired"
report_parity_paths

report_changes parity $start_cells
puts "eco parity: $fillers fillers removed for the fill stage, [dict size $rerouted] nets rerouted"
report_design_area
report_cell_shares

# The detailed route runs in a session of its own (readout_parity_route.tcl),
# since a route that DRT-1231 stops must start again from this database.
write_db $out_db
