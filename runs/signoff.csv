name,figure,value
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
