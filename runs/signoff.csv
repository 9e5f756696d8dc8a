name,figure,value
dcc_slice,bench_decode_latency,10
dcc_slice,bench_rate_held_mean,39.76
dcc_slice,bench_tile_cycles,34.53
dcc_slice,bench_tile_longest,32
dcc_slice,bench_tile_longest_no_double,32
dcc_slice,cell_area_um2,9048.2
dcc_slice,core_area_um2,21889.9
dcc_slice,die_area_um2,22546.1
dcc_slice,excepted_endpoints,196
dcc_slice,exceptions,8
dcc_slice,hold_slack_ns,0.001735
dcc_slice,max_delays_ns,1
dcc_slice,period_ns,1
dcc_slice,power_mw,34.7634
dcc_slice,setup_slack_ns,0.015358
dcc_slice,synth_cells,58948
dcc_slice,timed_endpoints,42388
dcc_slice,wire_length_um,515045
phobos_dcc,bench_decode_latency,10
phobos_dcc,bench_rate_held_mean,39.76
phobos_dcc,bench_tile_cycles,34.53
phobos_dcc,bench_tile_longest,32
phobos_dcc,bench_tile_longest_no_double,32
phobos_dcc,cell_area_um2,4541.01
phobos_dcc,core_area_um2,116697
phobos_dcc,die_area_um2,116697
phobos_dcc,excepted_endpoints,344
phobos_dcc,exceptions,10
phobos_dcc,hold_slack_ns,1.2e-05
phobos_dcc,max_delays_ns,1
phobos_dcc,period_ns,1
phobos_dcc,power_mw,161.334
phobos_dcc,setup_slack_ns,0.015816
phobos_dcc,synth_cells,19182
phobos_dcc,timed_endpoints,32480
phobos_dcc,wire_length_um,850201
