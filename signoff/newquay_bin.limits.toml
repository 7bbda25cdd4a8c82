kind = "block"
kit = "asap7"
cells = 160000                   # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 0.8

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.37932
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

# THROUGHPUT
[[goal]]
figure = "bench_prims_per_kcycle"
min = 950

[[goal]]
figure = "entries_per_lane_kcycle"
value = "bench_entries_per_kcycle / bench_lanes"
min = 950

# OUTLINE
# Fixed at the RTL freeze: die 333.234 x 257.310 um, 1.3:1, 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 85745
