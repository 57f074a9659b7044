name,figure,value
jet_tile,bench_cycles,31
jet_tile,cell_area_um2,3617.87
jet_tile,core_area_um2,6318.16
jet_tile,die_area_um2,6352.68
jet_tile,excepted_endpoints,0
jet_tile,exceptions,2
jet_tile,hold_slack_ns,0.001813
jet_tile,period_ns,1
jet_tile,power_mw,9.06153
jet_tile,setup_slack_ns,0.017318
jet_tile,synth_cells,22495
jet_tile,timed_endpoints,13666
jet_tile,wire_length_um,142300
