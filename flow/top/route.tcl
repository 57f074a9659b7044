source flow/top/settings.tcl
set_thread_count $route_threads

read_db $top_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $top_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1

check_antennas -report_file $top_dir/reports/5_2_antennas.rpt
puts "detailed route: [drt::detailed_route_num_drvs] violations left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $top_dir/5_2_route.odb
