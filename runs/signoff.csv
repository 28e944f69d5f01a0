name,figure,value
dq_bank-ceded,bench_idle_latency_cycles,7
dq_bank-ceded,bench_inserts_per_cluster_cycle,4
dq_bank-ceded,bench_uops_in_per_cycle,8
dq_bank-ceded,cell_area_um2,6346.47
dq_bank-ceded,core_area_um2,68083.9
dq_bank-ceded,die_area_um2,69304.7
dq_bank-ceded,excepted_endpoints,394
dq_bank-ceded,exceptions,18
dq_bank-ceded,hold_slack_ns,0.003648
dq_bank-ceded,max_delays_ns,11.25
dq_bank-ceded,period_ns,1.25
dq_bank-ceded,power_mw,190.495
dq_bank-ceded,setup_slack_ns,0.012326
dq_bank-ceded,synth_cells,38443
dq_bank-ceded,timed_endpoints,26767
dq_bank-ceded,wire_length_um,464486
dq_bank-full,bench_idle_latency_cycles,7
dq_bank-full,bench_inserts_per_cluster_cycle,4
dq_bank-full,bench_uops_in_per_cycle,8
dq_bank-full,cell_area_um2,6341.73
dq_bank-full,core_area_um2,68083.9
dq_bank-full,die_area_um2,75331.2
dq_bank-full,excepted_endpoints,394
dq_bank-full,exceptions,18
dq_bank-full,hold_slack_ns,0.005794
dq_bank-full,max_delays_ns,11.25
dq_bank-full,period_ns,1.25
dq_bank-full,power_mw,190.235
dq_bank-full,setup_slack_ns,0.012722
dq_bank-full,synth_cells,38443
dq_bank-full,timed_endpoints,26767
dq_bank-full,wire_length_um,468261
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
