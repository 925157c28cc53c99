name,figure,value
arq_slice,bench_ack_latency_cycles,9
arq_slice,bench_cycles,26726
arq_slice,bench_egress_cycles_per_lpdu,15.2
arq_slice,bench_ingress_cycles_per_lpdu,17
arq_slice,bench_steady_end_ns,59412.9
arq_slice,bench_steady_start_ns,2652
arq_slice,cell_area_um2,332302
arq_slice,core_area_um2,1.70434e+06
arq_slice,die_area_um2,1.73214e+06
arq_slice,excepted_endpoints,3300
arq_slice,exceptions,12
arq_slice,hold_slack_ns,0.110361
arq_slice,max_delays_ns,48.695
arq_slice,period_ns,8.695
arq_slice,power_mw,4.3825
arq_slice,setup_slack_ns,0.469152
arq_slice,synth_cells,12725
arq_slice,timed_endpoints,16043
arq_slice,wire_length_um,1.22903e+06
arq_top,bench_ack_latency_cycles,9
arq_top,bench_cycles,26726
arq_top,bench_egress_cycles_per_lpdu,15.2
arq_top,bench_ingress_cycles_per_lpdu,17
arq_top,bench_steady_end_ns,59412.9
arq_top,bench_steady_start_ns,2652
arq_top,cell_area_um2,437838
arq_top,core_area_um2,695699
arq_top,die_area_um2,8.01165e+06
arq_top,excepted_endpoints,4416
arq_top,exceptions,12
arq_top,hold_slack_ns,0.112567
arq_top,max_delays_ns,48.695
arq_top,period_ns,8.695
arq_top,power_mw,32.4545
arq_top,setup_slack_ns,0.287112
arq_top,synth_cells,10469
arq_top,timed_endpoints,23315
arq_top,wire_length_um,1.89995e+06
