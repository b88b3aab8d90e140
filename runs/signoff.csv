name,figure,value
kokanee_txc,bench_cycles,2156
kokanee_txc,bench_hit_latency_cycles,10
kokanee_txc,bench_hit_quads_per_kcycle,1000
kokanee_txc,bench_stream_end_ns,1974
kokanee_txc,bench_stream_start_ns,840
kokanee_txc,cell_area_um2,8977.11
kokanee_txc,core_area_um2,44939.1
kokanee_txc,die_area_um2,45878.7
kokanee_txc,excepted_endpoints,0
kokanee_txc,exceptions,2
kokanee_txc,hold_slack_ns,0.008279
kokanee_txc,period_ns,0.937
kokanee_txc,power_mw,83.959
kokanee_txc,setup_slack_ns,0.004295
kokanee_txc,synth_cells,49171
kokanee_txc,timed_endpoints,55828
kokanee_txc,wire_length_um,500158
kokanee_txc_1200,bench_cycles,2156
kokanee_txc_1200,bench_hit_latency_cycles,10
kokanee_txc_1200,bench_hit_quads_per_kcycle,1000
kokanee_txc_1200,bench_stream_end_ns,1755
kokanee_txc_1200,bench_stream_start_ns,747
kokanee_txc_1200,cell_area_um2,9025.84
kokanee_txc_1200,core_area_um2,44939.1
kokanee_txc_1200,die_area_um2,45878.7
kokanee_txc_1200,excepted_endpoints,0
kokanee_txc_1200,exceptions,2
kokanee_txc_1200,hold_slack_ns,0.00853
kokanee_txc_1200,period_ns,0.833
kokanee_txc_1200,power_mw,94.7355
kokanee_txc_1200,setup_slack_ns,0.004548
kokanee_txc_1200,synth_cells,49871
kokanee_txc_1200,timed_endpoints,55908
kokanee_txc_1200,wire_length_um,506055
kokanee_txc_32k,bench_cycles,2284
kokanee_txc_32k,bench_hit_latency_cycles,10
kokanee_txc_32k,bench_hit_quads_per_kcycle,1000
kokanee_txc_32k,bench_stream_end_ns,2093
kokanee_txc_32k,bench_stream_start_ns,960
kokanee_txc_32k,cell_area_um2,9273.57
kokanee_txc_32k,core_area_um2,63382.2
kokanee_txc_32k,die_area_um2,64497.3
kokanee_txc_32k,excepted_endpoints,0
kokanee_txc_32k,exceptions,2
kokanee_txc_32k,hold_slack_ns,0.005694
kokanee_txc_32k,period_ns,0.937
kokanee_txc_32k,power_mw,85.3791
kokanee_txc_32k,setup_slack_ns,0.00401
kokanee_txc_32k,synth_cells,49913
kokanee_txc_32k,timed_endpoints,57168
kokanee_txc_32k,wire_length_um,662415
kokanee_txc_bc1_rgb,bench_cycles,2156
kokanee_txc_bc1_rgb,bench_hit_latency_cycles,10
kokanee_txc_bc1_rgb,bench_hit_quads_per_kcycle,1000
kokanee_txc_bc1_rgb,bench_stream_end_ns,1974
kokanee_txc_bc1_rgb,bench_stream_start_ns,840
kokanee_txc_bc1_rgb,cell_area_um2,8989.01
kokanee_txc_bc1_rgb,core_area_um2,44939.1
kokanee_txc_bc1_rgb,die_area_um2,45878.7
kokanee_txc_bc1_rgb,excepted_endpoints,0
kokanee_txc_bc1_rgb,exceptions,2
kokanee_txc_bc1_rgb,hold_slack_ns,0.007513
kokanee_txc_bc1_rgb,period_ns,0.937
kokanee_txc_bc1_rgb,power_mw,83.9935
kokanee_txc_bc1_rgb,setup_slack_ns,0.004295
kokanee_txc_bc1_rgb,synth_cells,49316
kokanee_txc_bc1_rgb,timed_endpoints,55908
kokanee_txc_bc1_rgb,wire_length_um,501016
