# SPARE CELLS
# Placed before the repair, so that its detailed placement legalises them.
source [file join [file dirname [info script]] spares.tcl]

# SETUP REPAIR
# Repair sizes, swaps thresholds and buffers the late paths on the legal
# placement, and the detailed placer then fits in what it changed. Repaired
# before legalisation, the gains were lost in the crowded channels, where
# cells moved up to 40 um. Hold is left to the clock tree, which taps the
# SRAM clocks early for their 50 ps of hold.
#
# The platform bars the small xp cells to ease congestion, but in the deep
# compare and setup logic their light inputs are what meets the clock, and
# the global route showed no more overflow with them. Repair alone may use
# them here.
unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# The setup repair also pads the hold misses that it sees under ideal
# clocks, 429 of them on SRAM inputs, which the early taps meet once the
# tree is built. Its delay cells are taken out again.
set hold_cells [lmap cell [get_cells -quiet -regexp {hold[0-9]+}] {get_full_name $cell}]
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
