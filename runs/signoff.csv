name,figure,value
rcu,bench_cycles,5209
rcu,bench_probe_latency_cycles,11
rcu,bench_random_throughput_gbps,50.47
rcu,bench_throughput_gbps,51.18
rcu,cell_area_um2,5326.31
rcu,core_area_um2,18822
rcu,die_area_um2,69150.3
rcu,excepted_endpoints,0
rcu,exceptions,2
rcu,hold_slack_ns,0.005761
rcu,period_ns,1.25
rcu,power_mw,175.599
rcu,setup_slack_ns,0.081795
rcu,synth_cells,17891
rcu,timed_endpoints,30386
rcu,wire_length_um,522500
rcu_bank,bench_cycles,5209
rcu_bank,bench_probe_latency_cycles,11
rcu_bank,bench_random_throughput_gbps,50.47
rcu_bank,bench_throughput_gbps,51.18
rcu_bank,cell_area_um2,5727.84
rcu_bank,core_area_um2,11531.6
rcu_bank,die_area_um2,11798.1
rcu_bank,excepted_endpoints,0
rcu_bank,exceptions,2
rcu_bank,hold_slack_ns,0.008326
rcu_bank,period_ns,1.25
rcu_bank,power_mw,35.1963
rcu_bank,setup_slack_ns,0.069394
rcu_bank,synth_cells,26721
rcu_bank,timed_endpoints,36118
rcu_bank,wire_length_um,178624
