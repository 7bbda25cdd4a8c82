# Time-outs are doubled, since about 130,000 cells are judged on two cores.
patience = 2

# Set by the clock controller of the GPU, which divides reg_clk from core_clk with rising edges aligned.
related_clocks = [["core_clk", "reg_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# PORTS
# The functional interfaces' budgets in func are the locked limits. The neighbouring blocks' port buffers
# and register inputs set the driver and the load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "reg_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan links between clock groups, open while the launching clock is low, so that a shift link between groups needs no hold cells"

[[allow]]
what = "unread_input"
names = [
    "prim_data[177]", "prim_data[178]", "prim_data[179]", "prim_data[180]", "prim_data[181]", "prim_data[182]", "prim_data[183]", "prim_data[184]",
    "prim_data[185]", "prim_data[186]", "prim_data[187]", "prim_data[188]", "prim_data[189]", "prim_data[190]", "prim_data[191]", "prim_data[192]",
    "prim_data[193]", "prim_data[194]", "prim_data[195]", "prim_data[196]", "prim_data[197]", "prim_data[198]", "prim_data[199]", "prim_data[200]",
    "prim_data[201]", "prim_data[202]", "prim_data[203]", "prim_data[204]", "prim_data[205]", "prim_data[206]", "prim_data[207]", "prim_data[208]",
    "prim_data[209]", "prim_data[210]", "prim_data[211]", "prim_data[212]", "prim_data[213]", "prim_data[214]", "prim_data[215]", "prim_data[216]",
    "prim_data[217]", "prim_data[218]", "prim_data[219]", "prim_data[220]", "prim_data[221]", "prim_data[222]", "prim_data[223]", "prim_data[224]",
    "prim_data[225]", "prim_data[226]", "prim_data[227]", "prim_data[228]", "prim_data[229]", "prim_data[230]", "prim_data[231]", "prim_data[232]",
    "prim_data[233]", "prim_data[234]", "prim_data[235]", "prim_data[236]", "prim_data[237]", "prim_data[238]", "prim_data[239]", "prim_data[240]",
    "prim_data[241]", "prim_data[242]", "prim_data[243]", "prim_data[244]", "prim_data[245]", "prim_data[246]", "prim_data[247]", "prim_data[248]",
    "prim_data[249]", "prim_data[250]", "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]", "prim_data[255]",
]
reason = "reserved bits of the primitive, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole words, so the strobes and the byte offset are ignored"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every write is one 64-byte block, so the low six address bits are zero"

# DERIVED TECHNOLOGY
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
