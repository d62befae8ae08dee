name,figure,value
lz4_append_engine,bench_decode_bytes_per_cycle,22.57
lz4_append_engine,bench_lookup_latency_cycles,11
lz4_append_engine,bench_rehash_cycles,14979
lz4_append_engine,cell_area_um2,23517.3
lz4_append_engine,core_area_um2,115409
lz4_append_engine,die_area_um2,116929
lz4_append_engine,excepted_endpoints,212
lz4_append_engine,exceptions,8
lz4_append_engine,hold_slack_ns,0.008134
lz4_append_engine,max_delays_ns,10.909
lz4_append_engine,period_ns,0.909
lz4_append_engine,power_mw,136.759
lz4_append_engine,setup_slack_ns,0.010647
lz4_append_engine,synth_cells,134957
lz4_append_engine,timed_endpoints,97802
lz4_append_engine,wire_length_um,2.04208e+06
