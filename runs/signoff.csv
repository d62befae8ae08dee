name,figure,value
lz4_append_engine,bench_decode_bytes_per_cycle,22.47
lz4_append_engine,bench_lookup_latency_cycles,11
lz4_append_engine,bench_rehash_cycles,14979
lz4_append_engine,cell_area_um2,21541.1
lz4_append_engine,core_area_um2,112086
lz4_append_engine,die_area_um2,113603
lz4_append_engine,excepted_endpoints,212
lz4_append_engine,exceptions,8
lz4_append_engine,hold_slack_ns,0.011505
lz4_append_engine,max_delays_ns,10.909
lz4_append_engine,period_ns,0.909
lz4_append_engine,power_mw,133.921
lz4_append_engine,setup_slack_ns,0.010183
lz4_append_engine,synth_cells,124699
lz4_append_engine,timed_endpoints,90492
lz4_append_engine,wire_length_um,1.89143e+06
