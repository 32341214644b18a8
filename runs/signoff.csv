name,figure,value
hrn_tile,bench_egress_gbps,6400
hrn_tile,bench_latency_cycles,8
hrn_tile,bench_window_end_ns,705
hrn_tile,bench_window_start_ns,50
hrn_tile,cell_area_um2,7232.45
hrn_tile,core_area_um2,10543.5
hrn_tile,die_area_um2,10998.1
hrn_tile,excepted_endpoints,0
hrn_tile,exceptions,2
hrn_tile,hold_slack_ns,0.002
hrn_tile,period_ns,0.64
hrn_tile,power_mw,74.6436
hrn_tile,setup_slack_ns,0.012647
hrn_tile,synth_cells,38717
hrn_tile,timed_endpoints,39692
hrn_tile,wire_length_um,415193
hrn_top,bench_egress_gbps,6400
hrn_top,bench_latency_cycles,8
hrn_top,bench_window_end_ns,705
hrn_top,bench_window_start_ns,50
hrn_top,cell_area_um2,15910.5
hrn_top,core_area_um2,116867
hrn_top,die_area_um2,118858
hrn_top,excepted_endpoints,4
hrn_top,exceptions,8
hrn_top,hold_slack_ns,0.001623
hrn_top,max_delays_ns,7.896
hrn_top,period_ns,0.64
hrn_top,power_mw,732.227
hrn_top,setup_slack_ns,0.01374
hrn_top,synth_cells,74408
hrn_top,timed_endpoints,122728
hrn_top,wire_length_um,706684
