name,figure,value
kokanee_txc,bench_cycles,2156
kokanee_txc,bench_hit_latency_cycles,10
kokanee_txc,bench_hit_quads_per_kcycle,1000
kokanee_txc,bench_stream_end_ns,1974
kokanee_txc,bench_stream_start_ns,840
kokanee_txc,cell_area_um2,8923.67
kokanee_txc,core_area_um2,44939.1
kokanee_txc,die_area_um2,45878.7
kokanee_txc,excepted_endpoints,0
kokanee_txc,exceptions,2
kokanee_txc,hold_slack_ns,0.008615
kokanee_txc,period_ns,0.937
kokanee_txc,power_mw,88.1988
kokanee_txc,setup_slack_ns,0.004656
kokanee_txc,synth_cells,48955
kokanee_txc,timed_endpoints,55822
kokanee_txc,wire_length_um,493236
