set_units -time ps -capacitance fF
create_clock -name core_clk -period 689.655 [get_ports core_clk]
create_clock -name reg_clk -period 1379.31 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q_core]
set_output_delay -clock reg_clk 100 [get_ports q_reg]
