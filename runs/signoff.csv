name,figure,value
prs_tile,bench_load_end_ns,1665
prs_tile,bench_load_start_ns,136
prs_tile,bench_lookup_round_trip_cycles,5
prs_tile,cell_area_um2,2777.58
prs_tile,core_area_um2,5188.73
prs_tile,die_area_um2,5515.44
prs_tile,excepted_endpoints,0
prs_tile,exceptions,2
prs_tile,hold_slack_ns,0.004751
prs_tile,period_ns,0.8889
prs_tile,power_mw,2.21208
prs_tile,setup_slack_ns,0.024029
prs_tile,synth_cells,12849
prs_tile,timed_endpoints,17092
prs_tile,wire_length_um,120244
prs_top,bench_load_end_ns,5021
prs_top,bench_load_start_ns,3243
prs_top,bench_lookup_round_trip_cycles,5
prs_top,bench_mixed_drops,197
prs_top,bench_order_back_to_back_waves,588
prs_top,bench_order_dual_retires,849
prs_top,bench_sustained_packets_per_kcycle,1270
prs_top,bench_table_write_response_cycles,16
prs_top,cell_area_um2,8726.92
prs_top,core_area_um2,41317.2
prs_top,die_area_um2,88887.9
prs_top,excepted_endpoints,15
prs_top,exceptions,7
prs_top,hold_slack_ns,0.007803
prs_top,max_delays_ns,0.8889
prs_top,period_ns,0.8889
prs_top,power_mw,101.83
prs_top,setup_slack_ns,0.056416
prs_top,synth_cells,26452
prs_top,timed_endpoints,55987
prs_top,wire_length_um,1.63087e+06
