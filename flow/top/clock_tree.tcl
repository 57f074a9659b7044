source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

# The clock plan (Specification, Clocks): the band's registers hang on leaf
# trees that the tree builder makes, the tile clock pins on a designed
# binary tree with equal wire to every pin, and the SRAM clock pins on an
# earlier branch of the band's tree. The tile's own tree adds its insertion
# delay behind each pin, so the tiles' registers meet the band's when the
# pins see the clock that much earlier.
read_top_views
read_db $top_dir/3_2_place.odb
read_constraints $top_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [instances_of $block $tile_master]
set grid [tile_grid $block $tiles]
lassign [grid_size $grid] rows columns
set clk_net [$block findNet clk]
set tile_clock_insertion [tile_clock_insertion_of $tile_report]
puts "clock: the tile's registers see its clock $tile_clock_insertion ps after its pin"

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A placed buffer at (x, y) in microns, its output on a new clock net.
proc clock_buffer {name master_name x y input_net} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Tile clock pins and SRAM clock pins leave the clock net before the tree
# is built, so that the builder does not put them on a macro tree of its own.
set tile_pins {}
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $tile_master} {
    lappend tile_pins $iterm
  } elseif {[$master getName] eq $sram_master} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}
if {[llength $tile_pins] != $rows * $columns || [llength $sram_pins] == 0} {
  error "clock: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk"
}
puts "clock: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins held apart from the band's tree"

