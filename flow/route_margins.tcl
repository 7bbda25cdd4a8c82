# HOLD MARGINS OF THE ROUTED REPAIR
# Sign-off extracts the routed layout with other tools than the router's
# repair does. On the 1.0 layout (make hold-correlation) it read hold at the
# fast corner 1.0 ps lower on average inside core_clk, and up to 9.4 ps
# lower at a few ends. From core_clk into reg_clk it read 6.8 ps lower on
# average and up to 9.3 ps, because the register clock's long leaf nets
# come out later and the two trees share no path to cancel it. The repair
# therefore aims at 8 ps inside each clock and at 16 ps into reg_clk, which
# it reads as 8 ps of extra uncertainty. The few ends that still read less
# than 6 ps in sign-off's parasitics are left to the hold ECO.
set ::route_hold_margin 8
set ::route_extra_hold_uncertainty 8

# The SDC's hold uncertainty between the clocks, put back after the repair
set ::sdc_hold_uncertainty 8
set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::route_extra_hold_uncertainty}] \
  -from [get_clocks core_clk] -to [get_clocks reg_clk]
