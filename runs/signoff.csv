name,figure,value
kokanee_txc,bench_cycles,2156
kokanee_txc,bench_hit_latency_cycles,10
kokanee_txc,bench_hit_quads_per_kcycle,1000
kokanee_txc,bench_stream_end_ns,1974
kokanee_txc,bench_stream_start_ns,840
kokanee_txc,cell_area_um2,8743.84
kokanee_txc,core_area_um2,44939.1
kokanee_txc,die_area_um2,45878.7
kokanee_txc,excepted_endpoints,0
kokanee_txc,exceptions,2
kokanee_txc,hold_slack_ns,0.006266
kokanee_txc,period_ns,0.937
kokanee_txc,power_mw,83.4444
kokanee_txc,setup_slack_ns,0.004163
kokanee_txc,synth_cells,49264
kokanee_txc,timed_endpoints,55828
kokanee_txc,wire_length_um,495284
kokanee_txc_1200,bench_cycles,2156
kokanee_txc_1200,bench_hit_latency_cycles,10
kokanee_txc_1200,bench_hit_quads_per_kcycle,1000
kokanee_txc_1200,bench_stream_end_ns,1755
kokanee_txc_1200,bench_stream_start_ns,747
kokanee_txc_1200,cell_area_um2,8821.89
kokanee_txc_1200,core_area_um2,44939.1
kokanee_txc_1200,die_area_um2,45878.7
kokanee_txc_1200,excepted_endpoints,0
kokanee_txc_1200,exceptions,2
kokanee_txc_1200,hold_slack_ns,0.005633
kokanee_txc_1200,period_ns,0.833
kokanee_txc_1200,power_mw,93.9428
kokanee_txc_1200,setup_slack_ns,0.003023
kokanee_txc_1200,synth_cells,49934
kokanee_txc_1200,timed_endpoints,55908
kokanee_txc_1200,wire_length_um,496756
kokanee_txc_32k,bench_cycles,2284
kokanee_txc_32k,bench_hit_latency_cycles,10
kokanee_txc_32k,bench_hit_quads_per_kcycle,1000
kokanee_txc_32k,bench_stream_end_ns,2093
kokanee_txc_32k,bench_stream_start_ns,960
kokanee_txc_32k,cell_area_um2,9248.84
kokanee_txc_32k,core_area_um2,63382.2
kokanee_txc_32k,die_area_um2,64497.3
kokanee_txc_32k,excepted_endpoints,0
kokanee_txc_32k,exceptions,2
kokanee_txc_32k,hold_slack_ns,0.004653
kokanee_txc_32k,period_ns,0.937
kokanee_txc_32k,power_mw,84.9194
kokanee_txc_32k,setup_slack_ns,0.004027
kokanee_txc_32k,synth_cells,49874
kokanee_txc_32k,timed_endpoints,57168
kokanee_txc_32k,wire_length_um,657761
kokanee_txc_bc1_rgb,bench_cycles,2156
kokanee_txc_bc1_rgb,bench_hit_latency_cycles,10
kokanee_txc_bc1_rgb,bench_hit_quads_per_kcycle,1000
kokanee_txc_bc1_rgb,bench_stream_end_ns,1974
kokanee_txc_bc1_rgb,bench_stream_start_ns,840
kokanee_txc_bc1_rgb,cell_area_um2,8758.13
kokanee_txc_bc1_rgb,core_area_um2,44939.1
kokanee_txc_bc1_rgb,die_area_um2,45878.7
kokanee_txc_bc1_rgb,excepted_endpoints,0
kokanee_txc_bc1_rgb,exceptions,2
kokanee_txc_bc1_rgb,hold_slack_ns,0.002994
kokanee_txc_bc1_rgb,period_ns,0.937
kokanee_txc_bc1_rgb,power_mw,83.4885
kokanee_txc_bc1_rgb,setup_slack_ns,0.004163
kokanee_txc_bc1_rgb,synth_cells,49274
kokanee_txc_bc1_rgb,timed_endpoints,55908
kokanee_txc_bc1_rgb,wire_length_um,496300
