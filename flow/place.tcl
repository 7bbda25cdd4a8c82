# SETUP REPAIR
# Repair sizes, swaps thresholds and buffers the late paths once the design
# rules hold, on the wires of the placement; the detailed placer legalises
# what it moves. Hold is left to the clock tree, which taps the SRAM clocks
# early for their 50 ps of hold, so the negative margin keeps repair from
# padding those inputs now.
estimate_parasitics -placement
repair_timing -setup -hold_margin -100 -repair_tns 100 -verbose
