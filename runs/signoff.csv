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