# The edge halo registers stand in the south and north channels along the
# whole array. From the band's tree they saw the clock up to 120 ps after
# the band's registers, so they get trees of their own, fed from the tile
# pins' trunk.
set array_box [[dict get $grid 0,0] getBBox]
set array_x0_dbu [$array_box xMin]
set array_y0_dbu [$array_box yMin]
set array_y1_dbu [[[dict get $grid [expr {$rows - 1}],0] getBBox] yMax]
set edge_nets [dict create]
set edge_sinks [dict create south {} north {}]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $array_x0_dbu} {
    continue
  }
  if {[$box yMax] <= $array_y0_dbu} {
    dict lappend edge_sinks south $iterm
  } elseif {[$box yMin] >= $array_y1_dbu} {
    dict lappend edge_sinks north $iterm
  } else {
    error "clock: register [$inst getName] east of the band but in no edge channel"
  }
}
set edge_names [dict create]
foreach edge {south north} {
  foreach iterm [dict get $edge_sinks $edge] {
    dict set edge_names [[$iterm getInst] getName] $edge
  }
}
foreach edge {south north} {
  set net [odb::dbNet_create $block clk_edge_$edge]
  $net setSigType CLOCK
  dict set edge_nets $edge $net
  foreach iterm [dict get $edge_sinks $edge] {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock: [llength [dict get $edge_sinks $edge]] $edge edge registers held apart"
}

set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
set south_y [expr {double($array_y0_dbu) / $dbu / 2}]
set north_y [expr {(double($array_y1_dbu) / $dbu + $die_y1) / 2}]
set trunk_x [expr {double($array_x0_dbu) / $dbu - $clock_trunk_inset}]
set edge_roots [dict create]
foreach {edge y} [list south $south_y north $north_y] {
  set master [$db findMaster $clock_root_buffer]
  set inst [odb::dbInst_create $block $master clktree_edge_$edge]
  $inst setLocation [expr {[um [expr {$trunk_x - 2.0}]] - [$master getWidth] / 2}] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $clk_net
  [$inst findITerm Y] connect [dict get $edge_nets $edge]
  dict set edge_roots $edge $inst
}

# The band is a strip about 20 um wide beside the SRAM column and 428 um
# tall, and the tree builder clustered its registers into leaves up to
# 200 um long there, whose routed wire slowed their clock by up to 170 ps
# at global route. The band's ungated registers are therefore split into
# sections by height, each with a root at its centre, under which the
# builder makes a compact tree.
set die_height_dbu [[$block getDieArea] yMax]
set section_sinks [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set section [expr {min($clock_band_sections - 1, [[$inst getBBox] yMin] * $clock_band_sections / $die_height_dbu)}]
  dict lappend section_sinks $section $iterm
}
set band_section_roots {}
dict for {section sinks} $section_sinks {
  set net [odb::dbNet_create $block clk_band_$section]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set master [$db findMaster $clock_root_buffer]
  set inst [odb::dbInst_create $block $master clktree_band_$section]
  $inst setLocation [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $clk_net
  [$inst findITerm Y] connect $net
  lappend band_section_roots $inst
}
puts "clock: the band's ungated registers in [dict size $section_sinks] sections of [lmap section [lsort -integer [dict keys $section_sinks]] {llength [dict get $section_sinks $section]}] registers"

# the band's leaf trees, clock gates, band sections and edge roots
# included, and the reg_clk tree
set cts_options [list -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets]
clock_tree_synthesis -root_buf $clock_root_buffer {*}$cts_options
set band_roots {}
foreach iterm [$clk_net getITerms] {
  lappend band_roots $iterm
}
puts "clock: the band's tree starts at [llength $band_roots] pins on clk"

# The designed tree of the tile pins. Row r's pins sit on the south edges
# of its tiles and are reached from the channel below: a tap at the band's
# east edge, a split at the array centre and one at each column pair's
# centre. The taps are joined by a vertical binary trunk in the band.
set pin_at [dict create]
foreach key [dict keys $grid] {
  set tile [dict get $grid $key]
  dict set pin_at $key [$tile findITerm clk]
}
set array_x0 [expr {double([[[dict get $grid 0,0] getBBox] xMin]) / $dbu}]
set trunk_x [expr {$array_x0 - $clock_trunk_inset}]
set tap_y {}
for {set row 0} {$row < $rows} {incr row} {
  lappend tap_y [expr {[lindex [iterm_centre [dict get $pin_at $row,0]] 1] - $clock_tap_drop}]
}
if {$rows != 4 || $columns != 4} {
  error "clock: the designed tree is drawn for 4 x 4 tiles, not $rows x $columns"
}
set low_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
set high_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set root [clock_buffer clktree_root $clock_root_buffer $trunk_x [expr {($low_y + $high_y) / 2}] $clk_net]
set splits [list \
  [clock_buffer clktree_split_south $clock_root_buffer $trunk_x $low_y [output_net $root]] \
  [clock_buffer clktree_split_north $clock_root_buffer $trunk_x $high_y [output_net $root]]]
set tile_buffers [list $root {*}$splits]
for {set row 0} {$row < $rows} {incr row} {
  set y [lindex $tap_y $row]
  set split [lindex $splits [expr {$row / 2}]]
  set tap [clock_buffer clktree_tap_$row $clock_root_buffer $trunk_x $y [output_net $split]]
  set pair_x {}
  foreach pair {0 1} {
    set west [lindex [iterm_centre [dict get $pin_at $row,[expr {2 * $pair}]]] 0]
    set east [lindex [iterm_centre [dict get $pin_at $row,[expr {2 * $pair + 1}]]] 0]
    lappend pair_x [expr {($west + $east) / 2}]
  }
  set centre [clock_buffer clktree_centre_$row $clock_root_buffer [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] $y \
    [output_net $tap]]
  lappend tile_buffers $tap $centre
  foreach pair {0 1} {
    set leaf [clock_buffer clktree_pair_${row}_$pair $clock_leaf_buffer [lindex $pair_x $pair] $y [output_net $centre]]
    lappend tile_buffers $leaf
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      [dict get $pin_at $row,$column] connect [output_net $leaf]
    }
  }
}
puts "clock: [llength $tile_buffers] buffers in the tile pins' tree"

# The edge trees: a root beside the trunk in each edge channel, the north
# one behind a repeater half way up from the trunk's split.
set north_feed [clock_buffer clktree_edge_north_feed $clock_root_buffer $trunk_x [expr {($high_y + $north_y) / 2}] \
  [output_net [lindex $splits 1]]]
# The tree builder left the edge roots on a tree of their own; they move
# to the trunk, and what fed them alone goes.
foreach {edge feed} [list south [output_net [lindex $splits 0]] north [output_net $north_feed]] {
  set pin [[dict get $edge_roots $edge] findITerm A]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $feed
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [$old getBTerms] eq {}} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![is_buffer $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    puts "clock: [$driver getName] fed only the $edge edge root, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}
lappend tile_buffers $north_feed

# The SRAM branch: one buffer beside each SRAM clock pin. A buffer at the
# column's centre feeds, for each stack, a chain of buffers at most
# clock_sram_segment apart that ends at the stack's centre, and that buffer
# feeds the stack's leaves. With the centre's buffer driving all six leaves,
# the routed trunk of about 190 um each way gave the far leaf's input 340
# ps of slew at SS (sign-off, run at 384f402).
set sram_y {}
foreach iterm $sram_pins {
  lappend sram_y [lindex [iterm_centre $iterm] 1]
}
set sram_x [expr {[lindex [iterm_centre [lindex $sram_pins 0]] 0] + $clock_sram_offset}]
set sram_centre_y [expr {([tcl::mathfunc::min {*}$sram_y] + [tcl::mathfunc::max {*}$sram_y]) / 2}]
set sram_root [clock_buffer clktree_sram $clock_root_buffer $sram_x $sram_centre_y $clk_net]
set sram_stacks [dict create]
foreach iterm $sram_pins {
  dict lappend sram_stacks [expr {[lindex [iterm_centre $iterm] 1] < $sram_centre_y ? "south" : "north"}] $iterm
}
set index 0
dict for {stack iterms} $sram_stacks {
  set stack_ys [lmap iterm $iterms {lindex [iterm_centre $iterm] 1}]
  set stack_y [expr {([tcl::mathfunc::min {*}$stack_ys] + [tcl::mathfunc::max {*}$stack_ys]) / 2}]
  set segments [expr {max(1, int(ceil(abs($stack_y - $sram_centre_y) / $clock_sram_segment)))}]
  set feed $sram_root
  for {set step 1} {$step <= $segments} {incr step} {
    set y [expr {$sram_centre_y + ($stack_y - $sram_centre_y) * $step / double($segments)}]
    set feed [clock_buffer clktree_sram_${stack}_$step $clock_root_buffer $sram_x $y [output_net $feed]]
  }
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set leaf [clock_buffer clktree_sram_$index $clock_leaf_buffer $sram_x $y [output_net $feed]]
    $iterm connect [output_net $leaf]
    incr index
  }
  puts [format "clock: SRAM stack %s, %d leaves from a buffer at y = %.1f um after %d segments" $stack [llength $iterms] $stack_y $segments]
}

top_constraints_after_tree

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}


