name,figure,value
iommu-a,bench_cycles,13548
iommu-a,bench_hit_latency_cycles,6
iommu-a,bench_hit_translations_per_kcycle,2000
iommu-a,bench_random_hit_translations_per_kcycle,1747
iommu-a,bench_rehash_turnaround_cycles,4
iommu-a,bench_walks_per_walker_per_round_trip_milli,836
iommu-a,cell_area_um2,14930.8
iommu-a,core_area_um2,72658.6
iommu-a,die_area_um2,73920
iommu-a,excepted_endpoints,1408
iommu-a,exceptions,7
iommu-a,hold_slack_ns,0.006277
iommu-a,max_delays_ns,0.851
iommu-a,period_ns,0.851
iommu-a,power_mw,251.376
iommu-a,setup_slack_ns,0.003814
iommu-a,synth_cells,79649
iommu-a,timed_endpoints,81599
iommu-a,wire_length_um,1.20357e+06
iommu-a-eco1,bench_cycles,14127
iommu-a-eco1,bench_hit_latency_cycles,6
iommu-a-eco1,bench_hit_translations_per_kcycle,2000
iommu-a-eco1,bench_random_hit_translations_per_kcycle,1747
iommu-a-eco1,bench_rehash_turnaround_cycles,4
iommu-a-eco1,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-eco1,cell_area_um2,14949.9
iommu-a-eco1,core_area_um2,72658.6
iommu-a-eco1,die_area_um2,73920
iommu-a-eco1,excepted_endpoints,1408
iommu-a-eco1,exceptions,7
iommu-a-eco1,hold_slack_ns,0.006278
iommu-a-eco1,max_delays_ns,0.851
iommu-a-eco1,period_ns,0.851
iommu-a-eco1,power_mw,251.179
iommu-a-eco1,setup_slack_ns,0.003814
iommu-a-eco1,synth_cells,80847
iommu-a-eco1,timed_endpoints,81667
iommu-a-eco1,wire_length_um,1.20786e+06
iommu-a-eco2,bench_cycles,14127
iommu-a-eco2,bench_hit_latency_cycles,6
iommu-a-eco2,bench_hit_translations_per_kcycle,2000
iommu-a-eco2,bench_random_hit_translations_per_kcycle,1747
iommu-a-eco2,bench_rehash_turnaround_cycles,4
iommu-a-eco2,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-eco2,cell_area_um2,15041.1
iommu-a-eco2,core_area_um2,72658.6
iommu-a-eco2,die_area_um2,73920
iommu-a-eco2,excepted_endpoints,1408
iommu-a-eco2,exceptions,7
iommu-a-eco2,hold_slack_ns,0.00677
iommu-a-eco2,max_delays_ns,0.851
iommu-a-eco2,period_ns,0.851
iommu-a-eco2,power_mw,251.363
iommu-a-eco2,setup_slack_ns,0.003814
iommu-a-eco2,synth_cells,80847
iommu-a-eco2,timed_endpoints,81833
iommu-a-eco2,wire_length_um,1.21155e+06
iommu-a-eco3,bench_cycles,14127
iommu-a-eco3,bench_hit_latency_cycles,6
iommu-a-eco3,bench_hit_translations_per_kcycle,2000
iommu-a-eco3,bench_random_hit_translations_per_kcycle,1747
iommu-a-eco3,bench_rehash_turnaround_cycles,4
iommu-a-eco3,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-eco3,cell_area_um2,15041.1
iommu-a-eco3,core_area_um2,72658.6
iommu-a-eco3,die_area_um2,73920
iommu-a-eco3,excepted_endpoints,1408
iommu-a-eco3,exceptions,7
iommu-a-eco3,hold_slack_ns,0.00677
iommu-a-eco3,max_delays_ns,0.851
iommu-a-eco3,period_ns,0.851
iommu-a-eco3,power_mw,251.366
iommu-a-eco3,setup_slack_ns,0.003814
iommu-a-eco3,synth_cells,80669
iommu-a-eco3,timed_endpoints,81837
iommu-a-eco3,wire_length_um,1.2133e+06
iommu-a-eco4,bench_cycles,14127
iommu-a-eco4,bench_hit_latency_cycles,6
iommu-a-eco4,bench_hit_translations_per_kcycle,2000
iommu-a-eco4,bench_random_hit_translations_per_kcycle,1747
iommu-a-eco4,bench_rehash_turnaround_cycles,4
iommu-a-eco4,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-eco4,cell_area_um2,15070.8
iommu-a-eco4,core_area_um2,72658.6
iommu-a-eco4,die_area_um2,73920
iommu-a-eco4,excepted_endpoints,1408
iommu-a-eco4,exceptions,7
iommu-a-eco4,hold_slack_ns,0.006757
iommu-a-eco4,max_delays_ns,0.851
iommu-a-eco4,period_ns,0.851
iommu-a-eco4,power_mw,251.398
iommu-a-eco4,setup_slack_ns,0.003794
iommu-a-eco4,synth_cells,80856
iommu-a-eco4,timed_endpoints,81861
iommu-a-eco4,wire_length_um,1.22151e+06
iommu-a-fast,bench_cycles,14127
iommu-a-fast,bench_hit_latency_cycles,6
iommu-a-fast,bench_hit_translations_per_kcycle,2000
iommu-a-fast,bench_random_hit_translations_per_kcycle,1747
iommu-a-fast,bench_rehash_turnaround_cycles,4
iommu-a-fast,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-fast,cell_area_um2,14913.7
iommu-a-fast,core_area_um2,72658.6
iommu-a-fast,die_area_um2,73920
iommu-a-fast,excepted_endpoints,1170
iommu-a-fast,exceptions,7
iommu-a-fast,hold_slack_ns,0.008132
iommu-a-fast,max_delays_ns,0.8
iommu-a-fast,period_ns,0.8
iommu-a-fast,power_mw,265.936
iommu-a-fast,setup_slack_ns,0.014536
iommu-a-fast,synth_cells,81704
iommu-a-fast,timed_endpoints,81847
iommu-a-fast,wire_length_um,1.05945e+06
iommu-a-fast-eco4,bench_cycles,14127
iommu-a-fast-eco4,bench_hit_latency_cycles,6
iommu-a-fast-eco4,bench_hit_translations_per_kcycle,2000
iommu-a-fast-eco4,bench_random_hit_translations_per_kcycle,1747
iommu-a-fast-eco4,bench_rehash_turnaround_cycles,4
iommu-a-fast-eco4,bench_walks_per_walker_per_round_trip_milli,836
iommu-a-fast-eco4,cell_area_um2,14943.3
iommu-a-fast-eco4,core_area_um2,72658.6
iommu-a-fast-eco4,die_area_um2,73920
iommu-a-fast-eco4,excepted_endpoints,1170
iommu-a-fast-eco4,exceptions,7
iommu-a-fast-eco4,hold_slack_ns,0.008168
iommu-a-fast-eco4,max_delays_ns,0.8
iommu-a-fast-eco4,period_ns,0.8
iommu-a-fast-eco4,power_mw,265.96
iommu-a-fast-eco4,setup_slack_ns,0.013955
iommu-a-fast-eco4,synth_cells,80856
iommu-a-fast-eco4,timed_endpoints,81871
iommu-a-fast-eco4,wire_length_um,1.06497e+06
iommu-b,bench_cycles,13548
iommu-b,bench_hit_latency_cycles,6
iommu-b,bench_hit_translations_per_kcycle,2000
iommu-b,bench_random_hit_translations_per_kcycle,1747
iommu-b,bench_rehash_turnaround_cycles,4
iommu-b,bench_walks_per_walker_per_round_trip_milli,836
iommu-b,cell_area_um2,14930.8
iommu-b,core_area_um2,66218.4
iommu-b,die_area_um2,67452
iommu-b,excepted_endpoints,1408
iommu-b,exceptions,7
iommu-b,hold_slack_ns,0.006513
iommu-b,max_delays_ns,0.851
iommu-b,period_ns,0.851
iommu-b,power_mw,251.425
iommu-b,setup_slack_ns,0.013332
iommu-b,synth_cells,79649
iommu-b,timed_endpoints,81599
iommu-b,wire_length_um,1.20003e+06
iommu-b-eco1,bench_cycles,14127
iommu-b-eco1,bench_hit_latency_cycles,6
iommu-b-eco1,bench_hit_translations_per_kcycle,2000
iommu-b-eco1,bench_random_hit_translations_per_kcycle,1747
iommu-b-eco1,bench_rehash_turnaround_cycles,4
iommu-b-eco1,bench_walks_per_walker_per_round_trip_milli,836
iommu-b-eco1,cell_area_um2,14949.9
iommu-b-eco1,core_area_um2,66218.4
iommu-b-eco1,die_area_um2,67452
iommu-b-eco1,excepted_endpoints,1408
iommu-b-eco1,exceptions,7
iommu-b-eco1,hold_slack_ns,0.006506
iommu-b-eco1,max_delays_ns,0.851
iommu-b-eco1,period_ns,0.851
iommu-b-eco1,power_mw,251.226
iommu-b-eco1,setup_slack_ns,0.012348
iommu-b-eco1,synth_cells,80847
iommu-b-eco1,timed_endpoints,81667
iommu-b-eco1,wire_length_um,1.20432e+06
iommu-b-eco2,bench_cycles,14127
iommu-b-eco2,bench_hit_latency_cycles,6
iommu-b-eco2,bench_hit_translations_per_kcycle,2000
iommu-b-eco2,bench_random_hit_translations_per_kcycle,1747
iommu-b-eco2,bench_rehash_turnaround_cycles,4
iommu-b-eco2,bench_walks_per_walker_per_round_trip_milli,836
iommu-b-eco2,cell_area_um2,14952.8
iommu-b-eco2,core_area_um2,66218.4
iommu-b-eco2,die_area_um2,67452
iommu-b-eco2,excepted_endpoints,1408
iommu-b-eco2,exceptions,7
iommu-b-eco2,hold_slack_ns,0.006272
iommu-b-eco2,max_delays_ns,0.851
iommu-b-eco2,period_ns,0.851
iommu-b-eco2,power_mw,251.373
iommu-b-eco2,setup_slack_ns,0.012227
iommu-b-eco2,synth_cells,80847
iommu-b-eco2,timed_endpoints,81833
iommu-b-eco2,wire_length_um,1.20824e+06
iommu-b-eco3,bench_cycles,14127
iommu-b-eco3,bench_hit_latency_cycles,6
iommu-b-eco3,bench_hit_translations_per_kcycle,2000
iommu-b-eco3,bench_random_hit_translations_per_kcycle,1747
iommu-b-eco3,bench_rehash_turnaround_cycles,4
iommu-b-eco3,bench_walks_per_walker_per_round_trip_milli,836
iommu-b-eco3,cell_area_um2,14952.8
iommu-b-eco3,core_area_um2,66218.4
iommu-b-eco3,die_area_um2,67452
iommu-b-eco3,excepted_endpoints,1408
iommu-b-eco3,exceptions,7
iommu-b-eco3,hold_slack_ns,0.006278
iommu-b-eco3,max_delays_ns,0.851
iommu-b-eco3,period_ns,0.851
iommu-b-eco3,power_mw,251.375
iommu-b-eco3,setup_slack_ns,0.012024
iommu-b-eco3,synth_cells,80669
iommu-b-eco3,timed_endpoints,81837
iommu-b-eco3,wire_length_um,1.20999e+06
iommu-b-eco4,bench_cycles,14127
iommu-b-eco4,bench_hit_latency_cycles,6
iommu-b-eco4,bench_hit_translations_per_kcycle,2000
iommu-b-eco4,bench_random_hit_translations_per_kcycle,1747
iommu-b-eco4,bench_rehash_turnaround_cycles,4
iommu-b-eco4,bench_walks_per_walker_per_round_trip_milli,836
iommu-b-eco4,cell_area_um2,14953.3
iommu-b-eco4,core_area_um2,66218.4
iommu-b-eco4,die_area_um2,67452
iommu-b-eco4,excepted_endpoints,1408
iommu-b-eco4,exceptions,7
iommu-b-eco4,hold_slack_ns,0.006743
iommu-b-eco4,max_delays_ns,0.851
iommu-b-eco4,period_ns,0.851
iommu-b-eco4,power_mw,251.392
iommu-b-eco4,setup_slack_ns,0.011971
iommu-b-eco4,synth_cells,80856
iommu-b-eco4,timed_endpoints,81861
iommu-b-eco4,wire_length_um,1.21711e+06
iommu-c,bench_cycles,14127
iommu-c,bench_hit_latency_cycles,6
iommu-c,bench_hit_translations_per_kcycle,2000
iommu-c,bench_random_hit_translations_per_kcycle,1747
iommu-c,bench_rehash_turnaround_cycles,4
iommu-c,bench_walks_per_walker_per_round_trip_milli,836
iommu-c,cell_area_um2,14990.5
iommu-c,core_area_um2,58503.6
iommu-c,die_area_um2,59568
iommu-c,excepted_endpoints,1406
iommu-c,exceptions,7
iommu-c,hold_slack_ns,0.008316
iommu-c,max_delays_ns,0.851
iommu-c,period_ns,0.851
iommu-c,power_mw,251.18
iommu-c,setup_slack_ns,0.015792
iommu-c,synth_cells,80669
iommu-c,timed_endpoints,81866
iommu-c,wire_length_um,1.14666e+06
iommu-c-eco4,bench_cycles,14127
iommu-c-eco4,bench_hit_latency_cycles,6
iommu-c-eco4,bench_hit_translations_per_kcycle,2000
iommu-c-eco4,bench_random_hit_translations_per_kcycle,1747
iommu-c-eco4,bench_rehash_turnaround_cycles,4
iommu-c-eco4,bench_walks_per_walker_per_round_trip_milli,836
iommu-c-eco4,cell_area_um2,15020.3
iommu-c-eco4,core_area_um2,58503.6
iommu-c-eco4,die_area_um2,59568
iommu-c-eco4,excepted_endpoints,1406
iommu-c-eco4,exceptions,7
iommu-c-eco4,hold_slack_ns,0.008316
iommu-c-eco4,max_delays_ns,0.851
iommu-c-eco4,period_ns,0.851
iommu-c-eco4,power_mw,251.21
iommu-c-eco4,setup_slack_ns,0.014632
iommu-c-eco4,synth_cells,80856
iommu-c-eco4,timed_endpoints,81890
iommu-c-eco4,wire_length_um,1.15508e+06
