name,figure,value
ntr_partition,bench_cycles,43196
ntr_partition,bench_done_rate_pct,100
ntr_partition,bench_recirc_rate_pct,100
ntr_partition,cell_area_um2,5707.62
ntr_partition,core_area_um2,13047.1
ntr_partition,die_area_um2,13097
ntr_partition,excepted_endpoints,0
ntr_partition,exceptions,4
ntr_partition,hold_slack_ns,0.011086
ntr_partition,period_ns,1.176
ntr_partition,power_mw,77.4964
ntr_partition,setup_slack_ns,0.008388
ntr_partition,synth_cells,28664
ntr_partition,timed_endpoints,33736
ntr_partition,wire_length_um,288524
ntr_partition-revb,bench_cycles,43207
ntr_partition-revb,bench_done_rate_pct,100
ntr_partition-revb,bench_output_rate_pct,100
ntr_partition-revb,bench_recirc_latency_edges,5
ntr_partition-revb,cell_area_um2,5707.62
ntr_partition-revb,core_area_um2,13047.1
ntr_partition-revb,die_area_um2,13097
ntr_partition-revb,excepted_endpoints,0
ntr_partition-revb,exceptions,4
ntr_partition-revb,hold_slack_ns,0.011304
ntr_partition-revb,period_ns,1.176
ntr_partition-revb,power_mw,77.1336
ntr_partition-revb,setup_slack_ns,0.005552
ntr_partition-revb,synth_cells,28663
ntr_partition-revb,timed_endpoints,33738
ntr_partition-revb,wire_length_um,289108
ntr_top,bench_chain12_issue_rate_pct,100
ntr_top,bench_chain16_issue_rate_pct,100
ntr_top,bench_chain20_issue_rate_pct,100
ntr_top,bench_chain2to4_latency50_issue_rate_pct,100
ntr_top,bench_chain2to4_latency60_issue_rate_pct,100
ntr_top,bench_chain2to4_latency70_issue_rate_pct,100
ntr_top,bench_chain3_issue_rate_pct,100
ntr_top,bench_chain3_latency50_issue_rate_pct,100
ntr_top,bench_chain3_latency60_issue_rate_pct,100
ntr_top,bench_chain3_latency70_issue_rate_pct,100
ntr_top,bench_chain4_issue_rate_pct,100
ntr_top,bench_chain6_issue_rate_pct,100
ntr_top,bench_chain_worst_issue_rate_pct,100
ntr_top,bench_core_clear_cycles,130
ntr_top,bench_cycles,14775
ntr_top,bench_deparser_rate_pct,100
ntr_top,bench_issue_rate_pct,100
ntr_top,bench_onegroup_issue_rate_pct,100
ntr_top,bench_parser_issue_rate_pct,100
ntr_top,bench_recirc_latency_cycles,9
ntr_top,bench_ring_service_partition_slots,5
ntr_top,bench_ring_service_top_slots,4
ntr_top,bench_samekey_held_windows,4
ntr_top,bench_samekey_overflow_windows,2
ntr_top,bench_workload_from_ns,13415
ntr_top,bench_workload_to_ns,16481
ntr_top,cell_area_um2,7428.55
ntr_top,core_area_um2,123224
ntr_top,die_area_um2,123422
ntr_top,excepted_endpoints,1070
ntr_top,exceptions,18
ntr_top,hold_slack_ns,0.006562
ntr_top,max_delays_ns,1.176
ntr_top,multicycles,3
ntr_top,period_ns,1.176
ntr_top,power_mw,359.864
ntr_top,setup_slack_ns,0.010963
ntr_top,synth_cells,32667
ntr_top,timed_endpoints,43232
ntr_top,wire_length_um,1.47752e+06
