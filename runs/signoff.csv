name,figure,value
ldpc_partition,bench_cycles_per_codeword,1221
ldpc_partition,bench_cycles_per_iteration,299
ldpc_partition,cell_area_um2,12585.2
ldpc_partition,core_area_um2,37539.8
ldpc_partition,die_area_um2,39232.5
ldpc_partition,excepted_endpoints,148
ldpc_partition,exceptions,6
ldpc_partition,hold_slack_ns,0.006452
ldpc_partition,max_delays_ns,11
ldpc_partition,period_ns,1
ldpc_partition,power_mw,85.7398
ldpc_partition,setup_slack_ns,0.000948
ldpc_partition,synth_cells,66864
ldpc_partition,timed_endpoints,55068
ldpc_partition,wire_length_um,964048
ldpc_top,bench_cycles_per_codeword,1221
ldpc_top,bench_cycles_per_iteration,299
ldpc_top,cell_area_um2,17197.5
ldpc_top,core_area_um2,212250
ldpc_top,die_area_um2,216280
ldpc_top,excepted_endpoints,864
ldpc_top,exceptions,16
ldpc_top,hold_slack_ns,0.004817
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,73.8096
ldpc_top,setup_slack_ns,-0.00193
ldpc_top,synth_cells,93335
ldpc_top,timed_endpoints,90582
ldpc_top,wire_length_um,1.57188e+06
