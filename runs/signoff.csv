name,figure,value
acq_bank,bench_lock_latency_cycles,213
acq_bank,bench_mbist_cycles,10297
acq_bank,bench_pairs_per_kcycle,1000
acq_bank,cell_area_um2,108614
acq_bank,core_area_um2,227406
acq_bank,die_area_um2,238685
acq_bank,excepted_endpoints,0
acq_bank,exceptions,4
acq_bank,hold_slack_ns,0.094964
acq_bank,period_ns,12.5
acq_bank,power_mw,12.2909
acq_bank,setup_slack_ns,2.73525
acq_bank,synth_cells,9122
acq_bank,timed_endpoints,10642
acq_bank,wire_length_um,288264
acq_top,bench_lock_latency_cycles,213
acq_top,bench_mbist_cycles,10297
acq_top,bench_pairs_per_kcycle,1000
acq_top,cell_area_um2,233395
acq_top,core_area_um2,7.49767e+06
acq_top,die_area_um2,7.6149e+06
acq_top,excepted_endpoints,3674
acq_top,exceptions,22
acq_top,hold_slack_ns,0.050284
acq_top,max_delays_ns,12.5
acq_top,period_ns,12.5
acq_top,power_mw,161.141
acq_top,setup_slack_ns,0.998998
acq_top,synth_cells,15294
acq_top,timed_endpoints,27601
acq_top,wire_length_um,1.55219e+06
acq_top_eco1,bench_lock_latency_cycles,213
acq_top_eco1,bench_mbist_cycles,10297
acq_top_eco1,bench_pairs_per_kcycle,1000
acq_top_eco1,cell_area_um2,231413
acq_top_eco1,core_area_um2,7.49767e+06
acq_top_eco1,die_area_um2,7.6149e+06
acq_top_eco1,excepted_endpoints,3724
acq_top_eco1,exceptions,22
acq_top_eco1,hold_slack_ns,0.04888
acq_top_eco1,max_delays_ns,12.5
acq_top_eco1,period_ns,12.5
acq_top_eco1,power_mw,161.081
acq_top_eco1,setup_slack_ns,1.0573
acq_top_eco1,synth_cells,15761
acq_top_eco1,timed_endpoints,28117
acq_top_eco1,wire_length_um,1.69559e+06
