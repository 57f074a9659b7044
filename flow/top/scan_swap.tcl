source flow/top/settings.tcl
source flow/top/common.tcl
set_thread_count $top_threads

read_top_views
read_db $top_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swap_map [dict create {*}$scan_swap]

# Each flop is rebuilt as its scan twin under the same name. SI stays open
# until the chains are stitched by location after global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base library]} {
    lappend flops [list $inst [dict get $swap_map $base]_$library]
  }
}
foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
connect_supplies

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
  }
}
if {$left ne {}} {
  error "flops without a scan twin: [join $left {, }]"
}
puts "scan: [llength $flops] flops swapped"

write_db $top_dir/2_2_scan.odb
