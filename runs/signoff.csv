name,figure,value
arq_slice,bench_ack_latency_cycles,9
arq_slice,bench_cycles,26726
arq_slice,bench_egress_cycles_per_lpdu,15.2
arq_slice,bench_ingress_cycles_per_lpdu,17
arq_slice,bench_steady_end_ns,59412.9
arq_slice,bench_steady_start_ns,2652
arq_slice,cell_area_um2,332222
arq_slice,core_area_um2,1.70434e+06
arq_slice,die_area_um2,1.73214e+06
arq_slice,excepted_endpoints,358
arq_slice,exceptions,13
arq_slice,hold_slack_ns,0.108088
arq_slice,max_delays_ns,48.695
arq_slice,period_ns,8.695
arq_slice,power_mw,4.19396
arq_slice,setup_slack_ns,0.963547
arq_slice,synth_cells,13035
arq_slice,timed_endpoints,14593
arq_slice,wire_length_um,1.21434e+06
arq_top,bench_ack_latency_cycles,9
arq_top,bench_cycles,26726
arq_top,bench_egress_cycles_per_lpdu,15.2
arq_top,bench_ingress_cycles_per_lpdu,17
arq_top,bench_steady_end_ns,59412.9
arq_top,bench_steady_start_ns,2652
arq_top,cell_area_um2,429986
arq_top,core_area_um2,695699
arq_top,die_area_um2,8.01165e+06
arq_top,excepted_endpoints,562
arq_top,exceptions,13
arq_top,hold_slack_ns,0.08719
arq_top,max_delays_ns,48.695
arq_top,period_ns,8.695
arq_top,power_mw,32.0992
arq_top,setup_slack_ns,0.222712
arq_top,synth_cells,10470
arq_top,timed_endpoints,21413
arq_top,wire_length_um,1.92485e+06
