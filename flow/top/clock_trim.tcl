source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

# The routed clock tree's spread, trimmed in whole buffers. The tree is
# balanced on placement estimates; routed, the third top's tile pins spread
# over 48 ps (the row-0 pins 32 ps later than estimated, the row-2 pins 15
# ps earlier) and two slew-repair leaves of the readout packet sat 40 to 58
# ps later than estimated, behind delay buffers that the estimate had asked
# for. This session reads the routed top with its extracted parasitics at
# the slow corner alone (arrivals mix the corners when several are loaded)
# and writes a plan: delay buffers taken out ahead of the latest groups, and
# added ahead of the earliest. The ECO round carries the plan out before its
# timing repair, which then sees the new clock.
#
# A group is the registers of one leaf driver, or the registers of the two
# tiles behind one pair buffer of the tile pins' tree. Arrivals are midway
# between early and late, as the targets script and the port budgets take
# them.
read_top_views
read_db $::env(TRIM_DB)
top_constraints_after_tree [list read_spef $::env(TRIM_SPEF)]
set plan_path $::env(TRIM_PLAN)
set block [ord::get_db_block]

proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock trim: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($late + $early) / 2}]
}

# The tile's registers behind its pin: the tile's own report gives their
# spread, and flat timing of the third routed top put the earliest
# register tile_flat_clock_shift before the report's figure (the report
# times the tile from its port with the tile's own input ramp).
set file [open $tile_report]
set text [read $file]
close $file
if {![regexp {clock: (\d+) register pins, insertion ([\d.]+) ps \(([\d.]+) to ([\d.]+)\)} $text -> tile_count tile_mean tile_low tile_high]} {
  error "clock trim: $tile_report gives no register spread"
}
set tile_mean [expr {$tile_mean - $tile_clock_flat_shift}]
set tile_low [expr {$tile_low - $tile_clock_flat_shift}]
set tile_high [expr {$tile_high - $tile_clock_flat_shift}]
puts [format "clock trim: tile registers %.1f to %.1f ps behind the tile's pin" $tile_low $tile_high]

# groups: driver instance -> {low high input-iterm}; weights: driver ->
# {registers, sum of their arrivals, tile pins}
set groups [dict create]
set weights [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set values {}
  set count 0
  set sum 0.0
  set tiles 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    if {[$master getName] eq $tile_master} {
      set arrival [midway $pin]
      lappend values [expr {$arrival + $tile_low}] [expr {$arrival + $tile_high}]
      incr count $tile_count
      set sum [expr {$sum + $tile_count * ($arrival + $tile_mean)}]
      incr tiles
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set arrival [midway $pin]
      lappend values $arrival
      incr count
      set sum [expr {$sum + $arrival}]
    }
  }
  if {$values eq {}} {
    continue
  }
  if {![is_buffer $inst]} {
    error "clock trim: [$inst getName] drives registers of clk but is no buffer"
  }
  dict set groups [$inst getName] [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [$inst findITerm A]]
  dict set weights [$inst getName] [list $count $sum $tiles]
}

