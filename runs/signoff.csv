name,figure,value
newquay_bin,bench_cycles,46578
newquay_bin,bench_entries_per_kcycle,1964.9
newquay_bin,bench_lanes,2
newquay_bin,bench_line10_empty_entries_per_kcycle,1332.2
newquay_bin,bench_line10_empty_prims_per_kcycle,1000
newquay_bin,bench_line10_entries_per_kcycle,1538.5
newquay_bin,bench_line10_prims_per_kcycle,769.2
newquay_bin,bench_line5_entries_per_kcycle,1249.9
newquay_bin,bench_line5_prims_per_kcycle,625
newquay_bin,bench_prims_per_kcycle,982.5
newquay_bin,bench_window_end_ns,30981.4
newquay_bin,bench_window_start_ns,791
newquay_bin,cell_area_um2,20705.8
newquay_bin,core_area_um2,83239.3
newquay_bin,die_area_um2,85744.4
newquay_bin,entries_per_lane_kcycle,982.45
newquay_bin,excepted_endpoints,0
newquay_bin,exceptions,1
newquay_bin,hold_slack_ns,0.006436
newquay_bin,period_ns,0.689655
newquay_bin,power_mw,260.842
newquay_bin,setup_slack_ns,0.020394
newquay_bin,synth_cells,117325
newquay_bin,timed_endpoints,148272
newquay_bin,wire_length_um,1.58994e+06
