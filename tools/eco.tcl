# ROUTED TIMING REPAIR
# Hook after detailed routing: setup and hold on extracted wires at both
# corners. Each round routes its own changes and is taken back if it lost.
# Hold is padded only where it misses its margin, which route_margins.tcl
# sets from sign-off's readings.
source [file join [file dirname [info script]] .. flow route_margins.tcl]

unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
repair_routed_timing -setup_margin 0 -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args {-hold_missed_only}

set_clock_uncertainty -hold $::sdc_hold_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk]
report_worst_slack -max
report_worst_slack -min
report_tns