# A delay buffer that may go: one of the tree's delay cells that drives
# nothing but the group's driver, or the next delay cell of such a chain.
proc removable_chain {input} {
  set chain {}
  set net [$input getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [$net getBTerms] ne {}} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $::clock_delay_buffer || ![regexp {^clkleaf_} [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The delay of one chain buffer, midway, from its input to its output.
proc buffer_step {inst} {
  set in [midway [get_pins [$inst getName]/A]]
  set out [midway [get_pins [$inst getName]/Y]]
  return [expr {$out - $in}]
}

set moves [dict create]
set chains [dict create]
dict for {name group} $groups {
  dict set moves $name 0
  dict set chains $name [removable_chain [lindex $group 2]]
}
# The shift of a group: its own moves, and the tile root's for a group of
# tile pins.
proc group_shift {name} {
  set moves [dict get $::moves $name]
  if {[lindex [dict get $::weights $name] 2] > 0} {
    incr moves $::tile_root_moves
  }
  return [expr {$moves * $::clock_trim_step}]
}
proc span {} {
  set lows {}
  set highs {}
  dict for {name group} $::groups {
    lassign $group low high
    set shift [group_shift $name]
    lappend lows [expr {$low + $shift}]
    lappend highs [expr {$high + $shift}]
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}
proc shifted {name} {
  lassign [dict get $::groups $name] low high
  set shift [group_shift $name]
  return [list [expr {$low + $shift}] [expr {$high + $shift}]]
}
# {mean of the top's own registers, mean of the tiles' registers, mean of
# every register}, as the moves so far leave them
proc means {} {
  set own_count 0
  set own_sum 0.0
  set tile_count 0
  set tile_sum 0.0
  dict for {name weight} $::weights {
    lassign $weight count sum tiles
    set sum [expr {$sum + $count * [group_shift $name]}]
    if {$tiles > 0} {
      incr tile_count $count
      set tile_sum [expr {$tile_sum + $sum}]
    } else {
      incr own_count $count
      set own_sum [expr {$own_sum + $sum}]
    }
  }
  return [list [expr {$own_sum / $own_count}] [expr {$tile_sum / $tile_count}] \
    [expr {($own_sum + $tile_sum) / ($own_count + $tile_count)}]]
}

set tile_root_moves 0
lassign [span] low high
puts [format "clock trim: routed, %d groups from %.1f to %.1f ps, spread %.1f ps" [dict size $groups] $low $high [expr {$high - $low}]]

# The port budgets count from the mean arrival at the top's own registers
# (the band's and the edges', which sign-off takes without the tiles), and
# the ports' paths end at the tiles' registers. Routed, the band's leaves
# come out later than estimated and the tile pins' tree earlier: on the
# release run's third ECO round the tiles' registers sat about 80 ps before
# the top's own, and a stream port missed setup into tile (0, 0) by 7.4 ps.
# One delay buffer ahead of the tile pins' root moves all 16 tiles at once;
# it is added while the tiles sit more than half a step before the top's
# registers and the mean over every register stays within the aim's margin
# of the insertion target.
for {set step 0} {$step < $clock_trim_root_moves} {incr step} {
  lassign [means] own tile all
  if {$own - $tile <= $clock_trim_step / 2.0} {
    break
  }
  incr tile_root_moves
  lassign [means] new_own new_tile new_all
  if {$new_all > $clock_insertion_target + $clock_trim_mean_margin} {
    incr tile_root_moves -1
    break
  }
}
lassign [means] own tile all
puts [format "clock trim: means, top's registers %.1f ps, tiles' registers %.1f ps, every register %.1f ps, after %d delay buffers ahead of %s" \
  $own $tile $all $tile_root_moves $clock_tile_root]

# Greedy, one buffer at a time: the move that narrows the spread most,
# lowering the latest group where a chain buffer ahead of it may go (one at
# most: the next one out sits at the end of the leaf's long wire, and one
# such, measured at 70 ps by its own delay, gives far more than one step), or
# raising the earliest group by one more delay buffer, until the spread is
# within the aim or no move narrows it.
for {set step 0} {$step < $clock_trim_moves} {incr step} {
  lassign [span] low high
  if {$high - $low <= $clock_trim_aim} {
    break
  }
  set best {}
  dict for {name group} $groups {
    lassign [shifted $name] group_low group_high
    set move 0
    if {$group_high >= $high - 0.05 && [dict get $moves $name] > -min([llength [dict get $chains $name]], $clock_trim_max_removed)} {
      set move -1
    } elseif {$group_low <= $low + 0.05 && [dict get $moves $name] < $clock_trim_max_added} {
      set move 1
    }
    if {$move == 0} {
      continue
    }
    dict incr moves $name $move
    lassign [span] new_low new_high
    dict incr moves $name [expr {-$move}]
    set gain [expr {($high - $low) - ($new_high - $new_low)}]
    if {$gain > 0.05 && ($best eq {} || $gain > [lindex $best 2])} {
      set best [list $name $move $gain]
    }
  }
  if {$best eq {}} {
    break
  }
  dict incr moves [lindex $best 0] [lindex $best 1]
}

set plan [open $plan_path w]
puts $plan "# clock trim plan, written by flow/top/clock_trim.tcl: group, buffers to add (+) or take out (-)"
set count 0
if {$tile_root_moves > 0} {
  puts $plan [format "%s %+d" $clock_tile_root $tile_root_moves]
  incr count
}
dict for {name move} $moves {
  if {$move == 0} {
    continue
  }
  lassign [dict get $groups $name] group_low group_high
  lassign [shifted $name] new_low new_high
  set line [format "%s %+d" $name $move]
  if {$move < 0} {
    set removed [lrange [dict get $chains $name] 0 [expr {-$move - 1}]]
    append line " [lmap inst $removed {$inst getName}]"
    set measured [tcl::mathop::+ {*}[lmap inst $removed {buffer_step $inst}]]
    puts [format "clock trim: %s %.1f to %.1f ps, %d delay buffers out (%.1f ps by their own delay)" $name \
      $group_low $group_high [expr {-$move}] $measured]
  } else {
    puts [format "clock trim: %s %.1f to %.1f ps, %d delay buffers in" $name $group_low $group_high $move]
  }
  puts $plan $line
  incr count
}
close $plan
lassign [span] low high
lassign [means] own tile all
puts [format "clock trim: %d groups moved, expected spread %.1f to %.1f ps, %.1f ps; means %.1f ps (top's registers), %.1f ps (tiles'), %.1f ps (every register)" \
  $count $low $high [expr {$high - $low}] $own $tile $all]
