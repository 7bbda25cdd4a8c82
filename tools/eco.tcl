# ROUTED TIMING REPAIR
# Hook after detailed routing: setup and hold on extracted wires at both
# corners. Each round routes its own changes and is taken back if it lost.
# Hold is padded only where it misses, to 6 ps: sign-off read 7 ps less
# hold at the fast corner than this repair did (runs/s04).
unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
repair_routed_timing -setup_margin 0 -hold_margin 6 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args {-hold_missed_only}
report_worst_slack -max
report_worst_slack -min
report_tns
