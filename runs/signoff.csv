name,figure,value
trch_mux,bench_bist_end_ns,394451
trch_mux,bench_bist_start_ns,26651
trch_mux,bench_burst_end_ns,110771
trch_mux,bench_burst_start_ns,8187
trch_mux,bench_coded_bits_per_cycle,4.3
trch_mux,bench_egress_latency_cycles,7
trch_mux,cell_area_um2,1.52257e+06
trch_mux,core_area_um2,5.06658e+06
trch_mux,die_area_um2,5.16759e+06
trch_mux,excepted_endpoints,3604
trch_mux,exceptions,9
trch_mux,hold_slack_ns,0.096413
trch_mux,max_delays_ns,8
trch_mux,period_ns,8.138
trch_mux,power_mw,67.1641
trch_mux,setup_slack_ns,0.527834
trch_mux,synth_cells,79039
trch_mux,timed_endpoints,41523
trch_mux,wire_length_um,4.94235e+06
