# CELLS BARRED FROM LAYOUT
# The floorplan step resizes cells before any later step reads this list,
# so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
# The core is 1.3 times wider than tall, with cells, taps and macros at 58%
# of its area. Cells count with the scan flops that replace their plain
# flops, and taps with the share of the core that the first floorplans gave
# them. Until the RTL is frozen the outline follows the netlist.
set utilization 0.58
set aspect 1.3
set tap_share 0.0036
set margin_rows 8
set margin_sites 39

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  foreach site [$lib getSites] {
    if {[$site getName] eq $::env(PLACE_SITE)} {
      set site_w [expr {double([$site getWidth]) / $units}]
      set row_h [expr {double([$site getHeight]) / $units}]
    }
  }
}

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

set core_area [expr {$area / ($utilization - $tap_share)}]
set sites [expr {round(sqrt($core_area * $aspect) / $site_w)}]
set rows [expr {round($core_area / ($sites * $site_w) / $row_h)}]
set core_w [expr {$sites * $site_w}]
set core_h [expr {$rows * $row_h}]
set margin_x [expr {$margin_sites * $site_w}]
set margin_y [expr {$margin_rows * $row_h}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]]
puts [format "outline: %.0f um2 of cells with scan flops and macros, core %.3f x %.3f um" $area $core_w $core_h]
