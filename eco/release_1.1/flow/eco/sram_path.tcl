source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

# The read path of the released top at the slow corner, as sign-off times
# it: extracted wires, the SRAM's typical view under its derate and the
# SDC's uncertainty. The parity trees start at the SRAM outputs that load
# the packet register, and end at the header bits of ro_data.
set corner SS
read_db $top_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  set vt ${flavour}VT
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
read_liberty [tile_lib_at $corner]
read_spef $top_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $top_sdc
read_spef $top_dir/6_final.spef

set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] != 6} {
  error "expected 6 SRAMs, found [llength $srams]"
}
set packet [get_cells u_readout.packet*]
puts "sram path: [llength $packet] packet register bits"
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
  -to $packet -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
foreach sram $srams {
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set paths [find_timing_paths -through $outputs -to $packet -path_delay max -group_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    puts [format "sram path: %s worst to the packet register %.1f ps, from %s" \
      [get_full_name $sram] [get_property $path slack] $start]
  }
}

# where the readout's ends sit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pattern {u_readout.ro_data*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set bits [regexp -inline {\[(\d+)\\?\]} [$inst getName]]
      set bit [lindex $bits 1]
      if {$bit ne "" && $bit >= 8 && $bit <= 15} {
        lassign [$inst getLocation] x y
        puts [format "sram path: %s at %.1f %.1f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
}
foreach sram $srams {
  set inst [sta::sta_to_db_inst $sram]
  set box [$inst getBBox]
  puts [format "sram path: %s spans %.1f %.1f to %.1f %.1f um" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# the header bits' flops: their clock and their present worst input
set header_flops {}
foreach bit {9 10 11 12 13 14 15} {
  lappend header_flops [get_cells "u_readout.ro_data\[$bit\]*"]
}
foreach flop $header_flops {
  set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set paths [find_timing_paths -to $flop -path_delay max -group_path_count 1]
  foreach path $paths {
    puts [format "sram path: %s clock at %.1f ps, worst setup slack now %.1f ps" \
      [get_full_name $flop] $arrival [get_property $path slack]]
  }
}
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
  puts [format "sram path: %s clock at %.1f ps" [get_full_name $sram] [get_property $clock_pin arrival_max_rise]]
}
