name,figure,value
scutum_attn,bench_block_cycles_over,0
scutum_attn,bench_blocks_measured,126
scutum_attn,bench_cycles,24207
scutum_attn,cell_area_um2,15306.2
scutum_attn,core_area_um2,33122.3
scutum_attn,die_area_um2,33929.8
scutum_attn,excepted_endpoints,228
scutum_attn,exceptions,10
scutum_attn,hold_slack_ns,-0.007736
scutum_attn,max_delays_ns,1.176
scutum_attn,period_ns,1.176
scutum_attn,power_mw,71.2577
scutum_attn,setup_slack_ns,0.043602
scutum_attn,synth_cells,89672
scutum_attn,timed_endpoints,64992
scutum_attn,wire_length_um,519405
