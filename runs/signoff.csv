name,figure,value
aligner,bench_latency_cycles,12
aligner,bench_samples_per_clock,1
aligner,bench_update_cycles,8192
aligner,cell_area_um2,366565
aligner,core_area_um2,5.01211e+06
aligner,die_area_um2,5.17562e+06
aligner,excepted_endpoints,4
aligner,exceptions,8
aligner,hold_slack_ns,0.075004
aligner,max_delays_ns,5
aligner,period_ns,7.518
aligner,power_mw,78.6139
aligner,setup_slack_ns,0.660955
aligner,synth_cells,16009
aligner,timed_endpoints,13553
aligner,wire_length_um,1.96774e+06
aligner-150,bench_latency_cycles,12
aligner-150,bench_samples_per_clock,1
aligner-150,bench_update_cycles,8192
aligner-150,cell_area_um2,371937
aligner-150,core_area_um2,5.01211e+06
aligner-150,die_area_um2,5.17562e+06
aligner-150,excepted_endpoints,4
aligner-150,exceptions,8
aligner-150,hold_slack_ns,0.089012
aligner-150,max_delays_ns,5
aligner-150,period_ns,6.667
aligner-150,power_mw,91.5384
aligner-150,setup_slack_ns,0.406691
aligner-150,synth_cells,16063
aligner-150,timed_endpoints,13565
aligner-150,wire_length_um,2.07718e+06
aligner-150-eco2,bench_latency_cycles,12
aligner-150-eco2,bench_samples_per_clock,1
aligner-150-eco2,bench_update_cycles,8192
aligner-150-eco2,cell_area_um2,380443
aligner-150-eco2,core_area_um2,5.01211e+06
aligner-150-eco2,die_area_um2,5.17562e+06
aligner-150-eco2,excepted_endpoints,4
aligner-150-eco2,exceptions,8
aligner-150-eco2,hold_slack_ns,0.108954
aligner-150-eco2,max_delays_ns,5
aligner-150-eco2,period_ns,6.667
aligner-150-eco2,power_mw,91.0917
aligner-150-eco2,setup_slack_ns,0.385142
aligner-150-eco2,synth_cells,16066
aligner-150-eco2,timed_endpoints,13671
aligner-150-eco2,wire_length_um,1.98113e+06
aligner-150-lp,bench_latency_cycles,12
aligner-150-lp,bench_samples_per_clock,1
aligner-150-lp,bench_update_cycles,8192
aligner-150-lp,cell_area_um2,390887
aligner-150-lp,core_area_um2,5.01211e+06
aligner-150-lp,die_area_um2,5.17562e+06
aligner-150-lp,excepted_endpoints,8
aligner-150-lp,exceptions,8
aligner-150-lp,hold_slack_ns,0.119597
aligner-150-lp,max_delays_ns,5
aligner-150-lp,period_ns,6.667
aligner-150-lp,power_mw,79.2452
aligner-150-lp,setup_slack_ns,0.460679
aligner-150-lp,synth_cells,15629
aligner-150-lp,timed_endpoints,14221
aligner-150-lp,wire_length_um,1.99669e+06
aligner-150-spare,bench_latency_cycles,12
aligner-150-spare,bench_samples_per_clock,1
aligner-150-spare,bench_update_cycles,8192
aligner-150-spare,cell_area_um2,380443
aligner-150-spare,core_area_um2,5.01211e+06
aligner-150-spare,die_area_um2,5.17562e+06
aligner-150-spare,excepted_endpoints,4
aligner-150-spare,exceptions,8
aligner-150-spare,hold_slack_ns,0.108954
aligner-150-spare,max_delays_ns,5
aligner-150-spare,period_ns,6.667
aligner-150-spare,power_mw,90.8627
aligner-150-spare,setup_slack_ns,0.385142
aligner-150-spare,synth_cells,16132
aligner-150-spare,timed_endpoints,13669
aligner-150-spare,wire_length_um,1.9761e+06
aligner-eco1,bench_latency_cycles,12
aligner-eco1,bench_samples_per_clock,1
aligner-eco1,bench_update_cycles,8192
aligner-eco1,cell_area_um2,366944
aligner-eco1,core_area_um2,5.01211e+06
aligner-eco1,die_area_um2,5.17562e+06
aligner-eco1,excepted_endpoints,4
aligner-eco1,exceptions,8
aligner-eco1,hold_slack_ns,0.075004
aligner-eco1,max_delays_ns,5
aligner-eco1,period_ns,7.518
aligner-eco1,power_mw,78.649
aligner-eco1,setup_slack_ns,0.660914
aligner-eco1,synth_cells,15956
aligner-eco1,timed_endpoints,13565
aligner-eco1,wire_length_um,1.97267e+06
band,bench_cycles,16455
band,cell_area_um2,191742
band,core_area_um2,325064
band,die_area_um2,338948
band,excepted_endpoints,86
band,exceptions,7
band,hold_slack_ns,0.137004
band,max_delays_ns,7.5
band,period_ns,7.518
band,power_mw,12.6942
band,setup_slack_ns,0.738152
band,synth_cells,12826
band,timed_endpoints,4592
band,wire_length_um,488222
band-150,bench_cycles,16455
band-150,cell_area_um2,196425
band-150,core_area_um2,325064
band-150,die_area_um2,338948
band-150,excepted_endpoints,86
band-150,exceptions,7
band-150,hold_slack_ns,0.147126
band-150,max_delays_ns,6.4
band-150,period_ns,6.667
band-150,power_mw,14.9669
band-150,setup_slack_ns,0.506125
band-150,synth_cells,13003
band-150,timed_endpoints,4592
band-150,wire_length_um,484695
band-150-eco2,bench_cycles,16455
band-150-eco2,cell_area_um2,197296
band-150-eco2,core_area_um2,325064
band-150-eco2,die_area_um2,338948
band-150-eco2,excepted_endpoints,86
band-150-eco2,exceptions,7
band-150-eco2,hold_slack_ns,0.137949
band-150-eco2,max_delays_ns,6.4
band-150-eco2,period_ns,6.667
band-150-eco2,power_mw,14.6693
band-150-eco2,setup_slack_ns,0.411489
band-150-eco2,synth_cells,12939
band-150-eco2,timed_endpoints,4624
band-150-eco2,wire_length_um,478837
band-150-lp,bench_cycles,16455
band-150-lp,cell_area_um2,193558
band-150-lp,core_area_um2,325064
band-150-lp,die_area_um2,338948
band-150-lp,excepted_endpoints,86
band-150-lp,exceptions,7
band-150-lp,hold_slack_ns,0.124958
band-150-lp,max_delays_ns,6.4
band-150-lp,period_ns,6.667
band-150-lp,power_mw,13.1716
band-150-lp,setup_slack_ns,0.504003
band-150-lp,synth_cells,12454
band-150-lp,timed_endpoints,4702
band-150-lp,wire_length_um,475110
band-150-spare,bench_cycles,16455
band-150-spare,cell_area_um2,197296
band-150-spare,core_area_um2,325064
band-150-spare,die_area_um2,338948
band-150-spare,excepted_endpoints,86
band-150-spare,exceptions,7
band-150-spare,hold_slack_ns,0.137556
band-150-spare,max_delays_ns,6.4
band-150-spare,period_ns,6.667
band-150-spare,power_mw,14.6128
band-150-spare,setup_slack_ns,0.540101
band-150-spare,synth_cells,13003
band-150-spare,timed_endpoints,4624
band-150-spare,wire_length_um,472483
