name,figure,value
ntr_partition,bench_cycles,43180
ntr_partition,bench_done_rate_pct,100
ntr_partition,bench_recirc_rate_pct,100
ntr_partition,cell_area_um2,4844.26
ntr_partition,core_area_um2,12892.4
ntr_partition,die_area_um2,12937.3
ntr_partition,excepted_endpoints,0
ntr_partition,exceptions,4
ntr_partition,hold_slack_ns,0.01032
ntr_partition,period_ns,1.176
ntr_partition,setup_slack_ns,0.036572
ntr_partition,synth_cells,24947
ntr_partition,timed_endpoints,29048
ntr_partition,wire_length_um,255753
