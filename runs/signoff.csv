name,figure,value
autofocus,bench_line_cycles,520
autofocus,bench_pass_cycles,1186
autofocus,bench_tile_overhead_cycles,10549
autofocus,cell_area_um2,640258
autofocus,core_area_um2,4.26659e+06
autofocus,die_area_um2,4.35622e+06
autofocus,excepted_endpoints,2882
autofocus,exceptions,8
autofocus,hold_slack_ns,0.014211
autofocus,max_delays_ns,12.5
autofocus,period_ns,12.5
autofocus,power_mw,152.046
autofocus,setup_slack_ns,-4.24819
autofocus,synth_cells,53343
autofocus,timed_endpoints,58664
autofocus,wire_length_um,5.00649e+06
