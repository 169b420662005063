name,figure,value
prs_tile,bench_load_end_ns,1659
prs_tile,bench_load_start_ns,135
prs_tile,bench_lookup_round_trip_cycles,5
prs_tile,cell_area_um2,2764.02
prs_tile,core_area_um2,5188.73
prs_tile,die_area_um2,5515.44
prs_tile,excepted_endpoints,0
prs_tile,exceptions,1
prs_tile,hold_slack_ns,0.007484
prs_tile,period_ns,0.8889
prs_tile,power_mw,2.27171
prs_tile,setup_slack_ns,0.028184
prs_tile,synth_cells,12648
prs_tile,timed_endpoints,21267
prs_tile,wire_length_um,121118
prs_top,bench_load_end_ns,5021
prs_top,bench_load_start_ns,3243
prs_top,bench_lookup_round_trip_cycles,5
prs_top,bench_mixed_drops,164
prs_top,bench_order_back_to_back_waves,667
prs_top,bench_order_dual_retires,908
prs_top,bench_sustained_drops,0
prs_top,bench_sustained_packets_per_kcycle,1290
prs_top,bench_table_write_response_cycles,16
prs_top,cell_area_um2,8790.28
prs_top,core_area_um2,41317.2
prs_top,die_area_um2,88887.9
prs_top,excepted_endpoints,15
prs_top,exceptions,6
prs_top,hold_slack_ns,0.008321
prs_top,max_delays_ns,0.8889
prs_top,period_ns,0.8889
prs_top,power_mw,102.211
prs_top,setup_slack_ns,0.053156
prs_top,synth_cells,27116
prs_top,timed_endpoints,65294
prs_top,wire_length_um,1.52878e+06
