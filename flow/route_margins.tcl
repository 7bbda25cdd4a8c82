# HOLD MARGINS OF THE ROUTED REPAIR
# Sign-off extracts the routed layout with other tools than the router's
# repair does. At the fast corner it reads up to 7 ps less hold inside
# core_clk, and up to 10 ps less from core_clk into reg_clk, where the
# register clock's long leaf nets come out later and the two trees share no
# path to cancel it (runs/s08). The repair therefore aims at 8 ps, and at
# 4 ps more on paths into reg_clk, which it reads as extra uncertainty.
set ::route_hold_margin 8
set ::route_extra_hold_uncertainty 4

# The SDC's hold uncertainty between the clocks, put back after the repair
set ::sdc_hold_uncertainty 8
set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::route_extra_hold_uncertainty}] \
  -from [get_clocks core_clk] -to [get_clocks reg_clk]
