proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abutments: $name is not set"
  }
  return $::env($name)
}

set database [setting ABUTMENT_DB]
set prefix [setting ABUTMENT_OUT]
if {![file readable $database]} {
  error "abutments: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# An abutment is a net without wire that joins exactly one pin on each of
# two tiles whose outlines share an edge, where a pin shape of each tile
# reaches that edge and the two shapes touch or overlap on one layer.
proc shared_edge {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  foreach {low high} [list $a $b $b $a] {
    if {[$low xMax] == [$high xMin] && [$low yMin] < [$high yMax] && [$high yMin] < [$low yMax]} {
      return [list x [$low xMax]]
    }
    if {[$low yMax] == [$high yMin] && [$low xMin] < [$high xMax] && [$high xMin] < [$low xMax]} {
      return [list y [$low yMax]]
    }
  }
  return {}
}

proc reaches {rect axis edge} {
  if {$axis eq "x"} {
    return [expr {[$rect xMin] <= $edge && $edge <= [$rect xMax]}]
  }
  return [expr {[$rect yMin] <= $edge && $edge <= [$rect yMax]}]
}

proc contact {first second axis edge} {
  foreach shape [$first getGeometries] {
    lassign $shape layer a
    if {![reaches $a $axis $edge]} {
      continue
    }
    foreach other [$second getGeometries] {
      lassign $other other_layer b
      if {[$other_layer getName] ne [$layer getName] || ![reaches $b $axis $edge]} {
        continue
      }
      if {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
        set x [expr {$axis eq "x" ? $edge : (max([$a xMin], [$b xMin]) + min([$a xMax], [$b xMax])) / 2}]
        set y [expr {$axis eq "y" ? $edge : (max([$a yMin], [$b yMin]) + min([$a yMax], [$b yMax])) / 2}]
        return [list [$layer getName] [microns $x] [microns $y]]
      }
    }
  }
  return {}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
}

set abutments {}
set unwired {}
set pairs [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set pins [expr {[llength $iterms] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set name [$net getName]
  if {$pins != 2 || [llength $iterms] != 2} {
    lappend unwired [list $name "joins $pins pins"]
    continue
  }
  lassign $iterms first second
  set first_inst [$first getInst]
  set second_inst [$second getInst]
  if {![[$first_inst getMaster] isBlock] || ![[$second_inst getMaster] isBlock] || $first_inst eq $second_inst} {
    lappend unwired [list $name "joins [pin_name $first] and [pin_name $second], not two tiles"]
    continue
  }
  set edge [shared_edge $first_inst $second_inst]
  if {$edge eq {}} {
    lappend unwired [list $name "joins [pin_name $first] and [pin_name $second], whose tiles share no edge"]
    continue
  }
  set touch [contact $first $second {*}$edge]
  if {$touch eq {}} {
    lappend unwired [list $name "joins [pin_name $first] and [pin_name $second], whose pins do not touch at the shared edge"]
    continue
  }
  if {[$first getIoType] eq "OUTPUT"} {
    set driver $first
    set load $second
  } else {
    set driver $second
    set load $first
  }
  if {[$driver getIoType] ne "OUTPUT" || [$load getIoType] ne "INPUT"} {
    lappend unwired [list $name "joins [pin_name $first] and [pin_name $second], not an output and an input"]
    continue
  }
  lappend abutments [list $name [pin_name $driver] [pin_name $load] {*}$touch]
  dict incr pairs "[[$driver getInst] getName] [[$load getInst] getName]"
}

# parasitics of the abutments
# The two pin shapes meet without a wire, and each tile's SPEF already
# carries its own pin shape. The timer still needs a path between the two
# pins to join the tiles' networks, so a resistor of 1 mOhm stands for the
# contact.
set contact_resistance 0.001
set spef [open $prefix.spef w]
puts $spef "*SPEF \"ieee 1481-1999\""
puts $spef "*DESIGN \"[$block getName]\""
puts $spef "*DATE \"[clock format [clock seconds] -format {%H:%M:%S %A %B %d, %Y}]\""
puts $spef "*VENDOR \"jet_array flow\""
puts $spef "*PROGRAM \"abutments.tcl\""
puts $spef "*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $spef "*DIVIDER /"
puts $spef "*DELIMITER :"
puts $spef "*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS"
puts $spef "*C_UNIT 1 PF"
puts $spef "*R_UNIT 1 OHM"
puts $spef "*L_UNIT 1 HENRY"
foreach abutment $abutments {
  lassign $abutment name driver load
  puts $spef ""
  puts $spef "*D_NET $name 0"
  puts $spef "*CONN"
  puts $spef "*I $driver O"
  puts $spef "*I $load I"
  puts $spef "*RES"
  puts $spef "1 $driver $load $contact_resistance"
  puts $spef "*END"
}
close $spef

set table [open $prefix.txt w]
puts $table [format "%-32s %-34s %-34s %-6s %s" net driver load layer "contact (um)"]
foreach abutment $abutments {
  lassign $abutment name driver load layer x y
  puts $table [format "%-32s %-34s %-34s %-6s %s %s" $name $driver $load $layer $x $y]
}
puts $table ""
puts $table "nets without wire outside the abutments"
foreach entry $unwired {
  puts $table [join $entry "  "]
}
close $table

puts "abutments: [llength $abutments] nets between [dict size $pairs] tile pairs, [llength $unwired] nets without wire outside them"
foreach pair [lsort -dictionary [dict keys $pairs]] {
  puts "abutments: [lindex $pair 0] to [lindex $pair 1] [dict get $pairs $pair] nets"
}
foreach entry [lrange $unwired 0 19] {
  puts "abutments: no wire on [lindex $entry 0], which [lindex $entry 1]"
}
