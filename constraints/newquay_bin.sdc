# UNCERTAINTY
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Paths between the two clocks take the larger setup margin of the register clock.
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 40 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 8 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# PROPAGATED AFTER THE TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# Every port faces a neighbouring block of the GPU, whose port buffer is taken as a BUFx4 (half the
# strongest drive allowed) and whose input register with its short boundary wire as 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# PRIMITIVE STREAM (core_clk)
set prim_inputs [get_ports {prim_valid prim_data*}]
set prim_outputs [get_ports prim_ready]
set_input_delay {*}$core_outside -max 280 $prim_inputs
set_input_delay {*}$core_outside -min 0 $prim_inputs
set_output_delay {*}$core_outside -max 280 $prim_outputs
set_output_delay {*}$core_outside -min 0 $prim_outputs

# AXI4 WRITE MASTER (core_clk)
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_awaddr* m_axi_awvalid m_axi_wdata* m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core_outside -max 345 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 345 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-LITE SLAVE AND INTERRUPT (reg_clk)
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$reg_outside -max 620 $axil_inputs
set_input_delay {*}$reg_outside -min 0 $axil_inputs
set_output_delay {*}$reg_outside -max 620 $axil_outputs
set_output_delay {*}$reg_outside -min 0 $axil_outputs

# RESETS
set_input_delay {*}$core_outside -max 345 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 690 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# SCAN CHAINS BY CLOCK
set core_chains 31
set core_scan_in {}
set core_scan_out {}
set reg_scan_in {}
set reg_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [expr {$chain < $core_chains ? "core" : "reg"}]
    lappend ${domain}_scan_in "scan_in\[$chain\]"
    lappend ${domain}_scan_out "scan_out\[$chain\]"
}
