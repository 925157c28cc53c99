name,figure,value
arq_slice,bench_ack_latency_cycles,9
arq_slice,bench_cycles,26726
arq_slice,bench_egress_cycles_per_lpdu,15.2
arq_slice,bench_ingress_cycles_per_lpdu,17
arq_slice,bench_steady_end_ns,59412.9
arq_slice,bench_steady_start_ns,2652
arq_slice,cell_area_um2,330642
arq_slice,core_area_um2,1.7288e+06
arq_slice,die_area_um2,1.75815e+06
arq_slice,excepted_endpoints,3292
arq_slice,exceptions,12
arq_slice,hold_slack_ns,0.079567
arq_slice,max_delays_ns,48.695
arq_slice,period_ns,8.695
arq_slice,power_mw,4.14128
arq_slice,setup_slack_ns,0.48257
arq_slice,synth_cells,12725
arq_slice,timed_endpoints,16039
arq_slice,wire_length_um,1.24044e+06
arq_top,bench_ack_latency_cycles,9
arq_top,bench_cycles,26726
arq_top,bench_egress_cycles_per_lpdu,15.2
arq_top,bench_ingress_cycles_per_lpdu,17
arq_top,bench_steady_end_ns,59412.9
arq_top,bench_steady_start_ns,2652
arq_top,cell_area_um2,436873
arq_top,core_area_um2,696506
arq_top,die_area_um2,8.11849e+06
arq_top,excepted_endpoints,4416
arq_top,exceptions,12
arq_top,hold_slack_ns,0.096574
arq_top,max_delays_ns,48.695
arq_top,period_ns,8.695
arq_top,power_mw,30.5017
arq_top,setup_slack_ns,0.425675
arq_top,synth_cells,10469
arq_top,timed_endpoints,23315
arq_top,wire_length_um,1.96265e+06
