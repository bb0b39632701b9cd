name,figure,value
talus,bench_cycles,11301
talus,bench_hit_bundles_per_cycle,1
talus,bench_hit_phase_end_ns,8275
talus,bench_hit_phase_start_ns,4223
talus,bench_padding_stream_bundles_per_cycle,1
talus,bench_redirect_latency_cycles,6
talus,bench_two_line_bundles_per_cycle,1
talus,cell_area_um2,9161.34
talus,core_area_um2,68242.8
talus,die_area_um2,70581.2
talus,excepted_endpoints,94
talus,exceptions,15
talus,hold_slack_ns,0.002001
talus,max_delays_ns,1.176
talus,period_ns,1.176
talus,power_mw,145.488
talus,setup_slack_ns,0.009335
talus,synth_cells,51226
talus,timed_endpoints,48518
talus,wire_length_um,936416
talus_revb,bench_cycles,11301
talus_revb,bench_hit_bundles_per_cycle,1
talus_revb,bench_hit_phase_end_ns,8275
talus_revb,bench_hit_phase_start_ns,4223
talus_revb,bench_padding_stream_bundles_per_cycle,1
talus_revb,bench_redirect_latency_cycles,6
talus_revb,bench_two_line_bundles_per_cycle,1
talus_revb,cell_area_um2,9106.92
talus_revb,core_area_um2,68242.8
talus_revb,die_area_um2,70581.2
talus_revb,eco_cells,338
talus_revb,excepted_endpoints,94
talus_revb,exceptions,15
talus_revb,hold_slack_ns,0.003843
talus_revb,max_delays_ns,1.176
talus_revb,period_ns,1.176
talus_revb,power_mw,145.59
talus_revb,setup_slack_ns,0.000883
talus_revb,synth_cells,51194
talus_revb,timed_endpoints,48496
talus_revb,wire_length_um,954499
