set_units -time ps -capacitance fF

# Shorter than a flop's clock to output, so every setup check fails
create_clock -name clk -period 30 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_input_delay -clock clk -max 28 [get_ports d]
set_input_delay -clock clk -min 28 [get_ports d]
set_output_delay -clock clk -max 10 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
