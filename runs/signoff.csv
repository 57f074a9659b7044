name,figure,value
jet_array,bench_candidate_latency_cycles,25
jet_array,bench_crossing_interval_cycles,25
jet_array,cell_area_um2,3470.56
jet_array,core_area_um2,126055
jet_array,die_area_um2,126374
jet_array,excepted_endpoints,524
jet_array,exceptions,11
jet_array,hold_slack_ns,0.006806
jet_array,max_delays_ns,1
jet_array,period_ns,1
jet_array,power_mw,178.119
jet_array,setup_slack_ns,0.023495
jet_array,synth_cells,18214
jet_array,timed_endpoints,36612
jet_array,wire_length_um,491139
jet_array_eco,bench_candidate_latency_cycles,25
jet_array_eco,bench_crossing_interval_cycles,25
jet_array_eco,cell_area_um2,3539.02
jet_array_eco,core_area_um2,126055
jet_array_eco,die_area_um2,126374
jet_array_eco,excepted_endpoints,524
jet_array_eco,exceptions,11
jet_array_eco,hold_slack_ns,0.006302
jet_array_eco,max_delays_ns,1
jet_array_eco,period_ns,1
jet_array_eco,power_mw,178.161
jet_array_eco,setup_slack_ns,0.014203
jet_array_eco,synth_cells,18614
jet_array_eco,timed_endpoints,36636
jet_array_eco,wire_length_um,495329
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
