name,figure,value
feltre_sgc,bench_latency_cycles,37
feltre_sgc,bench_stall_cycles,0
feltre_sgc,cell_area_um2,1516.35
feltre_sgc,core_area_um2,16993
feltre_sgc,die_area_um2,152668
feltre_sgc,excepted_endpoints,735
feltre_sgc,exceptions,17
feltre_sgc,hold_slack_ns,0.011426
feltre_sgc,max_delays_ns,15.8888
feltre_sgc,period_ns,0.8888
feltre_sgc,power_mw,255.977
feltre_sgc,setup_slack_ns,0.097876
feltre_sgc,synth_cells,6081
feltre_sgc,timed_endpoints,13481
feltre_sgc,wire_length_um,129637
feltre_sgc_1250,bench_latency_cycles,37
feltre_sgc_1250,bench_stall_cycles,0
feltre_sgc_1250,cell_area_um2,1566.55
feltre_sgc_1250,core_area_um2,16993
feltre_sgc_1250,die_area_um2,152668
feltre_sgc_1250,excepted_endpoints,739
feltre_sgc_1250,exceptions,17
feltre_sgc_1250,hold_slack_ns,0.012148
feltre_sgc_1250,max_delays_ns,15.8
feltre_sgc_1250,period_ns,0.8
feltre_sgc_1250,power_mw,272.198
feltre_sgc_1250,setup_slack_ns,0.033039
feltre_sgc_1250,synth_cells,6177
feltre_sgc_1250,timed_endpoints,13521
feltre_sgc_1250,wire_length_um,132045
feltre_sgc_lp,bench_latency_cycles,37
feltre_sgc_lp,bench_stall_cycles,0
feltre_sgc_lp,cell_area_um2,1518.57
feltre_sgc_lp,core_area_um2,16993
feltre_sgc_lp,die_area_um2,152668
feltre_sgc_lp,excepted_endpoints,739
feltre_sgc_lp,exceptions,17
feltre_sgc_lp,hold_slack_ns,0.013117
feltre_sgc_lp,max_delays_ns,15.8888
feltre_sgc_lp,period_ns,0.8888
feltre_sgc_lp,power_mw,174.506
feltre_sgc_lp,setup_slack_ns,0.111819
feltre_sgc_lp,synth_cells,6190
feltre_sgc_lp,timed_endpoints,13521
feltre_sgc_lp,wire_length_um,130990
feltre_sgc_r2,bench_latency_cycles,37
feltre_sgc_r2,bench_stall_cycles,0
feltre_sgc_r2,cell_area_um2,1558.11
feltre_sgc_r2,core_area_um2,16305.2
feltre_sgc_r2,die_area_um2,139650
feltre_sgc_r2,excepted_endpoints,739
feltre_sgc_r2,exceptions,17
feltre_sgc_r2,hold_slack_ns,0.006409
feltre_sgc_r2,max_delays_ns,15.8888
feltre_sgc_r2,period_ns,0.8888
feltre_sgc_r2,power_mw,230.982
feltre_sgc_r2,setup_slack_ns,0.127823
feltre_sgc_r2,synth_cells,6181
feltre_sgc_r2,timed_endpoints,13569
feltre_sgc_r2,wire_length_um,132269
feltre_sgc_r2_rule_count,bench_latency_cycles,37
feltre_sgc_r2_rule_count,bench_stall_cycles,0
feltre_sgc_r2_rule_count,cell_area_um2,1553.97
feltre_sgc_r2_rule_count,core_area_um2,16305.2
feltre_sgc_r2_rule_count,die_area_um2,139650
feltre_sgc_r2_rule_count,excepted_endpoints,735
feltre_sgc_r2_rule_count,exceptions,17
feltre_sgc_r2_rule_count,hold_slack_ns,0.012697
feltre_sgc_r2_rule_count,max_delays_ns,15.8888
feltre_sgc_r2_rule_count,period_ns,0.8888
feltre_sgc_r2_rule_count,power_mw,230.94
feltre_sgc_r2_rule_count,setup_slack_ns,0.138846
feltre_sgc_r2_rule_count,synth_cells,6070
feltre_sgc_r2_rule_count,timed_endpoints,13529
feltre_sgc_r2_rule_count,wire_length_um,128218
feltre_sgc_wildcard_ports,bench_latency_cycles,37
feltre_sgc_wildcard_ports,bench_stall_cycles,0
feltre_sgc_wildcard_ports,cell_area_um2,1554.96
feltre_sgc_wildcard_ports,core_area_um2,16993
feltre_sgc_wildcard_ports,die_area_um2,152668
feltre_sgc_wildcard_ports,excepted_endpoints,739
feltre_sgc_wildcard_ports,exceptions,17
feltre_sgc_wildcard_ports,hold_slack_ns,0.016397
feltre_sgc_wildcard_ports,max_delays_ns,15.8888
feltre_sgc_wildcard_ports,period_ns,0.8888
feltre_sgc_wildcard_ports,power_mw,256.477
feltre_sgc_wildcard_ports,setup_slack_ns,0.114693
feltre_sgc_wildcard_ports,synth_cells,6184
feltre_sgc_wildcard_ports,timed_endpoints,13521
feltre_sgc_wildcard_ports,wire_length_um,128685
sgc_partition,bench_latency_cycles,37
sgc_partition,bench_stall_cycles,0
sgc_partition,cell_area_um2,2723.16
sgc_partition,core_area_um2,28982
sgc_partition,die_area_um2,29726.4
sgc_partition,excepted_endpoints,0
sgc_partition,exceptions,2
sgc_partition,hold_slack_ns,0.009704
sgc_partition,period_ns,0.8888
sgc_partition,power_mw,62.8169
sgc_partition,setup_slack_ns,0.037564
sgc_partition,synth_cells,13508
sgc_partition,timed_endpoints,19614
sgc_partition,wire_length_um,177256
sgc_partition_1250,bench_latency_cycles,37
sgc_partition_1250,bench_stall_cycles,0
sgc_partition_1250,cell_area_um2,2802.04
sgc_partition_1250,core_area_um2,28982
sgc_partition_1250,die_area_um2,29726.4
sgc_partition_1250,excepted_endpoints,0
sgc_partition_1250,exceptions,2
sgc_partition_1250,hold_slack_ns,0.010812
sgc_partition_1250,period_ns,0.8
sgc_partition_1250,power_mw,66.6754
sgc_partition_1250,setup_slack_ns,0.035224
sgc_partition_1250,synth_cells,13958
sgc_partition_1250,timed_endpoints,19614
sgc_partition_1250,wire_length_um,180186
sgc_partition_lp,bench_latency_cycles,37
sgc_partition_lp,bench_stall_cycles,0
sgc_partition_lp,cell_area_um2,2739.44
sgc_partition_lp,core_area_um2,28982
sgc_partition_lp,die_area_um2,29726.4
sgc_partition_lp,excepted_endpoints,0
sgc_partition_lp,exceptions,2
sgc_partition_lp,hold_slack_ns,0.009658
sgc_partition_lp,period_ns,0.8888
sgc_partition_lp,power_mw,42.4393
sgc_partition_lp,setup_slack_ns,0.052023
sgc_partition_lp,synth_cells,13579
sgc_partition_lp,timed_endpoints,19701
sgc_partition_lp,wire_length_um,179287
sgc_partition_r2,bench_latency_cycles,37
sgc_partition_r2,bench_stall_cycles,0
sgc_partition_r2,cell_area_um2,2650.69
sgc_partition_r2,core_area_um2,26139
sgc_partition_r2,die_area_um2,26845.9
sgc_partition_r2,excepted_endpoints,0
sgc_partition_r2,exceptions,2
sgc_partition_r2,hold_slack_ns,0.008584
sgc_partition_r2,period_ns,0.8888
sgc_partition_r2,power_mw,56.5172
sgc_partition_r2,setup_slack_ns,0.057392
sgc_partition_r2,synth_cells,12921
sgc_partition_r2,timed_endpoints,18800
sgc_partition_r2,wire_length_um,168965
sgc_partition_wildcard_ports,bench_latency_cycles,37
sgc_partition_wildcard_ports,bench_stall_cycles,0
sgc_partition_wildcard_ports,cell_area_um2,2724.78
sgc_partition_wildcard_ports,core_area_um2,28982
sgc_partition_wildcard_ports,die_area_um2,29726.4
sgc_partition_wildcard_ports,excepted_endpoints,0
sgc_partition_wildcard_ports,exceptions,2
sgc_partition_wildcard_ports,hold_slack_ns,0.009704
sgc_partition_wildcard_ports,period_ns,0.8888
sgc_partition_wildcard_ports,power_mw,62.9037
sgc_partition_wildcard_ports,setup_slack_ns,0.038108
sgc_partition_wildcard_ports,synth_cells,13548
sgc_partition_wildcard_ports,timed_endpoints,19614
sgc_partition_wildcard_ports,wire_length_um,177584
