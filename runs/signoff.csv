name,figure,value
newquay_bin,bench_cycles,46514
newquay_bin,bench_entries_per_kcycle,1964.9
newquay_bin,bench_lanes,2
newquay_bin,bench_line10_empty_entries_per_kcycle,1332.2
newquay_bin,bench_line10_empty_prims_per_kcycle,1000
newquay_bin,bench_line10_entries_per_kcycle,1818.1
newquay_bin,bench_line10_prims_per_kcycle,909.1
newquay_bin,bench_line5_entries_per_kcycle,1666.7
newquay_bin,bench_line5_prims_per_kcycle,833.3
newquay_bin,bench_prims_per_kcycle,982.5
newquay_bin,bench_row_burst_2_0_held_entries_per_kcycle,2000
newquay_bin,bench_row_burst_2_0_held_prims_per_kcycle,1000
newquay_bin,bench_row_burst_2_0_moving_entries_per_kcycle,2000.5
newquay_bin,bench_row_burst_2_0_moving_prims_per_kcycle,1000
newquay_bin,bench_window_end_ns,30981.4
newquay_bin,bench_window_start_ns,791
newquay_bin,cell_area_um2,19843.6
newquay_bin,core_area_um2,83239.3
newquay_bin,die_area_um2,85744.4
newquay_bin,entries_per_lane_kcycle,982.45
newquay_bin,excepted_endpoints,0
newquay_bin,exceptions,1
newquay_bin,hold_slack_ns,0.008057
newquay_bin,period_ns,0.689655
newquay_bin,power_mw,241.049
newquay_bin,setup_slack_ns,0.011107
newquay_bin,synth_cells,112952
newquay_bin,timed_endpoints,141756
newquay_bin,wire_length_um,1.60418e+06
