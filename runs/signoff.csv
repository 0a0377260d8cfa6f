name,figure,value
curlew_pimc,bench_cycles,46821
curlew_pimc,bench_latency_core_cycles,30
curlew_pimc,bench_rx_msps,265.67
curlew_pimc,bench_tx_msps,531.35
curlew_pimc,cell_area_um2,8858.39
curlew_pimc,core_area_um2,32941.3
curlew_pimc,die_area_um2,34562.1
curlew_pimc,die_aspect_ratio,1.50107
curlew_pimc,excepted_endpoints,708
curlew_pimc,exceptions,13
curlew_pimc,hold_slack_ns,0.008002
curlew_pimc,max_delays_ns,4.705
curlew_pimc,period_ns,0.941
curlew_pimc,power_mw,47.5523
curlew_pimc,setup_slack_ns,0.004505
curlew_pimc,synth_cells,63377
curlew_pimc,timed_endpoints,30641
curlew_pimc,wire_length_um,386749
curlew_pimc_eco,bench_cycles,46821
curlew_pimc_eco,bench_latency_core_cycles,30
curlew_pimc_eco,bench_rx_msps,265.67
curlew_pimc_eco,bench_tx_msps,531.35
curlew_pimc_eco,cell_area_um2,8858.39
curlew_pimc_eco,core_area_um2,32941.3
curlew_pimc_eco,die_area_um2,34562.1
curlew_pimc_eco,die_aspect_ratio,1.50107
curlew_pimc_eco,excepted_endpoints,708
curlew_pimc_eco,exceptions,13
curlew_pimc_eco,hold_slack_ns,0.008002
curlew_pimc_eco,max_delays_ns,4.705
curlew_pimc_eco,period_ns,0.941
curlew_pimc_eco,power_mw,47.5526
curlew_pimc_eco,setup_slack_ns,0.004505
curlew_pimc_eco,synth_cells,63377
curlew_pimc_eco,timed_endpoints,30641
curlew_pimc_eco,wire_length_um,386750
curlew_pimc_clip,bench_cycles,46821
curlew_pimc_clip,bench_latency_core_cycles,30
curlew_pimc_clip,bench_rx_msps,265.67
curlew_pimc_clip,bench_tx_msps,531.35
curlew_pimc_clip,cell_area_um2,8858.39
curlew_pimc_clip,core_area_um2,32941.3
curlew_pimc_clip,die_area_um2,34562.1
curlew_pimc_clip,die_aspect_ratio,1.50107
curlew_pimc_clip,excepted_endpoints,710
curlew_pimc_clip,exceptions,13
curlew_pimc_clip,hold_slack_ns,0.008002
curlew_pimc_clip,max_delays_ns,4.705
curlew_pimc_clip,period_ns,0.941
curlew_pimc_clip,power_mw,47.553
curlew_pimc_clip,setup_slack_ns,0.004531
curlew_pimc_clip,synth_cells,63336
curlew_pimc_clip,timed_endpoints,30646
curlew_pimc_clip,wire_length_um,387118
