name,figure,value
voq_slice,bench_read_rate_at_trc_banks,0.467
voq_slice,bench_read_share_pct,47.2
voq_slice,bench_throughput_gbps,542
voq_slice,cell_area_um2,6458.04
voq_slice,core_area_um2,33557.1
voq_slice,die_area_um2,34820
voq_slice,die_aspect,1.6022
voq_slice,excepted_endpoints,11468
voq_slice,exceptions,22
voq_slice,hold_slack_ns,0.009549
voq_slice,max_delays_ns,0.943
voq_slice,period_ns,0.943
voq_slice,power_mw,55.0803
voq_slice,setup_slack_ns,0.091844
voq_slice,synth_cells,29249
voq_slice,timed_endpoints,47982
voq_slice,wire_length_um,565175
voq_slice-1200,bench_read_rate_at_trc_banks,0.457
voq_slice-1200,bench_read_share_pct,46.9
voq_slice-1200,bench_throughput_gbps,613.2
voq_slice-1200,cell_area_um2,6366.78
voq_slice-1200,core_area_um2,33557.1
voq_slice-1200,die_area_um2,34820
voq_slice-1200,die_aspect,1.6022
voq_slice-1200,excepted_endpoints,11468
voq_slice-1200,exceptions,22
voq_slice-1200,hold_slack_ns,0.010089
voq_slice-1200,max_delays_ns,0.833
voq_slice-1200,period_ns,0.833
voq_slice-1200,power_mw,61.797
voq_slice-1200,setup_slack_ns,0.081525
voq_slice-1200,synth_cells,29019
voq_slice-1200,timed_endpoints,47982
voq_slice-1200,wire_length_um,559583
voq_slice-1200-eco1,bench_read_rate_at_trc_banks,0.457
voq_slice-1200-eco1,bench_read_share_pct,46.9
voq_slice-1200-eco1,bench_read_wait_longest_at_limit_1,37
voq_slice-1200-eco1,bench_read_wait_longest_at_limit_40,81
voq_slice-1200-eco1,bench_read_wait_longest_at_limit_511,552
voq_slice-1200-eco1,bench_throughput_gbps,613.2
voq_slice-1200-eco1,cell_area_um2,6382.6
voq_slice-1200-eco1,core_area_um2,33557.1
voq_slice-1200-eco1,die_area_um2,34820
voq_slice-1200-eco1,die_aspect,1.6022
voq_slice-1200-eco1,excepted_endpoints,11540
voq_slice-1200-eco1,exceptions,22
voq_slice-1200-eco1,hold_slack_ns,0.006928
voq_slice-1200-eco1,max_delays_ns,0.833
voq_slice-1200-eco1,period_ns,0.833
voq_slice-1200-eco1,power_mw,61.706
voq_slice-1200-eco1,setup_slack_ns,0.009533
voq_slice-1200-eco1,synth_cells,29090
voq_slice-1200-eco1,timed_endpoints,48094
voq_slice-1200-eco1,wire_length_um,563119
voq_slice-1200-eco2,bench_read_rate_at_trc_banks,0.457
voq_slice-1200-eco2,bench_read_share_pct,46.9
voq_slice-1200-eco2,bench_read_wait_longest_at_limit_1,37
voq_slice-1200-eco2,bench_read_wait_longest_at_limit_40,81
voq_slice-1200-eco2,bench_read_wait_longest_at_limit_511,552
voq_slice-1200-eco2,bench_throughput_gbps,613.2
voq_slice-1200-eco2,cell_area_um2,6471.13
voq_slice-1200-eco2,core_area_um2,33557.1
voq_slice-1200-eco2,die_area_um2,34820
voq_slice-1200-eco2,die_aspect,1.6022
voq_slice-1200-eco2,excepted_endpoints,11540
voq_slice-1200-eco2,exceptions,22
voq_slice-1200-eco2,hold_slack_ns,0.006929
voq_slice-1200-eco2,max_delays_ns,0.833
voq_slice-1200-eco2,period_ns,0.833
voq_slice-1200-eco2,power_mw,61.7149
voq_slice-1200-eco2,setup_slack_ns,0.009546
voq_slice-1200-eco2,synth_cells,29165
voq_slice-1200-eco2,timed_endpoints,48094
voq_slice-1200-eco2,wire_length_um,564368
voq_slice-1200-eco3,bench_read_rate_at_trc_banks,0.457
voq_slice-1200-eco3,bench_read_share_pct,46.9
voq_slice-1200-eco3,bench_read_wait_longest_at_limit_1,37
voq_slice-1200-eco3,bench_read_wait_longest_at_limit_40,81
voq_slice-1200-eco3,bench_read_wait_longest_at_limit_511,552
voq_slice-1200-eco3,bench_throughput_gbps,613.2
voq_slice-1200-eco3,cell_area_um2,6471.13
voq_slice-1200-eco3,core_area_um2,33557.1
voq_slice-1200-eco3,die_area_um2,34820
voq_slice-1200-eco3,die_aspect,1.6022
voq_slice-1200-eco3,excepted_endpoints,11552
voq_slice-1200-eco3,exceptions,22
voq_slice-1200-eco3,hold_slack_ns,0.006697
voq_slice-1200-eco3,max_delays_ns,0.833
voq_slice-1200-eco3,period_ns,0.833
voq_slice-1200-eco3,power_mw,61.7258
voq_slice-1200-eco3,setup_slack_ns,0.006763
voq_slice-1200-eco3,synth_cells,29234
voq_slice-1200-eco3,timed_endpoints,48094
voq_slice-1200-eco3,wire_length_um,570807
voq_slice-1200-spares,bench_read_rate_at_trc_banks,0.457
voq_slice-1200-spares,bench_read_share_pct,46.9
voq_slice-1200-spares,bench_read_wait_longest_at_limit_1,37
voq_slice-1200-spares,bench_read_wait_longest_at_limit_40,81
voq_slice-1200-spares,bench_read_wait_longest_at_limit_511,552
voq_slice-1200-spares,bench_throughput_gbps,613.2
voq_slice-1200-spares,cell_area_um2,6471.13
voq_slice-1200-spares,core_area_um2,33557.1
voq_slice-1200-spares,die_area_um2,34820
voq_slice-1200-spares,die_aspect,1.6022
voq_slice-1200-spares,excepted_endpoints,11540
voq_slice-1200-spares,exceptions,22
voq_slice-1200-spares,hold_slack_ns,0.006927
voq_slice-1200-spares,max_delays_ns,0.833
voq_slice-1200-spares,period_ns,0.833
voq_slice-1200-spares,power_mw,61.7142
voq_slice-1200-spares,setup_slack_ns,0.009546
voq_slice-1200-spares,synth_cells,29090
voq_slice-1200-spares,timed_endpoints,48094
voq_slice-1200-spares,wire_length_um,564153
voq_slice-eco1,bench_read_rate_at_trc_banks,0.467
voq_slice-eco1,bench_read_share_pct,47.2
voq_slice-eco1,bench_read_wait_longest_at_limit_1,41
voq_slice-eco1,bench_read_wait_longest_at_limit_40,80
voq_slice-eco1,bench_read_wait_longest_at_limit_511,552
voq_slice-eco1,bench_throughput_gbps,542
voq_slice-eco1,cell_area_um2,6247.53
voq_slice-eco1,core_area_um2,33557.1
voq_slice-eco1,die_area_um2,34820
voq_slice-eco1,die_aspect,1.6022
voq_slice-eco1,excepted_endpoints,11540
voq_slice-eco1,exceptions,22
voq_slice-eco1,hold_slack_ns,0.007929
voq_slice-eco1,max_delays_ns,0.943
voq_slice-eco1,period_ns,0.943
voq_slice-eco1,power_mw,54.5055
voq_slice-eco1,setup_slack_ns,0.032199
voq_slice-eco1,synth_cells,29315
voq_slice-eco1,timed_endpoints,48094
voq_slice-eco1,wire_length_um,568372
voq_slice-eco2,bench_read_rate_at_trc_banks,0.467
voq_slice-eco2,bench_read_share_pct,47.2
voq_slice-eco2,bench_read_wait_longest_at_limit_1,41
voq_slice-eco2,bench_read_wait_longest_at_limit_40,80
voq_slice-eco2,bench_read_wait_longest_at_limit_511,552
voq_slice-eco2,bench_throughput_gbps,542
voq_slice-eco2,cell_area_um2,6338.63
voq_slice-eco2,core_area_um2,33557.1
voq_slice-eco2,die_area_um2,34820
voq_slice-eco2,die_aspect,1.6022
voq_slice-eco2,excepted_endpoints,11540
voq_slice-eco2,exceptions,22
voq_slice-eco2,hold_slack_ns,0.007944
voq_slice-eco2,max_delays_ns,0.943
voq_slice-eco2,period_ns,0.943
voq_slice-eco2,power_mw,54.5142
voq_slice-eco2,setup_slack_ns,0.032035
voq_slice-eco2,synth_cells,29439
voq_slice-eco2,timed_endpoints,48094
voq_slice-eco2,wire_length_um,569565
voq_slice-eco3,bench_read_rate_at_trc_banks,0.467
voq_slice-eco3,bench_read_share_pct,47.2
voq_slice-eco3,bench_read_wait_longest_at_limit_1,41
voq_slice-eco3,bench_read_wait_longest_at_limit_40,80
voq_slice-eco3,bench_read_wait_longest_at_limit_511,552
voq_slice-eco3,bench_throughput_gbps,542
voq_slice-eco3,cell_area_um2,6338.63
voq_slice-eco3,core_area_um2,33557.1
voq_slice-eco3,die_area_um2,34820
voq_slice-eco3,die_aspect,1.6022
voq_slice-eco3,excepted_endpoints,11552
voq_slice-eco3,exceptions,22
voq_slice-eco3,hold_slack_ns,0.006639
voq_slice-eco3,max_delays_ns,0.943
voq_slice-eco3,period_ns,0.943
voq_slice-eco3,power_mw,54.5219
voq_slice-eco3,setup_slack_ns,0.029158
voq_slice-eco3,synth_cells,29614
voq_slice-eco3,timed_endpoints,48094
voq_slice-eco3,wire_length_um,576491
voq_slice-recovery,bench_read_rate_at_trc_banks,0.467
voq_slice-recovery,bench_read_share_pct,47.2
voq_slice-recovery,bench_throughput_gbps,542
voq_slice-recovery,cell_area_um2,6229.49
voq_slice-recovery,core_area_um2,33557.1
voq_slice-recovery,die_area_um2,34820
voq_slice-recovery,die_aspect,1.6022
voq_slice-recovery,excepted_endpoints,11468
voq_slice-recovery,exceptions,22
voq_slice-recovery,hold_slack_ns,0.009452
voq_slice-recovery,max_delays_ns,0.943
voq_slice-recovery,period_ns,0.943
voq_slice-recovery,power_mw,54.5735
voq_slice-recovery,setup_slack_ns,0.046339
voq_slice-recovery,standard_cell_power_mw,13.4044
voq_slice-recovery,synth_cells,29249
voq_slice-recovery,timed_endpoints,47982
voq_slice-recovery,wire_length_um,563927
voq_slice-spares,bench_read_rate_at_trc_banks,0.467
voq_slice-spares,bench_read_share_pct,47.2
voq_slice-spares,bench_read_wait_longest_at_limit_1,41
voq_slice-spares,bench_read_wait_longest_at_limit_40,80
voq_slice-spares,bench_read_wait_longest_at_limit_511,552
voq_slice-spares,bench_throughput_gbps,542
voq_slice-spares,cell_area_um2,6338.63
voq_slice-spares,core_area_um2,33557.1
voq_slice-spares,die_area_um2,34820
voq_slice-spares,die_aspect,1.6022
voq_slice-spares,excepted_endpoints,11540
voq_slice-spares,exceptions,22
voq_slice-spares,hold_slack_ns,0.007939
voq_slice-spares,max_delays_ns,0.943
voq_slice-spares,period_ns,0.943
voq_slice-spares,power_mw,54.5139
voq_slice-spares,setup_slack_ns,0.031992
voq_slice-spares,synth_cells,29315
voq_slice-spares,timed_endpoints,48094
voq_slice-spares,wire_length_um,569464
