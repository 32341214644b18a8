name,figure,value
hrn_tile,bench_egress_gbps,6400
hrn_tile,bench_latency_cycles,8
hrn_tile,bench_window_end_ns,705
hrn_tile,bench_window_start_ns,50
hrn_tile,cell_area_um2,7249.53
hrn_tile,core_area_um2,10543.5
hrn_tile,die_area_um2,10998.1
hrn_tile,excepted_endpoints,0
hrn_tile,exceptions,2
hrn_tile,hold_slack_ns,0.003552
hrn_tile,period_ns,0.64
hrn_tile,power_mw,77.6059
hrn_tile,setup_slack_ns,0.004053
hrn_tile,synth_cells,38694
hrn_tile,timed_endpoints,39750
hrn_tile,wire_length_um,450701
hrn_top,bench_egress_gbps,6400
hrn_top,bench_latency_cycles,8
hrn_top,bench_window_end_ns,705
hrn_top,bench_window_start_ns,50
hrn_top,cell_area_um2,15821.5
hrn_top,core_area_um2,116867
hrn_top,die_area_um2,118858
hrn_top,excepted_endpoints,4
hrn_top,exceptions,8
hrn_top,hold_slack_ns,0.001744
hrn_top,max_delays_ns,7.896
hrn_top,period_ns,0.64
hrn_top,power_mw,755.251
hrn_top,setup_slack_ns,0.002826
hrn_top,synth_cells,74461
hrn_top,timed_endpoints,122664
hrn_top,wire_length_um,667894
