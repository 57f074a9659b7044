name,figure,value
jet_array,bench_candidate_latency_cycles,25
jet_array,bench_crossing_interval_cycles,25
jet_array,cell_area_um2,3534.89
jet_array,core_area_um2,123107
jet_array,die_area_um2,123418
jet_array,excepted_endpoints,528
jet_array,exceptions,11
jet_array,hold_slack_ns,0.008037
jet_array,max_delays_ns,1
jet_array,period_ns,1
jet_array,power_mw,174.645
jet_array,setup_slack_ns,0.011232
jet_array,synth_cells,18345
jet_array,timed_endpoints,36669
jet_array,wire_length_um,495129
jet_tile,bench_cycles,31
jet_tile,cell_area_um2,3507.77
jet_tile,core_area_um2,6147.39
jet_tile,die_area_um2,6180.99
jet_tile,excepted_endpoints,0
jet_tile,exceptions,2
jet_tile,hold_slack_ns,0.003667
jet_tile,period_ns,1
jet_tile,power_mw,8.82558
jet_tile,setup_slack_ns,0.012296
jet_tile,synth_cells,22331
jet_tile,timed_endpoints,13518
jet_tile,wire_length_um,140266
