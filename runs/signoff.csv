name,figure,value
ldpc_partition,bench_cycles_per_codeword,1221
ldpc_partition,bench_cycles_per_iteration,299
ldpc_partition,cell_area_um2,12391.6
ldpc_partition,core_area_um2,37456.2
ldpc_partition,die_area_um2,39147
ldpc_partition,excepted_endpoints,148
ldpc_partition,exceptions,6
ldpc_partition,hold_slack_ns,-0.08569
ldpc_partition,max_delays_ns,11
ldpc_partition,period_ns,1
ldpc_partition,setup_slack_ns,-0.259057
ldpc_partition,synth_cells,66600
ldpc_partition,timed_endpoints,55066
ldpc_partition,wire_length_um,927296
