source flow/tile/settings.tcl
set_thread_count $tile_threads

read_db $tile_dir/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swap_map [dict create {*}$scan_swap]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The scan flop has other pins than the plain one, so swapMaster refuses it.
# Each flop is rebuilt under its own name on the same nets instead.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+|DHL\w+|DLL\w+)_(ASAP7_75t_\w+)$} $master_name -> base library]} {
    continue
  }
  if {![dict exists $swap_map $base]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster [dict get $swap_map $base]_$library]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  puts "scan swap: $count to $master"
}
write_db $tile_dir/2_2_scan.odb
