name,figure,value
loach_pfe,bench_cycles,3822
loach_pfe,bench_fold_slots_per_kcycle,4000
loach_pfe,bench_merged_slots_per_kcycle,4000
loach_pfe,cell_area_um2,13662.9
loach_pfe,core_area_um2,32758
loach_pfe,die_area_um2,33547.7
loach_pfe,excepted_endpoints,1756
loach_pfe,exceptions,11
loach_pfe,hold_slack_ns,0.004241
loach_pfe,max_delays_ns,0.889
loach_pfe,period_ns,0.889
loach_pfe,power_mw,189.33
loach_pfe,setup_slack_ns,0.006123
loach_pfe,synth_cells,83392
loach_pfe,timed_endpoints,73372
loach_pfe,wire_length_um,634011
loach_pfe_eco,bench_cycles,3822
loach_pfe_eco,bench_fold_slots_per_kcycle,4000
loach_pfe_eco,bench_merged_slots_per_kcycle,4000
loach_pfe_eco,cell_area_um2,13680
loach_pfe_eco,core_area_um2,32758
loach_pfe_eco,die_area_um2,33547.7
loach_pfe_eco,excepted_endpoints,1780
loach_pfe_eco,exceptions,11
loach_pfe_eco,hold_slack_ns,0.003774
loach_pfe_eco,max_delays_ns,0.889
loach_pfe_eco,period_ns,0.889
loach_pfe_eco,power_mw,189.353
loach_pfe_eco,setup_slack_ns,0.006364
loach_pfe_eco,synth_cells,83428
loach_pfe_eco,timed_endpoints,73468
loach_pfe_eco,wire_length_um,636130
loach_pfe_tapeout,bench_cycles,3822
loach_pfe_tapeout,bench_fold_slots_per_kcycle,4000
loach_pfe_tapeout,bench_merged_slots_per_kcycle,4000
loach_pfe_tapeout,cell_area_um2,13813.6
loach_pfe_tapeout,core_area_um2,32758
loach_pfe_tapeout,die_area_um2,33547.7
loach_pfe_tapeout,excepted_endpoints,1780
loach_pfe_tapeout,exceptions,11
loach_pfe_tapeout,hold_slack_ns,0.007854
loach_pfe_tapeout,max_delays_ns,0.889
loach_pfe_tapeout,period_ns,0.889
loach_pfe_tapeout,power_mw,189.358
loach_pfe_tapeout,setup_slack_ns,0.006079
loach_pfe_tapeout,synth_cells,83428
loach_pfe_tapeout,timed_endpoints,73468
loach_pfe_tapeout,wire_length_um,636935
