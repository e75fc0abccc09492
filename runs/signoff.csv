name,figure,value
schedar_hje,bench_build_inserts_per_cycle,0.9369
schedar_hje,bench_build_rate_whole,0.9234
schedar_hje,bench_cycles,23800
schedar_hje,bench_first_match_latency_max,8
schedar_hje,bench_miss_probes_per_lane_cycle,0.8392
schedar_hje,bench_probes_per_lane_cycle,0.7509
schedar_hje,bench_workload_probe_end_ns,13870.5
schedar_hje,bench_workload_probe_start_ns,2960.1
schedar_hje,cell_area_um2,8339.38
schedar_hje,core_area_um2,34061.8
schedar_hje,die_area_um2,35062.7
schedar_hje,excepted_endpoints,438
schedar_hje,exceptions,12
schedar_hje,hold_slack_ns,0.008608
schedar_hje,max_delays_ns,8.25
schedar_hje,period_ns,1
schedar_hje,power_mw,97.8684
schedar_hje,setup_slack_ns,0.040239
schedar_hje,synth_cells,32857
schedar_hje,timed_endpoints,48714
schedar_hje,wire_length_um,502979
schedar_hje_1g1,bench_build_inserts_per_cycle,0.9369
schedar_hje_1g1,bench_build_rate_whole,0.9234
schedar_hje_1g1,bench_cycles,23830
schedar_hje_1g1,bench_first_match_latency_max,8
schedar_hje_1g1,bench_miss_probes_per_lane_cycle,0.8392
schedar_hje_1g1,bench_probes_per_lane_cycle,0.7509
schedar_hje_1g1,bench_workload_probe_end_ns,12634
schedar_hje_1g1,bench_workload_probe_start_ns,2705.1
schedar_hje_1g1,cell_area_um2,8350.49
schedar_hje_1g1,core_area_um2,34061.8
schedar_hje_1g1,die_area_um2,35062.7
schedar_hje_1g1,excepted_endpoints,438
schedar_hje_1g1,exceptions,12
schedar_hje_1g1,hold_slack_ns,0.009082
schedar_hje_1g1,max_delays_ns,7.977
schedar_hje_1g1,period_ns,0.909
schedar_hje_1g1,power_mw,108.04
schedar_hje_1g1,setup_slack_ns,0.008979
schedar_hje_1g1,synth_cells,32898
schedar_hje_1g1,timed_endpoints,48716
schedar_hje_1g1,wire_length_um,510639
schedar_hje_2to1,bench_build_inserts_per_cycle,0.9369
schedar_hje_2to1,bench_build_rate_whole,0.9234
schedar_hje_2to1,bench_cycles,23800
schedar_hje_2to1,bench_first_match_latency_max,8
schedar_hje_2to1,bench_miss_probes_per_lane_cycle,0.8392
schedar_hje_2to1,bench_probes_per_lane_cycle,0.7509
schedar_hje_2to1,bench_workload_probe_end_ns,13870.5
schedar_hje_2to1,bench_workload_probe_start_ns,2960.1
schedar_hje_2to1,cell_area_um2,8253.88
schedar_hje_2to1,core_area_um2,34013.5
schedar_hje_2to1,die_area_um2,34863.3
schedar_hje_2to1,excepted_endpoints,438
schedar_hje_2to1,exceptions,12
schedar_hje_2to1,hold_slack_ns,0.009087
schedar_hje_2to1,max_delays_ns,8.25
schedar_hje_2to1,period_ns,1
schedar_hje_2to1,power_mw,97.3272
schedar_hje_2to1,setup_slack_ns,0.050302
schedar_hje_2to1,synth_cells,32857
schedar_hje_2to1,timed_endpoints,48564
schedar_hje_2to1,wire_length_um,488982
schedar_hje_eco,bench_build_inserts_per_cycle,0.9369
schedar_hje_eco,bench_cycles,23803
schedar_hje_eco,bench_first_match_latency_max,8
schedar_hje_eco,bench_miss_probes_per_lane_cycle,0.8392
schedar_hje_eco,bench_probes_per_lane_cycle,0.7508
schedar_hje_eco,bench_workload_probe_end_ns,13872.5
schedar_hje_eco,bench_workload_probe_start_ns,2960.1
schedar_hje_eco,cell_area_um2,8334.12
schedar_hje_eco,core_area_um2,34061.8
schedar_hje_eco,die_area_um2,35062.7
schedar_hje_eco,excepted_endpoints,438
schedar_hje_eco,exceptions,12
schedar_hje_eco,hold_slack_ns,0.00904
schedar_hje_eco,max_delays_ns,8.25
schedar_hje_eco,period_ns,1
schedar_hje_eco,power_mw,98.3396
schedar_hje_eco,setup_slack_ns,0.045721
schedar_hje_eco,synth_cells,32769
schedar_hje_eco,timed_endpoints,48766
schedar_hje_eco,wire_length_um,513515
