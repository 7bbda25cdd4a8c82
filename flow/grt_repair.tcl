# TIMING REPAIR ON GLOBAL ROUTES
# In place of the stage's own repair, so that hold is padded only at ends
# that miss the margin. Padding every end that met hold narrowly took
# 2,500 more buffers, most of them beside the SRAM pins (runs/g01).
unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
