name,figure,value
autofocus,bench_line_cycles,520
autofocus,bench_pass_cycles,1186
autofocus,bench_tile_overhead_cycles,10549
autofocus,cell_area_um2,660308
autofocus,core_area_um2,4.26659e+06
autofocus,die_area_um2,4.35622e+06
autofocus,excepted_endpoints,2928
autofocus,exceptions,12
autofocus,hold_slack_ns,0.024647
autofocus,max_delays_ns,12.5
autofocus,period_ns,12.5
autofocus,power_mw,156.113
autofocus,setup_slack_ns,-3.52546
autofocus,synth_cells,53444
autofocus,timed_endpoints,59142
autofocus,wire_length_um,5.16897e+06
