name,figure,value
trch_mux,bench_bist_end_ns,394451
trch_mux,bench_bist_start_ns,26651
trch_mux,bench_burst_end_ns,91171
trch_mux,bench_burst_start_ns,10905
trch_mux,bench_coded_bits_per_cycle,5.5
trch_mux,bench_egress_latency_cycles,7
trch_mux,cell_area_um2,1.55388e+06
trch_mux,core_area_um2,5.06658e+06
trch_mux,die_area_um2,5.16759e+06
trch_mux,excepted_endpoints,4270
trch_mux,exceptions,9
trch_mux,hold_slack_ns,0.101702
trch_mux,max_delays_ns,8
trch_mux,period_ns,8.138
trch_mux,power_mw,51.9997
trch_mux,setup_slack_ns,0.760235
trch_mux,synth_cells,65860
trch_mux,timed_endpoints,45747
trch_mux,wire_length_um,5.02883e+06
trch_mux_eco1,bench_back_to_back_coded_bits_per_cycle,5.7
trch_mux_eco1,bench_bist_end_ns,394451
trch_mux_eco1,bench_bist_start_ns,26651
trch_mux_eco1,bench_burst_end_ns,91171
trch_mux_eco1,bench_burst_start_ns,10905
trch_mux_eco1,bench_coded_bits_per_cycle,5.5
trch_mux_eco1,bench_egress_latency_cycles,7
trch_mux_eco1,cell_area_um2,1.55388e+06
trch_mux_eco1,core_area_um2,5.06658e+06
trch_mux_eco1,die_area_um2,5.16759e+06
trch_mux_eco1,excepted_endpoints,4270
trch_mux_eco1,exceptions,9
trch_mux_eco1,hold_slack_ns,0.101297
trch_mux_eco1,max_delays_ns,8
trch_mux_eco1,period_ns,8.138
trch_mux_eco1,power_mw,52.0295
trch_mux_eco1,setup_slack_ns,0.239238
trch_mux_eco1,synth_cells,66152
trch_mux_eco1,timed_endpoints,45747
trch_mux_eco1,wire_length_um,5.07881e+06
trch_mux_eco2,bench_back_to_back_coded_bits_per_cycle,5.7
trch_mux_eco2,bench_bist_end_ns,394451
trch_mux_eco2,bench_bist_start_ns,26651
trch_mux_eco2,bench_burst_end_ns,91171
trch_mux_eco2,bench_burst_start_ns,10905
trch_mux_eco2,bench_coded_bits_per_cycle,5.5
trch_mux_eco2,bench_egress_latency_cycles,3
trch_mux_eco2,cell_area_um2,1.54602e+06
trch_mux_eco2,core_area_um2,5.06658e+06
trch_mux_eco2,die_area_um2,5.16759e+06
trch_mux_eco2,excepted_endpoints,4274
trch_mux_eco2,exceptions,9
trch_mux_eco2,hold_slack_ns,0.089399
trch_mux_eco2,max_delays_ns,8
trch_mux_eco2,period_ns,8.138
trch_mux_eco2,power_mw,68.426
trch_mux_eco2,setup_slack_ns,0.14083
trch_mux_eco2,synth_cells,66104
trch_mux_eco2,timed_endpoints,45754
trch_mux_eco2,wire_length_um,5.10537e+06
trch_mux_eco3,bench_back_to_back_coded_bits_per_cycle,5.7
trch_mux_eco3,bench_bist_end_ns,394451
trch_mux_eco3,bench_bist_start_ns,26651
trch_mux_eco3,bench_burst_end_ns,91171
trch_mux_eco3,bench_burst_start_ns,10905
trch_mux_eco3,bench_coded_bits_per_cycle,5.5
trch_mux_eco3,bench_egress_latency_cycles,3
trch_mux_eco3,cell_area_um2,1.54345e+06
trch_mux_eco3,core_area_um2,5.06658e+06
trch_mux_eco3,die_area_um2,5.16759e+06
trch_mux_eco3,excepted_endpoints,4274
trch_mux_eco3,exceptions,9
trch_mux_eco3,hold_slack_ns,0.093752
trch_mux_eco3,max_delays_ns,8
trch_mux_eco3,period_ns,8.138
trch_mux_eco3,power_mw,68.3159
trch_mux_eco3,setup_slack_ns,0.378827
trch_mux_eco3,synth_cells,66228
trch_mux_eco3,timed_endpoints,45754
trch_mux_eco3,wire_length_um,5.07112e+06
