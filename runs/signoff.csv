name,figure,value
opc_slice,bench_bist_cycles,3353
opc_slice,bench_fp32_cycles,256
opc_slice,bench_fp32_end_ns,9459
opc_slice,bench_fp32_start_ns,9240
opc_slice,bench_fp64_cycles,511
opc_slice,bench_fp64_end_ns,9896
opc_slice,bench_fp64_start_ns,9464
opc_slice,bench_latency_cycles,7
opc_slice,bench_pair_latency_cycles,8
opc_slice,bench_sfu_cycles,1021
opc_slice,bench_sfu_end_ns,10767
opc_slice,bench_sfu_start_ns,9901
opc_slice,cell_area_um2,4550.96
opc_slice,core_area_um2,12176.4
opc_slice,die_area_um2,12657.7
opc_slice,excepted_endpoints,0
opc_slice,exceptions,6
opc_slice,hold_slack_ns,0.008527
opc_slice,period_ns,0.833
opc_slice,power_mw,61.5713
opc_slice,setup_slack_ns,0.015007
opc_slice,synth_cells,22763
opc_slice,timed_endpoints,49928
opc_slice,wire_length_um,223585