# the band's own clk registers, without the macros and the edge registers
proc band_arrival {} {
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [dict exists $::edge_names [$inst getName]]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [mean_of $values]
}

proc edge_arrival {edge} {
  set values {}
  foreach iterm [dict get $::edge_sinks $edge] {
    lappend values [pin_arrival $iterm]
  }
  return [mean_of $values]
}

# band registers (edge registers included), tile pins, SRAM pins, and the
# south and north edge registers
proc arrivals {} {
  estimate_parasitics -placement
  set band [band_arrival]
  set tile [mean_of [lmap iterm $::tile_pins {pin_arrival $iterm}]]
  set sram [mean_of [lmap iterm $::sram_pins {pin_arrival $iterm}]]
  return [list $band $tile $sram [edge_arrival south] [edge_arrival north]]
}

# A delay chain of n buffers between a net and the given loads, placed
# beside the first load; returns the chain's buffers.
proc delay_chain {name from loads count} {
  set net $from
  set buffers {}
  lassign [iterm_centre [lindex $loads 0]] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [clock_buffer ${name}_$index $::clock_delay_buffer [expr {$x - 1.0 - 0.5 * $index}] $y $net]
    lappend buffers $inst
    set net [output_net $inst]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffers
}

proc remove_chain {buffers loads from} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Leaves: each instance that drives register clock pins of clk, in the
# band or in one of the edge trees, with those pins.
proc leaf_structure {} {
  set leaves [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set pins {}
    set registers {}
    set domain band
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend registers $iterm
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[dict exists $::edge_names [$inst getName]]} {
        set domain [dict get $::edge_names [$inst getName]]
      }
    }
    if {$pins eq {} || [lsearch -exact [lmap clock [get_property [lindex $pins 0] clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set mixed [expr {[llength [$net getITerms]] - 1 > [llength $pins]}]
    dict set leaves [$inst getName] [list $domain [$inst findITerm $input] $pins $mixed $registers]
  }
  return $leaves
}

proc leaf_arrival {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [mean_of $values]
}

# The tree builder leaves its leaves up to about 130 ps apart. Each leaf
# that sees the clock earlier than the latest of its tree gets delay
# buffers ahead of its driver, in rounds, until it is within a buffer. The
# mark is the latest leaf of the first round: taken afresh each round, it
# ran away by 250 ps in three rounds, as chains ahead of a clock gate that
# also drives buffers of its own subtree delayed the leaves below it too.
# A driver that also feeds other clock cells (a gate's subtree, or a
# repeater that the builder put on a long leaf) first hands its registers
# to a leaf buffer of their own.
proc equalise_leaves {rounds} {
  set isolated 0
  dict for {name leaf} [leaf_structure] {
    lassign $leaf domain input pins mixed registers
    if {!$mixed} {
      continue
    }
    set net [[lindex $registers 0] getNet]
    lassign [iterm_centre [lindex $registers 0]] x y
    set inst [clock_buffer clkleafown_$isolated $::clock_leaf_buffer $x $y $net]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect [output_net $inst]
    }
    incr isolated
  }
  puts "clock: $isolated leaves that also drive other clock cells get a buffer of their own"
  set leaves [leaf_structure]
  set step 24.0
  set added 0
  set latest [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrival [dict create]
    dict for {name leaf} $leaves {
      lassign $leaf domain input pins
      set value [leaf_arrival $pins]
      dict set arrival $name $value
      if {$round == 0 && (![dict exists $latest $domain] || $value > [dict get $latest $domain])} {
        dict set latest $domain $value
      }
    }
    set changed 0
    dict for {name leaf} $leaves {
      lassign $leaf domain input pins mixed registers
      set short [expr {[dict get $latest $domain] - [dict get $arrival $name]}]
      # A leaf is raised only by whole buffers that keep it under the
      # latest, since one that passed it would move the mark for every other.
      set count [expr {int(floor($short / $step + 0.25))}]
      if {$mixed} {
        continue
      }
      if {$count > 0} {
        delay_chain clkleaf_${added} [$input getNet] [list $input] $count
        incr added
        incr changed $count
      }
    }
    set spread {}
    dict for {domain value} $latest {
      set values [lmap name [dict keys $leaves] {
        expr {[lindex [dict get $leaves $name] 0] eq $domain ? [dict get $arrival $name] : $value}}]
      lappend spread [format "%s %.1f to %.1f ps (mark %.1f)" $domain \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $value]
    }
    puts "clock: leaves round $round, [dict size $leaves] leaves, [join $spread {, }]; $changed delay buffers added"
    if {$changed == 0} {
      break
    }
  }
}

# Targets: the tiles' registers (the edge registers with them) at the
# insertion delay that the specification sets, the band's registers
# tile_clock_delay before them, the SRAM pins sram_clock_lead before the
# band. The mean over every register of the array then lands on the
# specification's figure. Each tree root gets the chain of delay buffers
# that brings it nearest its target.
# Slew repair splits leaves and so delays them: it comes before the leaves
# are equalised, where a split after them left readout registers behind a
# clock gate 57 ps after the mean. A second pass catches the chains.
detailed_placement
repair_clock_slew $clock_slew_limit 3 {estimate_parasitics -placement}
equalise_leaves $clock_leaf_rounds
repair_clock_slew $clock_slew_limit 3 {estimate_parasitics -placement}
detailed_placement
set tile_registers [tile_register_count_of $tile_report]
set register_count 0
set band_register_count 0
dict for {name leaf} [leaf_structure] {
  incr register_count [llength [lindex $leaf 2]]
  if {[lindex $leaf 0] eq "band"} {
    incr band_register_count [llength [lindex $leaf 2]]
  }
}
set all_registers [expr {$register_count + [llength $tile_pins] * $tile_registers}]
set tile_target [expr {$clock_insertion_target + $tile_clock_delay * double($band_register_count) / $all_registers}]
set band_target [expr {$tile_target - $tile_clock_delay}]
set sram_target [expr {$band_target - $sram_clock_lead}]
puts [format "clock: targets, tiles' registers %.1f ps, band %.1f ps, SRAM pins %.1f ps, over %d registers" \
  $tile_target $band_target $sram_target $all_registers]

lassign [arrivals] band tile sram south north
puts [format "clock: before the roots' chains, band registers %.1f ps, tile pins %.1f ps (registers %.1f ps), SRAM pins %.1f ps, edges %.1f and %.1f ps" \
  $band $tile [expr {$tile + $tile_clock_insertion}] $sram $south $north]
set band_loads $band_roots
set tile_loads [list [$root findITerm A]]
set sram_loads [list [$sram_root findITerm A]]
proc balance {name loads target_of} {
  set from [[lindex $loads 0] getNet]
  set best {}
  set chain {}
  for {set count 0} {$count <= $::clock_delay_max} {incr count} {
    if {$count > 0} {
      remove_chain $chain $loads $from
      set chain [delay_chain $name $from $loads $count]
    }
    set miss [apply $target_of {*}[arrivals]]
    puts [format "clock: %s with %d delay buffers misses by %.1f ps" $name $count $miss]
    if {$best eq {} || abs($miss) < abs([lindex $best 1])} {
      set best [list $count $miss]
    }
    if {$miss >= 0} {
      break
    }
  }
  remove_chain $chain $loads $from
  if {[lindex $best 0] > 0} {
    delay_chain $name $from $loads [lindex $best 0]
  }
  return [lindex $best 0]
}
set delays [balance clkdelay_band $band_loads \
  [list {band tile sram south north} {expr {$band - $::band_target}}]]
lappend delays [balance clkdelay_tile $tile_loads \
  [list {band tile sram south north} {expr {$tile + $::tile_clock_insertion - $::tile_target}}]]
foreach edge {south north} {
  lappend delays [balance clkdelay_$edge [list [[dict get $edge_roots $edge] findITerm A]] \
    [list {band tile sram south north} "expr {\$$edge - \$::tile_target}"]]
}
lappend delays [balance clkdelay_sram $sram_loads \
  [list {band tile sram south north} {expr {$sram - $::sram_target}}]]

connect_supplies
detailed_placement
check_placement -verbose

lassign [arrivals] band tile sram south north
puts [format "clock: band registers %.1f ps, tile pins %.1f ps (registers %.1f ps), SRAM pins %.1f ps, edges %.1f and %.1f ps" \
  $band $tile [expr {$tile + $tile_clock_insertion}] $sram $south $north]
puts "clock: delay buffers at the roots of the band, the tiles, the south and north edges and the SRAMs: $delays"
foreach iterm $tile_pins {
  puts [format "clock: %s/clk %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
foreach iterm $sram_pins {
  puts [format "clock: %s/clk %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $top_dir/4_1_cts.odb
