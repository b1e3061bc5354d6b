name,figure,value
baelo_bsa,bench_block_cycles,512
baelo_bsa,bench_block_cycles_from_ns,2539.4
baelo_bsa,bench_block_cycles_to_ns,4472.7
baelo_bsa,bench_sparse_block_cycles,256
baelo_bsa,bench_sparse_block_cycles_from_ns,2058
baelo_bsa,bench_sparse_block_cycles_to_ns,3024.6
baelo_bsa,cell_area_um2,3743.23
baelo_bsa,core_area_um2,115491
baelo_bsa,die_area_um2,118458
baelo_bsa,excepted_endpoints,1012
baelo_bsa,exceptions,24
baelo_bsa,hold_slack_ns,0.009177
baelo_bsa,max_delays_ns,0.9434
baelo_bsa,period_ns,0.9434
baelo_bsa,power_mw,194.913
baelo_bsa,setup_slack_ns,0.012124
baelo_bsa,synth_cells,20490
baelo_bsa,timed_endpoints,43454
baelo_bsa,wire_length_um,364298
bsa_tile,bench_block_cycles,512
bsa_tile,bench_block_cycles_from_ns,2539.4
bsa_tile,bench_block_cycles_to_ns,4472.7
bsa_tile,cell_area_um2,4328.32
bsa_tile,core_area_um2,6046.62
bsa_tile,die_area_um2,6387.21
bsa_tile,excepted_endpoints,0
bsa_tile,exceptions,6
bsa_tile,hold_slack_ns,-0.000244
bsa_tile,period_ns,0.9434
bsa_tile,power_mw,9.0684
bsa_tile,setup_slack_ns,-0.007945
bsa_tile,synth_cells,23031
bsa_tile,timed_endpoints,29931
bsa_tile,wire_length_um,119005
