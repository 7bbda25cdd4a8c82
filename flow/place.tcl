# SETUP REPAIR
# Repair sizes, swaps thresholds and buffers the late paths on the legal
# placement, and the detailed placer then fits in what it changed. Repaired
# before legalisation, the gains were lost in the crowded channels, where
# cells moved up to 40 um. Hold is left to the clock tree, which taps the
# SRAM clocks early for their 50 ps of hold. This step reads no list of
# barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -hold_margin -100 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
