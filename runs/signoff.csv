name,figure,value
bba_tile,bench_cycles,13860
bba_tile,bench_mac_rate_pct,99.01
bba_tile,cell_area_um2,13876.9
bba_tile,core_area_um2,151214
bba_tile,die_area_um2,153002
bba_tile,excepted_endpoints,270
bba_tile,exceptions,26
bba_tile,hold_slack_ns,0.011135
bba_tile,max_delays_ns,19.1553
bba_tile,period_ns,8.138
bba_tile,power_mw,299.129
bba_tile,setup_slack_ns,0.02132
bba_tile,synth_cells,56856
bba_tile,timed_endpoints,75800
bba_tile,wire_length_um,1.0062e+06
stream_unit,bench_cycles,13860
stream_unit,bench_mac_rate_pct,99.01
stream_unit,cell_area_um2,2705.39
stream_unit,core_area_um2,11088.6
stream_unit,die_area_um2,11548.4
stream_unit,excepted_endpoints,0
stream_unit,exceptions,4
stream_unit,hold_slack_ns,0.003474
stream_unit,period_ns,1.01725
stream_unit,power_mw,34.0452
stream_unit,setup_slack_ns,0.002965
stream_unit,synth_cells,13036
stream_unit,timed_endpoints,15620
stream_unit,wire_length_um,119224
