# CELLS BARRED FROM LAYOUT
# The floorplan step resizes cells before any later step reads this list,
# so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
# Fixed at the RTL freeze in DIE_AREA and CORE_AREA (config.mk). The cells
# of the netlist, with each plain flop counted at the area of its scan
# flop, and the macros are reported against that core, for the log.
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master units} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [master_area $master $units]}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> edge drive flavor]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
    set area [expr {$area + [master_area $scan_master $units] - [master_area $master $units]}]
  }
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
puts [format "outline: %.0f um2 of cells with scan flops and macros, %.2f%% of the fixed core %.3f x %.3f um" \
  $area [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
