set_units -time ps -capacitance fF

create_clock -name clk -period 500 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# q has no output delay
set_input_delay -clock clk -max 100 [get_ports d]
set_input_delay -clock clk -min 50 [get_ports d]
