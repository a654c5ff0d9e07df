name,figure,value
hcs_bank,bench_core_acc_per_cycle,6.282
hcs_bank,bench_egress_seg_per_cycle,1
hcs_bank,bench_ingress_seg_per_cycle,1
hcs_bank,bench_load_latency_cycles,6
hcs_bank,bench_load_latency_spread_cycles,0
hcs_bank,bench_long_header_egress_seg_per_cycle,1
hcs_bank,bench_long_header_ingress_seg_per_cycle,1
hcs_bank,bench_walk_latency_cycles,5
hcs_bank,cell_area_um2,3125.76
hcs_bank,core_area_um2,5784.18
hcs_bank,die_area_um2,6124.77
hcs_bank,excepted_endpoints,0
hcs_bank,exceptions,2
hcs_bank,hold_slack_ns,0.006044
hcs_bank,period_ns,0.941
hcs_bank,power_mw,49.2486
hcs_bank,setup_slack_ns,0.006988
hcs_bank,synth_cells,14099
hcs_bank,timed_endpoints,17456
hcs_bank,wire_length_um,184071
