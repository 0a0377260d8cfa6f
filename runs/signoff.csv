name,figure,value
curlew_pimc,bench_cycles,46821
curlew_pimc,bench_latency_core_cycles,30
curlew_pimc,bench_rx_msps,265.67
curlew_pimc,bench_tx_msps,531.35
curlew_pimc,cell_area_um2,8941.9
curlew_pimc,core_area_um2,32941.3
curlew_pimc,die_area_um2,34562.1
curlew_pimc,die_aspect_ratio,1.50107
curlew_pimc,excepted_endpoints,712
curlew_pimc,exceptions,13
curlew_pimc,hold_slack_ns,0.007269
curlew_pimc,max_delays_ns,4.705
curlew_pimc,period_ns,0.941
curlew_pimc,power_mw,47.8361
curlew_pimc,setup_slack_ns,0.129243
curlew_pimc,synth_cells,63364
curlew_pimc,timed_endpoints,30661
curlew_pimc,wire_length_um,393233
curlew_pimc_eco,bench_cycles,46875
curlew_pimc_eco,bench_latency_core_cycles,30
curlew_pimc_eco,bench_rx_msps,307.2
curlew_pimc_eco,bench_tx_msps,614.4
curlew_pimc_eco,cell_area_um2,8941.9
curlew_pimc_eco,core_area_um2,32941.3
curlew_pimc_eco,die_area_um2,34562.1
curlew_pimc_eco,die_aspect_ratio,1.50107
curlew_pimc_eco,excepted_endpoints,712
curlew_pimc_eco,exceptions,13
curlew_pimc_eco,hold_slack_ns,0.007269
curlew_pimc_eco,max_delays_ns,4.069
curlew_pimc_eco,period_ns,0.8138
curlew_pimc_eco,power_mw,55.0261
curlew_pimc_eco,setup_slack_ns,0.005843
curlew_pimc_eco,synth_cells,63364
curlew_pimc_eco,timed_endpoints,30661
curlew_pimc_eco,wire_length_um,393235
curlew_pimc_fast,bench_cycles,46875
curlew_pimc_fast,bench_latency_core_cycles,30
curlew_pimc_fast,bench_rx_msps,307.2
curlew_pimc_fast,bench_tx_msps,614.4
curlew_pimc_fast,cell_area_um2,8941.9
curlew_pimc_fast,core_area_um2,32941.3
curlew_pimc_fast,die_area_um2,34562.1
curlew_pimc_fast,die_aspect_ratio,1.50107
curlew_pimc_fast,excepted_endpoints,712
curlew_pimc_fast,exceptions,13
curlew_pimc_fast,hold_slack_ns,0.007269
curlew_pimc_fast,max_delays_ns,4.069
curlew_pimc_fast,period_ns,0.8138
curlew_pimc_fast,power_mw,55.0258
curlew_pimc_fast,setup_slack_ns,0.005843
curlew_pimc_fast,synth_cells,63364
curlew_pimc_fast,timed_endpoints,30661
curlew_pimc_fast,wire_length_um,393233
curlew_pimc_slim,bench_cycles,46821
curlew_pimc_slim,bench_latency_core_cycles,30
curlew_pimc_slim,bench_rx_msps,265.67
curlew_pimc_slim,bench_tx_msps,531.35
curlew_pimc_slim,cell_area_um2,8926.94
curlew_pimc_slim,core_area_um2,32755.4
curlew_pimc_slim,die_area_um2,34437.4
curlew_pimc_slim,die_aspect_ratio,2
curlew_pimc_slim,excepted_endpoints,712
curlew_pimc_slim,exceptions,13
curlew_pimc_slim,hold_slack_ns,0.008136
curlew_pimc_slim,max_delays_ns,4.705
curlew_pimc_slim,period_ns,0.941
curlew_pimc_slim,power_mw,47.938
curlew_pimc_slim,setup_slack_ns,0.015731
curlew_pimc_slim,synth_cells,63364
curlew_pimc_slim,timed_endpoints,30661
curlew_pimc_slim,wire_length_um,412170
curlew_pimc_slim_eco,bench_cycles,46821
curlew_pimc_slim_eco,bench_latency_core_cycles,30
curlew_pimc_slim_eco,bench_rx_msps,265.67
curlew_pimc_slim_eco,bench_tx_msps,531.35
curlew_pimc_slim_eco,cell_area_um2,8926.94
curlew_pimc_slim_eco,core_area_um2,32755.4
curlew_pimc_slim_eco,die_area_um2,34437.4
curlew_pimc_slim_eco,die_aspect_ratio,2
curlew_pimc_slim_eco,excepted_endpoints,712
curlew_pimc_slim_eco,exceptions,13
curlew_pimc_slim_eco,hold_slack_ns,0.008136
curlew_pimc_slim_eco,max_delays_ns,4.705
curlew_pimc_slim_eco,period_ns,0.941
curlew_pimc_slim_eco,power_mw,47.9383
curlew_pimc_slim_eco,setup_slack_ns,0.015731
curlew_pimc_slim_eco,synth_cells,63364
curlew_pimc_slim_eco,timed_endpoints,30661
curlew_pimc_slim_eco,wire_length_um,412178
