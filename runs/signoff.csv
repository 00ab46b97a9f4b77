name,figure,value
hce,bench_cycles,6740
hce,bench_rx_headers_per_kcycle,1000
hce,bench_tx_headers_per_kcycle,1000
hce,bench_workload_window_end_ns,3999
hce,bench_workload_window_start_ns,1176
hce,cell_area_um2,9707.41
hce,core_area_um2,24604.5
hce,die_area_um2,25989.3
hce,excepted_endpoints,162
hce,exceptions,16
hce,hold_slack_ns,0.009754
hce,max_delays_ns,3.223
hce,period_ns,0.941
hce,power_mw,149.971
hce,setup_slack_ns,0.012211
hce,synth_cells,47689
hce,timed_endpoints,62196
hce,wire_length_um,525409
