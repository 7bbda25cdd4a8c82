set_units -time ps -capacitance fF

# CLOCKS
# The tester drives both clock ports with the same 100 MHz shift clock.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

source [file join [file dirname [info script]] newquay_bin.sdc]

# SCAN PORTS
# The tester's scan data and enable pass the chip's pads and test wiring, for which 3 ns of the 10 ns
# period is kept; the other 7 ns carry scan_en through its buffer tree to every flop and clock gate.
set scan_budget 3000
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $scan_budget [get_ports $reg_scan_in]
set_input_delay {*}$reg_outside -min 0 [get_ports $reg_scan_in]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports $reg_scan_out]
set_output_delay {*}$reg_outside -min 0 [get_ports $reg_scan_out]
