name,figure,value
lz4_append_engine,bench_decode_bytes_per_cycle,22.57
lz4_append_engine,bench_lookup_latency_cycles,11
lz4_append_engine,bench_rehash_cycles,14979
lz4_append_engine,cell_area_um2,23388
lz4_append_engine,core_area_um2,115409
lz4_append_engine,die_area_um2,116929
lz4_append_engine,excepted_endpoints,212
lz4_append_engine,exceptions,8
lz4_append_engine,hold_slack_ns,0.012433
lz4_append_engine,max_delays_ns,10.909
lz4_append_engine,period_ns,0.909
lz4_append_engine,power_mw,136.368
lz4_append_engine,setup_slack_ns,0.012428
lz4_append_engine,synth_cells,134889
lz4_append_engine,timed_endpoints,97800
lz4_append_engine,wire_length_um,2.01028e+06
