run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
s01_units,2026-12-23,6fb7359,synth (units alone),-48,,,,,,
s02_lanes,2026-12-23,6fb7359,synth (LANES 2 to 5; 4 shown),-4,,,,,50132,155647
p01_first_place,2026-12-23,6fb7359,place,-271,-115836,15,,,55061,185685
p02_density,2026-12-23,6fb7359,place,-139,-47890,11,,,,
p04_lanes2_repair,2026-12-23,8e08ac3,place,-79,-13091,12,,,49362,
p05_outline,2026-12-23,8e08ac3,place,-94,-4372,11,3871,,49496,
p06_row_gap,2026-12-23,8e08ac3,place,-130,-50472,11,2260,,,144112
p07_repair_legal,2026-12-23,8e08ac3,place,-14,-207,12,1412,,49299,142646
p08_dont_use,2026-12-23,eb58adc,place,-100,-15143,11,,,49305,
p09_repair_xp,2026-12-23,eb58adc,place,17,0,11,3119,,49192,
p10_channel44,2026-12-23,4ffffbc,place,10,0,12,2142,,49216,143080
p11_m6_off_macros,2026-12-23,f899b57,place,13,0,13,1185,,,
p12_m6_thinned,2026-12-23,f899b57,place,-2,-5,12,1357,,49505,143824
t01_stock_cts,2026-12-23,8344574,cts,-207,-105935,,,,50726,
p13_keepout5,2026-12-23,f986e28,place,10,0,15,566,,,
p14_head_straps,2026-12-23,f986e28,place,0,0,15,531,,49634,144003
s03_lanes,2026-12-23,8bd32bf,synth (LANES 2 to 5 after the back-end trim; 2 shown),,,,,,45413,120711
p15_scan_chains,2026-12-24,7be82a6,place,-0.3,-0.3,,553,,49628,144778
c02a_lvt_taps,2026-12-24,d49a0d1 (trial),cts,-74.0,-23594,5.2,,,,
c02b_sram_buffers,2026-12-24,d49a0d1 (trial),cts,-43.5,-5096,5.1,,,,
c02c_scan_by_leaf,2026-12-24,d49a0d1 (trial),cts,-39.4,-2803,5.2,,,,
c02d_slvt_tree,2026-12-24,0c819b9,cts,-0.8,-0.8,5.6,,,,
g01_first_grt,2026-12-24,d49a0d1 (trial),grt,-32.2,,,921,,,
g02_grt_repair,2026-12-24,0c819b9,grt,-5.2,-8.5,1.7,880,,,
r01_first_route,2026-12-24,d49a0d1 (trial),route,,,,921,15,,
r02_stack_gap,2026-12-24,0c819b9,route,-23.8,-161,-5.5,19,0,,
r03_routed_repair,2026-12-24,34fb74d,route,-9.7,-36,1.4,19,0,49773,120200
s04b_high_effort,2026-12-24,0d53af8 (trial),route,-46.5,-8615,,,,,115579
s04c_high_effort_derate,2026-12-24,0d53af8,route,5.2,0,1.4,27,0,,117351
f04_hold_margin,2026-12-24,434dbb3,final,5.1,0,6.1,27,0,49655,117351
s05_area_trial,2026-12-24,trial (not landed),route,0.7,0,6.1,25,27,,109112
s06a_signoff_r03,2026-12-24,34fb74d (layout of r03),signoff,-1.0,-1.4,-6.8,,,,
s06b_signoff,2026-12-24,7608b0a,signoff,12.4,0,1.6,,,,
s07_head_straps,2026-12-24,f67771e,final (ir only),1.7,0,6.1,33,0,,
s08a_signoff_f67771e,2026-12-24,f67771e,signoff (stopped in DRC),,,-1.1,,,,
s08_route_margins,2026-12-24,c8c1374,final,1.3,0,4.0,33,0,20471,
s08b_signoff,2026-12-24,c8c1374,signoff,9.3,0,2.2,,0,20471,117325
s09a_clean_rebuild,2026-12-24,74c4ff4,final (sign-off stopped after 8 checks),,,,33,0,20471,117351
s09b_release,2026-12-24,95d8fb0,signoff --release (SIGNOFF PASS),9.3,0,2.2,33,0,20471,117325
sp01_spare_cells,2026-12-25,661f96d,final,6.5,0,8.1,26,0,20768,117351
s10_base10,2026-12-25,3c48ef8,release 1.0 rebuilt; sign-off slack only,9.3,0,2.2,33,0,20471,117351
s10a_taps,2026-12-25,cc403f3,final with hold ECO; sign-off slack only,19.4,0,6.5,,0,,117351
s10b_spares,2026-12-25,861228a,final with hold ECO; sign-off slack only,20.4,0,6.4,43,0,,117351
s10c_release,2026-12-25,61e87dd,signoff --release (SIGNOFF PASS),20.4,0,6.4,43,0,20706,117325
s11a_patch1,2026-12-25,60de7f1 with the first patch (not kept),ECO layout with the flow's defaults,,,,,0,,115871
s11b_eco,2026-12-25,9926802,ECO layout with the flow's defaults; sign-off frozen equiv slack electrical,20.4,0,6.4,,0,,115871
s11c_eco_held,2026-12-25,05012fd,ECO layout with held wires on M2-M4; sign-off frozen equiv slack electrical routing,20.4,0,6.4,,0,,115871
s11d_release,2026-12-25,72df0d8,signoff --release (SIGNOFF PASS),20.4,0,6.4,43,0,20706,115845
s12a_area,2026-12-25,edb4a7e,synth (whole block; setup walker lane rewritten),-206.9,-155871,,,,43937,107199
s12b_power,2026-12-25,cfb2a1f,synth (clock gates on idle registers; power on the synthesized netlist),,,,,,45025,114069
s12c0_rebuild,2026-12-25,08842b1,global route (1.2 sources rebuilt; 1632 hold cells),7.1,0,2.3,28,,,
s12c1_place_hold,2026-12-25,991adcd,global route (1046 hold cells),8.3,0,2.3,24,,,
s12c2_scan_lockup,2026-12-25,380852f,global route (703 hold cells; 527 lockup latches),7.4,0,2.5,16,,,
s12c3a_max_skew_25,2026-12-25,380852f with -max_skew 25 (not kept),global route (2208 hold cells),3.7,0,2.4,,,,
s12c3b_may_skew_10,2026-12-25,380852f with -may_skew 10 (not kept),global route (703 hold cells),7.4,0,2.5,,,,
s12c3c_gates_to_mean,2026-12-25,380852f with gate retaps (not kept),global route (691 hold cells),9.1,0,2.4,21,,,
s12c3d_gates_to_feeders,2026-12-25,380852f with gate retaps (not kept),global route (819 hold cells),7.4,0,2.4,15,,,
s12c3e_gate_buffers,2026-12-25,380852f with buffered gate retaps (not kept),global route (701 hold cells),8.2,0,2.4,26,,,
s12d_compare,2026-12-25,bce5165,RTL side by side (five gated units 20 M cycles each and the whole block 120 M; no mismatch),,,,,,,
s12c5_layout,2026-12-25,4724236,final with hold ECO; sign-off slack only (1056 hold cells; 527 lockup latches),16.4,0,5.3,16,0,,134182
s13_bench_lanes,2026-12-26,7dffe2e,RTL bench at LANES 2 to 5 (LANES 5 workload 966.0 prims a kcycle; 791.1 at 90160d3),,,,,,,
s13a_layout,2026-12-26,ec8d8b0,final with hold ECO; sign-off slack before the ECO (2 router violations after the first route; cleared by the ECO),20.9,0,3.8,,0,,
s13b_layout,2026-12-26,2ed1dcf,final with hold ECO; full sign-off (runs/s13),11.1,0,8.1,28,0,19596,130679
s14_b_latency,2026-12-26,146f17b,RTL bench workload with B delayed L cycles (LANES 5: 953.3 at L 29; LANES 2: 952.9 at L 80),,,,,,,
