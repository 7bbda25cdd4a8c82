set_units -time ps -capacitance fF

# CLOCKS
set core_period 689.655
set reg_period 1379.31
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period -waveform [list 0 [expr {$reg_period / 2}]] [get_ports reg_clk]

# SCAN ENABLE
# Held low in functional mode: it only selects the scan inputs of the flops and the test enable of the
# clock gates, and shift mode times both with it free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] newquay_bin.sdc]

# SCAN PORTS
# Each chain's ports are timed on its own clock at half its period, because the scan input pins of the
# flops stay timed in this mode too.
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports $reg_scan_in]
set_input_delay {*}$reg_outside -min 0 [get_ports $reg_scan_in]
set_output_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports $reg_scan_out]
set_output_delay {*}$reg_outside -min 0 [get_ports $reg_scan_out]
