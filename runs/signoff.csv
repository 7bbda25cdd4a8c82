name,figure,value
newquay_bin,bench_cycles,46578
newquay_bin,bench_entries_per_kcycle,1964.9
newquay_bin,bench_lanes,2
newquay_bin,bench_prims_per_kcycle,982.5
newquay_bin,bench_window_end_ns,30981.4
newquay_bin,bench_window_start_ns,791
newquay_bin,hold_slack_ns,0.001622
newquay_bin,period_ns,0.689655
newquay_bin,power_mw,259.326
newquay_bin,setup_slack_ns,0.012427
newquay_bin,synth_cells,117325
