name,figure,value
lz4_append_engine,bench_decode_bytes_per_cycle,20.28
lz4_append_engine,bench_lookup_latency_cycles,11
lz4_append_engine,bench_rehash_cycles,14979
lz4_append_engine,cell_area_um2,14818.8
lz4_append_engine,core_area_um2,96286
lz4_append_engine,die_area_um2,97690.6
lz4_append_engine,excepted_endpoints,212
lz4_append_engine,exceptions,8
lz4_append_engine,hold_slack_ns,0.002258
lz4_append_engine,max_delays_ns,10.909
lz4_append_engine,period_ns,0.909
lz4_append_engine,power_mw,122.652
lz4_append_engine,setup_slack_ns,0.043038
lz4_append_engine,synth_cells,89525
lz4_append_engine,timed_endpoints,68724
lz4_append_engine,wire_length_um,1.39445e+06
