name,figure,value
dlrx,bench_peak_flit_interval_cycles,2
dlrx,bench_release_latency_cycles,10
dlrx,cell_area_um2,7765.16
dlrx,core_area_um2,24033.1
dlrx,die_area_um2,24748.1
dlrx,excepted_endpoints,6142
dlrx,exceptions,26
dlrx,hold_slack_ns,0.004075
dlrx,max_delays_ns,12.159
dlrx,period_ns,0.909
dlrx,power_mw,52.7724
dlrx,setup_slack_ns,0.059857
dlrx,synth_cells,26408
dlrx,timed_endpoints,48617
dlrx,wire_length_um,381737
