name,figure,value
rcu,bench_cycles,22195
rcu,bench_probe_latency_cycles,11
rcu,bench_probe_rounds_throughput_gbps,51.2
rcu,bench_random_throughput_gbps,51.2
rcu,bench_third_miss_throughput_gbps,51.2
rcu,bench_throughput_gbps,51.0925
rcu,bench_victim_throughput_gbps,51.2
rcu,cell_area_um2,5375.69
rcu,core_area_um2,18822
rcu,die_area_um2,69150.3
rcu,excepted_endpoints,0
rcu,exceptions,1
rcu,hold_slack_ns,0.004873
rcu,period_ns,1.25
rcu,power_mw,181.848
rcu,setup_slack_ns,0.119243
rcu,synth_cells,17883
rcu,timed_endpoints,37503
rcu,wire_length_um,528095
rcu-eco,bench_cycles,5173
rcu-eco,bench_probe_latency_cycles,11
rcu-eco,bench_random_throughput_gbps,51.2
rcu-eco,bench_throughput_gbps,51.2
rcu-eco,cell_area_um2,5307.99
rcu-eco,core_area_um2,18822
rcu-eco,die_area_um2,69150.3
rcu-eco,excepted_endpoints,0
rcu-eco,exceptions,2
rcu-eco,hold_slack_ns,0.00175
rcu-eco,period_ns,1.25
rcu-eco,power_mw,176.116
rcu-eco,setup_slack_ns,0.142098
rcu-eco,synth_cells,17883
rcu-eco,timed_endpoints,30386
rcu-eco,wire_length_um,522890
rcu_900,bench_cycles,22195
rcu_900,bench_probe_latency_cycles,11
rcu_900,bench_probe_rounds_throughput_gbps,57.6058
rcu_900,bench_random_throughput_gbps,57.6058
rcu_900,bench_third_miss_throughput_gbps,57.6058
rcu_900,bench_throughput_gbps,57.4848
rcu_900,bench_victim_throughput_gbps,57.6058
rcu_900,cell_area_um2,5497.83
rcu_900,core_area_um2,18822
rcu_900,die_area_um2,69150.3
rcu_900,excepted_endpoints,0
rcu_900,exceptions,1
rcu_900,hold_slack_ns,0.013661
rcu_900,period_ns,1.111
rcu_900,power_mw,200.525
rcu_900,setup_slack_ns,0.046147
rcu_900,synth_cells,17857
rcu_900,timed_endpoints,37503
rcu_900,wire_length_um,530639
rcu_900-metal,bench_cycles,22195
rcu_900-metal,bench_probe_latency_cycles,11
rcu_900-metal,bench_probe_rounds_throughput_gbps,57.6058
rcu_900-metal,bench_random_throughput_gbps,57.6058
rcu_900-metal,bench_third_miss_throughput_gbps,57.6058
rcu_900-metal,bench_throughput_gbps,57.4848
rcu_900-metal,bench_victim_throughput_gbps,57.6058
rcu_900-metal,cell_area_um2,5497.83
rcu_900-metal,core_area_um2,18822
rcu_900-metal,die_area_um2,69150.3
rcu_900-metal,excepted_endpoints,0
rcu_900-metal,exceptions,1
rcu_900-metal,hold_slack_ns,0.013661
rcu_900-metal,period_ns,1.111
rcu_900-metal,power_mw,200.525
rcu_900-metal,setup_slack_ns,0.046147
rcu_900-metal,synth_cells,17877
rcu_900-metal,timed_endpoints,37503
rcu_900-metal,wire_length_um,530676
rcu_bank,bench_cycles,22195
rcu_bank,bench_probe_latency_cycles,11
rcu_bank,bench_probe_rounds_throughput_gbps,51.2
rcu_bank,bench_random_throughput_gbps,51.2
rcu_bank,bench_third_miss_throughput_gbps,51.2
rcu_bank,bench_throughput_gbps,51.0925
rcu_bank,bench_victim_throughput_gbps,51.2
rcu_bank,cell_area_um2,5753.79
rcu_bank,core_area_um2,11531.6
rcu_bank,die_area_um2,11798.1
rcu_bank,excepted_endpoints,0
rcu_bank,exceptions,1
rcu_bank,hold_slack_ns,0.008976
rcu_bank,period_ns,1.25
rcu_bank,power_mw,36.2723
rcu_bank,setup_slack_ns,0.070242
rcu_bank,synth_cells,26522
rcu_bank,timed_endpoints,44886
rcu_bank,wire_length_um,180276
rcu_bank-eco,bench_cycles,5173
rcu_bank-eco,bench_probe_latency_cycles,11
rcu_bank-eco,bench_random_throughput_gbps,51.2
rcu_bank-eco,bench_throughput_gbps,51.2
rcu_bank-eco,cell_area_um2,5787.43
rcu_bank-eco,core_area_um2,11531.6
rcu_bank-eco,die_area_um2,11798.1
rcu_bank-eco,excepted_endpoints,0
rcu_bank-eco,exceptions,2
rcu_bank-eco,hold_slack_ns,0.009813
rcu_bank-eco,period_ns,1.25
rcu_bank-eco,power_mw,35.33
rcu_bank-eco,setup_slack_ns,0.027393
rcu_bank-eco,synth_cells,27515
rcu_bank-eco,timed_endpoints,36120
rcu_bank-eco,wire_length_um,173058
rcu_bank_900,bench_cycles,22195
rcu_bank_900,bench_probe_latency_cycles,11
rcu_bank_900,bench_probe_rounds_throughput_gbps,57.6058
rcu_bank_900,bench_random_throughput_gbps,57.6058
rcu_bank_900,bench_third_miss_throughput_gbps,57.6058
rcu_bank_900,bench_throughput_gbps,57.4848
rcu_bank_900,bench_victim_throughput_gbps,57.6058
rcu_bank_900,cell_area_um2,5812.52
rcu_bank_900,core_area_um2,11531.6
rcu_bank_900,die_area_um2,11798.1
rcu_bank_900,excepted_endpoints,0
rcu_bank_900,exceptions,1
rcu_bank_900,hold_slack_ns,0.009009
rcu_bank_900,period_ns,1.111
rcu_bank_900,power_mw,39.9511
rcu_bank_900,setup_slack_ns,0.040224
rcu_bank_900,synth_cells,26687
rcu_bank_900,timed_endpoints,44886
rcu_bank_900,wire_length_um,182161
