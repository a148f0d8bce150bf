name,figure,value
opc_slice,bench_bist_cycles,3353
opc_slice,bench_fp32_cycles,256
opc_slice,bench_fp32_end_ns,9945
opc_slice,bench_fp32_start_ns,9727
opc_slice,bench_fp64_cycles,511
opc_slice,bench_fp64_end_ns,10382
opc_slice,bench_fp64_start_ns,9950
opc_slice,bench_latency_cycles,7
opc_slice,bench_pair_latency_cycles,8
opc_slice,bench_sfu_cycles,1021
opc_slice,bench_sfu_end_ns,11254
opc_slice,bench_sfu_start_ns,10387
opc_slice,cell_area_um2,4456.04
opc_slice,core_area_um2,12176.4
opc_slice,die_area_um2,12657.7
opc_slice,excepted_endpoints,0
opc_slice,exceptions,6
opc_slice,hold_slack_ns,0.003114
opc_slice,period_ns,0.833
opc_slice,power_mw,61.3351
opc_slice,setup_slack_ns,0.030262
opc_slice,synth_cells,22772
opc_slice,timed_endpoints,49952
opc_slice,wire_length_um,225599
opc_top,bench_bist_cycles,3353
opc_top,bench_fp32_cycles,256
opc_top,bench_fp32_end_ns,9945
opc_top,bench_fp32_start_ns,9727
opc_top,bench_fp64_cycles,511
opc_top,bench_fp64_end_ns,10382
opc_top,bench_fp64_start_ns,9950
opc_top,bench_latency_cycles,7
opc_top,bench_pair_latency_cycles,8
opc_top,bench_sfu_cycles,1021
opc_top,bench_sfu_end_ns,11254
opc_top,bench_sfu_start_ns,10387
opc_top,cell_area_um2,4521.24
opc_top,core_area_um2,144952
opc_top,die_area_um2,146169
opc_top,excepted_endpoints,1960
opc_top,exceptions,14
opc_top,hold_slack_ns,0.001923
opc_top,max_delays_ns,0.833
opc_top,period_ns,0.833
opc_top,power_mw,510.075
opc_top,setup_slack_ns,0.019892
opc_top,synth_cells,11329
opc_top,timed_endpoints,99595
opc_top,wire_length_um,626878
