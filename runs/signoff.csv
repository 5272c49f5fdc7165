name,figure,value
autofocus,bench_line_cycles,520
autofocus,bench_pass_cycles,1186
autofocus,bench_tile_overhead_cycles,10549
autofocus,cell_area_um2,659264
autofocus,core_area_um2,4.26659e+06
autofocus,die_area_um2,4.35622e+06
autofocus,excepted_endpoints,2902
autofocus,exceptions,12
autofocus,hold_slack_ns,0.039476
autofocus,max_delays_ns,12.5
autofocus,period_ns,12.5
autofocus,power_mw,155.359
autofocus,setup_slack_ns,-0.993016
autofocus,synth_cells,53344
autofocus,timed_endpoints,58867
autofocus,wire_length_um,5.18325e+06
autofocus-handshake,bench_line_cycles,520
autofocus-handshake,bench_pass_cycles,1186
autofocus-handshake,bench_tile_overhead_cycles,10549
autofocus-handshake,cell_area_um2,660939
autofocus-handshake,core_area_um2,4.26659e+06
autofocus-handshake,die_area_um2,4.35622e+06
autofocus-handshake,excepted_endpoints,2926
autofocus-handshake,exceptions,12
autofocus-handshake,hold_slack_ns,0.039476
autofocus-handshake,max_delays_ns,12.5
autofocus-handshake,period_ns,12.5
autofocus-handshake,power_mw,155.576
autofocus-handshake,setup_slack_ns,-0.991932
autofocus-handshake,synth_cells,53444
autofocus-handshake,timed_endpoints,59135
autofocus-handshake,wire_length_um,5.19287e+06
