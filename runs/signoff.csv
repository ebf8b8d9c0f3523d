name,figure,value
wcb,bench_core_cycles_per_line,2
wcb,bench_media_cycles_per_block,8
wcb,bench_stream_end_ns,6390
wcb,bench_stream_start_ns,134
wcb,cell_area_um2,8138.94
wcb,core_area_um2,60746.1
wcb,die_area_um2,62938.9
wcb,excepted_endpoints,154
wcb,exceptions,8
wcb,hold_slack_ns,0.010348
wcb,max_delays_ns,1
wcb,period_ns,1.111
wcb,power_mw,117.237
wcb,setup_slack_ns,0.060957
wcb,synth_cells,44168
wcb,timed_endpoints,55592
wcb,wire_length_um,981870
wcb_128,bench_core_cycles_per_line,2
wcb_128,bench_media_cycles_per_block,8
wcb_128,bench_stream_end_ns,6408
wcb_128,bench_stream_start_ns,152
wcb_128,cell_area_um2,8599.75
wcb_128,core_area_um2,61837.9
wcb_128,die_area_um2,64049.4
wcb_128,excepted_endpoints,154
wcb_128,exceptions,8
wcb_128,hold_slack_ns,0.007226
wcb_128,max_delays_ns,1
wcb_128,period_ns,1.111
wcb_128,power_mw,117.797
wcb_128,setup_slack_ns,0.090453
wcb_128,synth_cells,47245
wcb_128,timed_endpoints,57860
wcb_128,wire_length_um,1.02816e+06
wcb_950,bench_core_cycles_per_line,2
wcb_950,bench_media_cycles_per_block,8
wcb_950,bench_stream_end_ns,6074
wcb_950,bench_stream_start_ns,144
wcb_950,cell_area_um2,8627.86
wcb_950,core_area_um2,61837.9
wcb_950,die_area_um2,64049.4
wcb_950,excepted_endpoints,154
wcb_950,exceptions,8
wcb_950,hold_slack_ns,0.01272
wcb_950,max_delays_ns,1
wcb_950,period_ns,1.0526
wcb_950,power_mw,121.914
wcb_950,setup_slack_ns,0.048065
wcb_950,synth_cells,47197
wcb_950,timed_endpoints,57860
wcb_950,wire_length_um,1.03914e+06
wcb_metal,bench_core_cycles_per_line,2
wcb_metal,bench_media_cycles_per_block,8
wcb_metal,bench_stream_end_ns,6074
wcb_metal,bench_stream_start_ns,144
wcb_metal,cell_area_um2,8720.91
wcb_metal,core_area_um2,61837.9
wcb_metal,die_area_um2,64049.4
wcb_metal,excepted_endpoints,154
wcb_metal,exceptions,8
wcb_metal,hold_slack_ns,0.010995
wcb_metal,max_delays_ns,1
wcb_metal,period_ns,1.0526
wcb_metal,power_mw,122.129
wcb_metal,setup_slack_ns,0.05287
wcb_metal,synth_cells,47197
wcb_metal,timed_endpoints,57860
wcb_metal,wire_length_um,1.03951e+06
wcb_spare,bench_core_cycles_per_line,2
wcb_spare,bench_media_cycles_per_block,8
wcb_spare,bench_stream_end_ns,6074
wcb_spare,bench_stream_start_ns,144
wcb_spare,cell_area_um2,8720.91
wcb_spare,core_area_um2,61837.9
wcb_spare,die_area_um2,64049.4
wcb_spare,excepted_endpoints,154
wcb_spare,exceptions,8
wcb_spare,hold_slack_ns,0.010995
wcb_spare,max_delays_ns,1
wcb_spare,period_ns,1.0526
wcb_spare,power_mw,122.129
wcb_spare,setup_slack_ns,0.05287
wcb_spare,synth_cells,47197
wcb_spare,timed_endpoints,57860
wcb_spare,wire_length_um,1.0395e+06
