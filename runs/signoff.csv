name,figure,value
scutum_attn,bench_block_cycles_over,0
scutum_attn,bench_blocks_measured,154
scutum_attn,bench_cycles,48948
scutum_attn,bench_offset_blocks_measured,48
scutum_attn,bench_query_block_cycles_over,0
scutum_attn,bench_query_blocks_measured,37
scutum_attn,bench_restart_latency_max,422
scutum_attn,bench_restart_latency_min,357
scutum_attn,cell_area_um2,11846
scutum_attn,core_area_um2,28145.1
scutum_attn,die_area_um2,28889.8
scutum_attn,excepted_endpoints,232
scutum_attn,exceptions,9
scutum_attn,hold_slack_ns,0.002025
scutum_attn,max_delays_ns,1.176
scutum_attn,period_ns,1.176
scutum_attn,power_mw,48.8182
scutum_attn,setup_slack_ns,0.085749
scutum_attn,synth_cells,72794
scutum_attn,timed_endpoints,67917
scutum_attn,wire_length_um,452797
scutum_attn_eco,bench_block_cycles_over,0
scutum_attn_eco,bench_blocks_measured,154
scutum_attn_eco,bench_cycles,48948
scutum_attn_eco,bench_offset_blocks_measured,48
scutum_attn_eco,bench_query_block_cycles_over,0
scutum_attn_eco,bench_query_blocks_measured,37
scutum_attn_eco,bench_restart_latency_max,422
scutum_attn_eco,bench_restart_latency_min,357
scutum_attn_eco,cell_area_um2,11625.6
scutum_attn_eco,core_area_um2,28145.1
scutum_attn_eco,die_area_um2,28889.8
scutum_attn_eco,excepted_endpoints,232
scutum_attn_eco,exceptions,10
scutum_attn_eco,hold_slack_ns,0.001148
scutum_attn_eco,max_delays_ns,1.176
scutum_attn_eco,period_ns,1.176
scutum_attn_eco,power_mw,48.6623
scutum_attn_eco,setup_slack_ns,0.088912
scutum_attn_eco,synth_cells,72794
scutum_attn_eco,timed_endpoints,54600
scutum_attn_eco,wire_length_um,445866
