name,figure,value
talus,bench_cycles,11301
talus,bench_hit_bundles_per_cycle,1
talus,bench_hit_phase_end_ns,8275
talus,bench_hit_phase_start_ns,4223
talus,bench_padding_stream_bundles_per_cycle,1
talus,bench_redirect_latency_cycles,6
talus,bench_two_line_bundles_per_cycle,1
talus,cell_area_um2,9064.08
talus,core_area_um2,68242.8
talus,die_area_um2,70581.2
talus,excepted_endpoints,94
talus,exceptions,15
talus,hold_slack_ns,0.004209
talus,max_delays_ns,1.176
talus,period_ns,1.176
talus,power_mw,144.999
talus,setup_slack_ns,0.005619
talus,synth_cells,51194
talus,timed_endpoints,48496
talus,wire_length_um,923211
