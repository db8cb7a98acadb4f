name,figure,value
chitral_ulsw,bench_latency_mismatch_cycles,0
chitral_ulsw,bench_replay_latency_cycles,55
chitral_ulsw,bench_samples_per_kcycle,1000
chitral_ulsw,cell_area_um2,8386.58
chitral_ulsw,core_area_um2,29492.3
chitral_ulsw,die_area_um2,30254.5
chitral_ulsw,excepted_endpoints,2668
chitral_ulsw,exceptions,22
chitral_ulsw,hold_slack_ns,0.012028
chitral_ulsw,max_delays_ns,12.8889
chitral_ulsw,period_ns,0.888888
chitral_ulsw,power_mw,35.1215
chitral_ulsw,setup_slack_ns,0.119375
chitral_ulsw,synth_cells,51028
chitral_ulsw,timed_endpoints,55841
chitral_ulsw,wire_length_um,271474
chitral_ulsw_1g25,bench_latency_mismatch_cycles,0
chitral_ulsw_1g25,bench_replay_latency_cycles,55
chitral_ulsw_1g25,bench_samples_per_kcycle,1000
chitral_ulsw_1g25,cell_area_um2,8386.58
chitral_ulsw_1g25,core_area_um2,29492.3
chitral_ulsw_1g25,die_area_um2,30254.5
chitral_ulsw_1g25,excepted_endpoints,2668
chitral_ulsw_1g25,exceptions,22
chitral_ulsw_1g25,hold_slack_ns,0.012028
chitral_ulsw_1g25,max_delays_ns,12.8
chitral_ulsw_1g25,period_ns,0.8
chitral_ulsw_1g25,power_mw,36.8612
chitral_ulsw_1g25,setup_slack_ns,0.033154
chitral_ulsw_1g25,synth_cells,51028
chitral_ulsw_1g25,timed_endpoints,55841
chitral_ulsw_1g25,wire_length_um,271474
chitral_ulsw_4bank,bench_latency_mismatch_cycles,0
chitral_ulsw_4bank,bench_replay_latency_cycles,55
chitral_ulsw_4bank,bench_samples_per_kcycle,1000
chitral_ulsw_4bank,cell_area_um2,8566.48
chitral_ulsw_4bank,core_area_um2,30407.9
chitral_ulsw_4bank,die_area_um2,31181.8
chitral_ulsw_4bank,excepted_endpoints,2668
chitral_ulsw_4bank,exceptions,22
chitral_ulsw_4bank,hold_slack_ns,0.012049
chitral_ulsw_4bank,max_delays_ns,12.8889
chitral_ulsw_4bank,period_ns,0.888888
chitral_ulsw_4bank,power_mw,34.6345
chitral_ulsw_4bank,setup_slack_ns,0.041674
chitral_ulsw_4bank,synth_cells,52338
chitral_ulsw_4bank,timed_endpoints,60164
chitral_ulsw_4bank,wire_length_um,262908
chitral_ulsw_eco,bench_latency_mismatch_cycles,0
chitral_ulsw_eco,bench_replay_latency_cycles,55
chitral_ulsw_eco,bench_samples_per_kcycle,1000
chitral_ulsw_eco,cell_area_um2,8055.58
chitral_ulsw_eco,core_area_um2,29492.3
chitral_ulsw_eco,die_area_um2,30254.5
chitral_ulsw_eco,excepted_endpoints,2668
chitral_ulsw_eco,exceptions,22
chitral_ulsw_eco,hold_slack_ns,0.01438
chitral_ulsw_eco,max_delays_ns,12.888
chitral_ulsw_eco,period_ns,0.888888
chitral_ulsw_eco,power_mw,42.0708
chitral_ulsw_eco,setup_slack_ns,0.024883
chitral_ulsw_eco,synth_cells,50087
chitral_ulsw_eco,timed_endpoints,55802
chitral_ulsw_eco,wire_length_um,265460
chitral_ulsw_revision,bench_latency_mismatch_cycles,0
chitral_ulsw_revision,bench_replay_latency_cycles,55
chitral_ulsw_revision,bench_samples_per_kcycle,1000
chitral_ulsw_revision,cell_area_um2,8124.88
chitral_ulsw_revision,core_area_um2,29492.3
chitral_ulsw_revision,die_area_um2,30254.5
chitral_ulsw_revision,excepted_endpoints,2668
chitral_ulsw_revision,exceptions,22
chitral_ulsw_revision,hold_slack_ns,0.014593
chitral_ulsw_revision,max_delays_ns,12.888
chitral_ulsw_revision,period_ns,0.888888
chitral_ulsw_revision,power_mw,34.7876
chitral_ulsw_revision,setup_slack_ns,0.036204
chitral_ulsw_revision,synth_cells,49942
chitral_ulsw_revision,timed_endpoints,55832
chitral_ulsw_revision,wire_length_um,276440
