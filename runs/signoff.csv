name,figure,value
aeq,bench_filter_latency_cycles,5
aeq,bench_sustained_end_ns,10094
aeq,bench_sustained_start_ns,7094
aeq,bench_symbols_per_cycle,1
aeq,bench_update_latency_cycles,13
aeq,cell_area_um2,9038.14
aeq,core_area_um2,19654.8
aeq,die_area_um2,20282.4
aeq,excepted_endpoints,1536
aeq,exceptions,8
aeq,hold_slack_ns,0.011247
aeq,max_delays_ns,1.5
aeq,period_ns,1
aeq,power_mw,40.865
aeq,setup_slack_ns,0.048148
aeq,synth_cells,52242
aeq,timed_endpoints,40554
aeq,wire_length_um,375501
aeq_1200,bench_filter_latency_cycles,5
aeq_1200,bench_sustained_end_ns,9201
aeq_1200,bench_sustained_start_ns,6699
aeq_1200,bench_symbols_per_cycle,1
aeq_1200,bench_update_latency_cycles,13
aeq_1200,cell_area_um2,9222.21
aeq_1200,core_area_um2,19654.8
aeq_1200,die_area_um2,20282.4
aeq_1200,excepted_endpoints,1552
aeq_1200,exceptions,8
aeq_1200,hold_slack_ns,0.01009
aeq_1200,max_delays_ns,1.2495
aeq_1200,period_ns,0.833
aeq_1200,power_mw,48.4306
aeq_1200,setup_slack_ns,0.024885
aeq_1200,synth_cells,53666
aeq_1200,timed_endpoints,40670
aeq_1200,wire_length_um,394246
aeq_1200_eco2,bench_filter_latency_cycles,5
aeq_1200_eco2,bench_sustained_end_ns,9201
aeq_1200_eco2,bench_sustained_start_ns,6699
aeq_1200_eco2,bench_symbols_per_cycle,1
aeq_1200_eco2,bench_update_latency_cycles,13
aeq_1200_eco2,cell_area_um2,9225.42
aeq_1200_eco2,core_area_um2,19654.8
aeq_1200_eco2,die_area_um2,20282.4
aeq_1200_eco2,excepted_endpoints,1560
aeq_1200_eco2,exceptions,8
aeq_1200_eco2,hold_slack_ns,0.010088
aeq_1200_eco2,max_delays_ns,1.2495
aeq_1200_eco2,period_ns,0.833
aeq_1200_eco2,power_mw,48.4378
aeq_1200_eco2,setup_slack_ns,0.024885
aeq_1200_eco2,synth_cells,51469
aeq_1200_eco2,timed_endpoints,40682
aeq_1200_eco2,wire_length_um,394431
aeq_1200b,bench_filter_latency_cycles,5
aeq_1200b,bench_sustained_end_ns,9201
aeq_1200b,bench_sustained_start_ns,6699
aeq_1200b,bench_symbols_per_cycle,1
aeq_1200b,bench_update_latency_cycles,13
aeq_1200b,cell_area_um2,8982.53
aeq_1200b,core_area_um2,19654.8
aeq_1200b,die_area_um2,20282.4
aeq_1200b,excepted_endpoints,1560
aeq_1200b,exceptions,8
aeq_1200b,hold_slack_ns,0.011304
aeq_1200b,max_delays_ns,1.2495
aeq_1200b,period_ns,0.833
aeq_1200b,power_mw,33.8292
aeq_1200b,setup_slack_ns,0.007882
aeq_1200b,synth_cells,52333
aeq_1200b,timed_endpoints,38154
aeq_1200b,wire_length_um,369585
aeq_1200b_eco3,bench_filter_latency_cycles,5
aeq_1200b_eco3,bench_sustained_end_ns,9201
aeq_1200b_eco3,bench_sustained_start_ns,6699
aeq_1200b_eco3,bench_symbols_per_cycle,1
aeq_1200b_eco3,bench_update_latency_cycles,13
aeq_1200b_eco3,cell_area_um2,8982.53
aeq_1200b_eco3,core_area_um2,19654.8
aeq_1200b_eco3,die_area_um2,20282.4
aeq_1200b_eco3,excepted_endpoints,1564
aeq_1200b_eco3,exceptions,8
aeq_1200b_eco3,hold_slack_ns,0.011304
aeq_1200b_eco3,max_delays_ns,1.2495
aeq_1200b_eco3,period_ns,0.833
aeq_1200b_eco3,power_mw,33.8299
aeq_1200b_eco3,setup_slack_ns,0.008301
aeq_1200b_eco3,synth_cells,52352
aeq_1200b_eco3,timed_endpoints,38162
aeq_1200b_eco3,wire_length_um,370107
aeq_1200c,bench_filter_latency_cycles,5
aeq_1200c,bench_sustained_end_ns,9201
aeq_1200c,bench_sustained_start_ns,6699
aeq_1200c,bench_symbols_per_cycle,1
aeq_1200c,bench_update_latency_cycles,13
aeq_1200c,cell_area_um2,8989.43
aeq_1200c,core_area_um2,19654.8
aeq_1200c,die_area_um2,20282.4
aeq_1200c,excepted_endpoints,1564
aeq_1200c,exceptions,8
aeq_1200c,hold_slack_ns,0.011843
aeq_1200c,max_delays_ns,1.2495
aeq_1200c,period_ns,0.833
aeq_1200c,power_mw,34.2656
aeq_1200c,setup_slack_ns,0.020181
aeq_1200c,synth_cells,51893
aeq_1200c,timed_endpoints,38214
aeq_1200c,wire_length_um,374557
aeq_eco1,bench_filter_latency_cycles,5
aeq_eco1,bench_sustained_end_ns,10094
aeq_eco1,bench_sustained_start_ns,7094
aeq_eco1,bench_symbols_per_cycle,1
aeq_eco1,bench_update_latency_cycles,13
aeq_eco1,cell_area_um2,9043.41
aeq_eco1,core_area_um2,19654.8
aeq_eco1,die_area_um2,20282.4
aeq_eco1,excepted_endpoints,1552
aeq_eco1,exceptions,8
aeq_eco1,hold_slack_ns,0.011247
aeq_eco1,max_delays_ns,1.5
aeq_eco1,period_ns,1
aeq_eco1,power_mw,40.873
aeq_eco1,setup_slack_ns,0.048149
aeq_eco1,synth_cells,49597
aeq_eco1,timed_endpoints,40574
aeq_eco1,wire_length_um,375876
