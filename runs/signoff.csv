name,figure,value
dq_cluster,bench_cycles,4096
dq_cluster,bench_inserts_per_cycle,3.995
dq_cluster,cell_area_um2,3818.44
dq_cluster,core_area_um2,8344.43
dq_cluster,die_area_um2,8907.56
dq_cluster,excepted_endpoints,0
dq_cluster,exceptions,4
dq_cluster,hold_slack_ns,0.012248
dq_cluster,period_ns,1.25
dq_cluster,power_mw,31.3744
dq_cluster,setup_slack_ns,0.020313
dq_cluster,synth_cells,26653
dq_cluster,timed_endpoints,9846
dq_cluster,wire_length_um,292805
