name,figure,value
autofocus,bench_line_cycles,520
autofocus,bench_pass_cycles,1186
autofocus,bench_tile_overhead_cycles,10549
autofocus,cell_area_um2,646319
autofocus,core_area_um2,4.26659e+06
autofocus,die_area_um2,4.35622e+06
autofocus,excepted_endpoints,2886
autofocus,exceptions,8
autofocus,hold_slack_ns,0.015945
autofocus,max_delays_ns,12.5
autofocus,period_ns,12.5
autofocus,power_mw,151.904
autofocus,setup_slack_ns,-3.77903
autofocus,synth_cells,53344
autofocus,timed_endpoints,58673
autofocus,wire_length_um,5.04648e+06
