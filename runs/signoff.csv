name,figure,value
hrn_tile,bench_egress_gbps,6400
hrn_tile,bench_latency_cycles,8
hrn_tile,bench_window_end_ns,705
hrn_tile,bench_window_start_ns,50
hrn_tile,cell_area_um2,7283.29
hrn_tile,core_area_um2,10543.5
hrn_tile,die_area_um2,10998.1
hrn_tile,excepted_endpoints,0
hrn_tile,exceptions,2
hrn_tile,hold_slack_ns,0.000156
hrn_tile,period_ns,0.64
hrn_tile,power_mw,78.9969
hrn_tile,setup_slack_ns,0.004615
hrn_tile,synth_cells,38730
hrn_tile,timed_endpoints,39744
hrn_tile,wire_length_um,471864
hrn_top,bench_egress_gbps,6400
hrn_top,bench_latency_cycles,8
hrn_top,bench_window_end_ns,705
hrn_top,bench_window_start_ns,50
hrn_top,cell_area_um2,15926.7
hrn_top,core_area_um2,116867
hrn_top,die_area_um2,118858
hrn_top,excepted_endpoints,4
hrn_top,exceptions,8
hrn_top,hold_slack_ns,0.000883
hrn_top,max_delays_ns,7.896
hrn_top,period_ns,0.64
hrn_top,power_mw,766.908
hrn_top,setup_slack_ns,0.010672
hrn_top,synth_cells,74621
hrn_top,timed_endpoints,122808
hrn_top,wire_length_um,683064
