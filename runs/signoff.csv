name,figure,value
piombino,bench_iso_share_pct,83.2
piombino,bench_r3_false_s100_after_cycles,3
piombino,bench_r3_false_s400_after_cycles,3
piombino,bench_r3_s100_cycles,3
piombino,bench_r3_s400_cycles,3
piombino,bench_r3_write_s100_cycles,3
piombino,bench_r3_write_s400_cycles,3
piombino,bench_r4_spacing_error_ns,224
piombino,bench_workload_end_ns,879433
piombino,bench_workload_start_ns,628966
piombino,cell_area_um2,1.32249e+06
piombino,core_area_um2,4.17667e+06
piombino,die_area_um2,8.5849e+06
piombino,die_aspect,0
piombino,excepted_endpoints,15077
piombino,exceptions,28
piombino,hold_slack_ns,0.066052
piombino,max_delays_ns,8.68
piombino,multicycles,3
piombino,period_ns,8.68
piombino,power_mw,50.6321
piombino,setup_slack_ns,0.07421
piombino,synth_cells,50035
piombino,timed_endpoints,71688
piombino,wire_length_um,5.20713e+06
piombino_eco,bench_iso_share_pct,83.2
piombino_eco,bench_r3_false_s100_after_cycles,3
piombino_eco,bench_r3_false_s400_after_cycles,3
piombino_eco,bench_r3_s100_cycles,3
piombino_eco,bench_r3_s400_cycles,3
piombino_eco,bench_r3_write_s100_cycles,3
piombino_eco,bench_r3_write_s400_cycles,3
piombino_eco,bench_r4_spacing_error_ns,224
piombino_eco,bench_workload_end_ns,879433
piombino_eco,bench_workload_start_ns,628966
piombino_eco,cell_area_um2,1.32263e+06
piombino_eco,core_area_um2,4.17667e+06
piombino_eco,die_area_um2,8.5849e+06
piombino_eco,die_aspect,0
piombino_eco,excepted_endpoints,15077
piombino_eco,exceptions,28
piombino_eco,hold_slack_ns,0.066047
piombino_eco,max_delays_ns,8.68
piombino_eco,multicycles,3
piombino_eco,period_ns,8.68
piombino_eco,power_mw,50.6333
piombino_eco,setup_slack_ns,0.055843
piombino_eco,synth_cells,50010
piombino_eco,timed_endpoints,71688
piombino_eco,wire_length_um,5.20897e+06
piombino_straps,bench_iso_share_pct,83.2
piombino_straps,bench_r3_false_s100_after_cycles,3
piombino_straps,bench_r3_false_s400_after_cycles,3
piombino_straps,bench_r3_s100_cycles,3
piombino_straps,bench_r3_s400_cycles,3
piombino_straps,bench_r3_write_s100_cycles,3
piombino_straps,bench_r3_write_s400_cycles,3
piombino_straps,bench_r4_spacing_error_ns,224
piombino_straps,bench_workload_end_ns,879433
piombino_straps,bench_workload_start_ns,628966
piombino_straps,cell_area_um2,1.32263e+06
piombino_straps,core_area_um2,4.17667e+06
piombino_straps,die_area_um2,8.5849e+06
piombino_straps,die_aspect,0
piombino_straps,excepted_endpoints,15077
piombino_straps,exceptions,28
piombino_straps,hold_slack_ns,0.066047
piombino_straps,max_delays_ns,8.68
piombino_straps,multicycles,3
piombino_straps,period_ns,8.68
piombino_straps,power_mw,50.6333
piombino_straps,setup_slack_ns,0.055843
piombino_straps,synth_cells,50010
piombino_straps,timed_endpoints,71688
piombino_straps,wire_length_um,5.20897e+06
