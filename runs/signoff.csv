name,figure,value
dlrx,bench_peak_flit_interval_cycles,2
dlrx,bench_release_latency_cycles,10
dlrx,cell_area_um2,7718.99
dlrx,core_area_um2,24033.1
dlrx,die_area_um2,24748.1
dlrx,excepted_endpoints,6282
dlrx,exceptions,26
dlrx,hold_slack_ns,0.003857
dlrx,max_delays_ns,12.159
dlrx,period_ns,0.909
dlrx,power_mw,51.6368
dlrx,setup_slack_ns,0.064366
dlrx,synth_cells,26279
dlrx,timed_endpoints,48667
dlrx,wire_length_um,345125
dlrx-eco1,bench_peak_flit_interval_cycles,2
dlrx-eco1,bench_release_latency_cycles,10
dlrx-eco1,cell_area_um2,7773.6
dlrx-eco1,core_area_um2,24033.1
dlrx-eco1,die_area_um2,24748.1
dlrx-eco1,excepted_endpoints,6176
dlrx-eco1,exceptions,26
dlrx-eco1,hold_slack_ns,0.004019
dlrx-eco1,max_delays_ns,12.159
dlrx-eco1,period_ns,0.909
dlrx-eco1,power_mw,52.7644
dlrx-eco1,setup_slack_ns,0.059857
dlrx-eco1,synth_cells,26450
dlrx-eco1,timed_endpoints,48634
dlrx-eco1,wire_length_um,383062
dlrx-eco2,bench_peak_flit_interval_cycles,2
dlrx-eco2,bench_release_latency_cycles,10
dlrx-eco2,cell_area_um2,7718.99
dlrx-eco2,core_area_um2,24033.1
dlrx-eco2,die_area_um2,24748.1
dlrx-eco2,excepted_endpoints,6314
dlrx-eco2,exceptions,26
dlrx-eco2,hold_slack_ns,0.003857
dlrx-eco2,max_delays_ns,12.159
dlrx-eco2,period_ns,0.909
dlrx-eco2,power_mw,51.6171
dlrx-eco2,setup_slack_ns,0.064366
dlrx-eco2,synth_cells,26436
dlrx-eco2,timed_endpoints,48683
dlrx-eco2,wire_length_um,345495
