source flow/top/settings.tcl
set_thread_count $route_threads

read_db $::env(ROUTE_SOURCE)
set block [ord::get_db_block]
set out_db $::env(ROUTE_OUT)

# The route can stop with DRT-1231 (a pin without access point) on a net
# that the ECO left as it was, once the repair of violations has taken up
# its wires. The net named in each stop loses its wires here, and the
# route is then run again from the start.
set access_file $::env(ROUTE_ACCESS_NETS)
set access_nets {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_nets [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: $name of $access_file is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: wires of [llength $access_nets] nets named by earlier DRT-1231 stops taken up"

set drc_report $::env(ROUTE_DRC)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route: DRT-1231 on $pin, which names no connected pin"
  }
  set file [open $access_file a]
  puts $file [[$iterm getNet] getName]
  close $file
  puts "eco route: DRT-1231 on $pin, net [[$iterm getNet] getName] added to $access_file"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "eco detailed route: $violations violations left, listed in $drc_report"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $out_db
