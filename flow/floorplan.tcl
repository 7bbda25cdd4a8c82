# FLOORPLAN
# Scan flops go in before anything is placed, so that every later step
# sees their area.
source [file dirname [file normalize [info script]]]/scan.tcl

report_design_area
