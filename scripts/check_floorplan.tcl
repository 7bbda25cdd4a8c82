set aspect_target 1.3
set aspect_tolerance 0.02
set utilization_target 58.0
set utilization_tolerance 1.0
set clock_pin_span 0.15 ;# share of the die width either side of the middle
set supply_layer M7

set failures 0
proc verdict {ok key detail} {
  global failures
  if {$ok} {
    puts "PASS $key $detail"
  } else {
    puts "FAIL $key $detail"
    incr failures
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*(#.*)?$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
puts "check: $::env(DEF_FILE)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr placed_cells
    }
  }
}
set placed [expr {$placed_cells > 0}]
puts "check: [llength $macros] macros, [llength $cells] cells, [expr {$placed ? "placed" : "not placed"}]"

# OUTLINE
foreach {name box} [list die $die core $core] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  set aspect [expr {$height > 0 ? $width / $height : 0}]
  verdict [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] outline_$name \
    [format "%.3f x %.3f um, %.4f:1 (target %.2f:1 within %.0f%%)" $width $height $aspect \
       $aspect_target [expr {100 * $aspect_tolerance}]]
}

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan tool counts it. It
# binds at the start only, since repair and the clock tree add cells later.
set instance_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$core_area > 0 ? 100.0 * $instance_area / $core_area : 0}]
# The outline was sized to the target at the RTL freeze and is kept for
# the chip, so a later, smaller netlist starts below it, never above.
set detail [format "%.2f%% (%.0f of %.0f um2; at most %.0f%% + %.0f point in the kept outline)" $utilization \
  $instance_area $core_area $utilization_target $utilization_tolerance]
if {$placed} {
  puts "INFO utilization $detail, after placement"
} else {
  verdict [expr {$utilization <= $utilization_target + $utilization_tolerance}] utilization $detail
  set wanted_area [expr {100.0 * $instance_area / $utilization_target}]
  puts [format "INFO outline_for_target core %.1f x %.1f um at %.2f:1" \
    [expr {sqrt($wanted_area * $aspect_target)}] [expr {sqrt($wanted_area / $aspect_target)}] $aspect_target]
}

# MACRO KEEP-OUTS
# No row and no cell may come within the flow's halo of a macro.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $units)}]
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
set keepout_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr keepout_faults
      puts "  row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [$cell getBBox] $keepout]} {
      incr keepout_faults
      puts "  cell [$cell getName] lies in the keep-out of [$macro getName]"
    }
  }
}
verdict [expr {$keepout_faults == 0 && [llength $macros] > 0}] keepout \
  "$keepout_faults rows or cells within [um $halo_x] x [um $halo_y] um of [llength $macros] macros"

# PIN SIDES
proc expected_side {name} {
  switch -regexp -- $name {
    {^prim_} { return west }
    {^m_axi_} { return east }
    {^(s_axil_|irq$|core_clk$|reg_clk$|core_rst_n$|reg_rst_n$)} { return south }
    {^scan_} { return north }
  }
  return unknown
}
proc pin_side {box} {
  global die_x0 die_y0 die_x1 die_y1
  if {[$box xMin] <= $die_x0} { return west }
  if {[$box xMax] >= $die_x1} { return east }
  if {[$box yMin] <= $die_y0} { return south }
  if {[$box yMax] >= $die_y1} { return north }
  return inside
}

set die_middle [expr {($die_x0 + $die_x1) / 2.0}]
set clock_reach [expr {$clock_pin_span * ($die_x1 - $die_x0)}]
set min_level [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$supply} {
        incr supply_pins
        if {[$layer getName] ne $supply_layer} {
          verdict 0 supply_layer "$name on [$layer getName]"
        }
        continue
      }
      incr signal_pins
      set side [pin_side $box]
      set expected [expected_side $name]
      if {$side ne $expected} {
        verdict 0 pin_side "$name on $side, expected $expected"
      }
      if {$level < $min_level || $level > $max_level} {
        verdict 0 pin_layer "$name on [$layer getName]"
      }
      if {[regexp {^(core_clk|reg_clk|core_rst_n|reg_rst_n)$} $name]} {
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - $die_middle}]
        verdict [expr {abs($offset) <= $clock_reach}] pin_middle \
          [format "%s %.1f um from the middle of the south edge" $name [um $offset]]
      }
    }
  }
}
# Pins are placed with the cells, so the floorplan has none yet.
if {$placed} {
  verdict [expr {$signal_pins > 0}] pins "$signal_pins signal pins checked for side and layer"
} else {
  puts "INFO pins $signal_pins signal pins placed before placement"
}
verdict [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes checked for $supply_layer"

# ROUTING LAYERS
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  routing_layers "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level > $supply_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] supply_stack "$high_shapes supply shapes above $supply_layer"

# MACRO ORIENTATION
# Each SRAM's pins must face open space at least as deep as its keep-out,
# and the logic that the floorplan gives them: a bank's line halves face the
# other bank of their pair across the channel, a head faces its own bank's
# line halves, and the queue faces west towards the array.
proc pin_edge {macro} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$macro getBBox]
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}
proc bank_of {macro} {
  if {[regexp {bank[a-z_]*\\?\[([0-9]+)\\?\]} [$macro getName] -> bank]} {
    return $bank
  }
  return -1
}
proc centre_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $insts]}]
}

foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_64x256" && [bank_of $macro] >= 0} {
    lappend bank_lines([bank_of $macro]) $macro
  }
}

set orientation_faults 0
foreach macro $macros {
  set edge [pin_edge $macro]
  set box [$macro getBBox]
  set front [odb::Rect]
  switch $edge {
    west  { $front init [expr {[$box xMin] - $halo_x}] [$box yMin] [$box xMin] [$box yMax] }
    east  { $front init [$box xMax] [$box yMin] [expr {[$box xMax] + $halo_x}] [$box yMax] }
    south { $front init [$box xMin] [expr {[$box yMin] - $halo_y}] [$box xMax] [$box yMin] }
    north { $front init [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo_y}] }
  }
  set blocked [expr {[$front xMin] < [$core xMin] || [$front xMax] > [$core xMax] ||
                     [$front yMin] < [$core yMin] || [$front yMax] > [$core yMax]}]
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] $front]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts "  [$macro getName] has its pins on its $edge edge against another macro or the core edge"
  }

  set bank [bank_of $macro]
  set master [[$macro getMaster] getName]
  if {$bank < 0} {
    set target west
  } else {
    set facing [expr {$master eq "fakeram7_64x28" ? $bank : ($bank ^ 1)}]
    if {![info exists bank_lines($facing)]} {
      set target none
    } else {
      set target [expr {[centre_x $bank_lines($facing)] < [centre_x [list $macro]] ? "west" : "east"}]
    }
  }
  set wrong [expr {$edge ne $target}]
  if {$wrong} {
    puts "  [$macro getName] has its pins on its $edge edge, expected $target"
  }
  incr orientation_faults [expr {$blocked || $wrong}]
}
verdict [expr {$orientation_faults == 0 && [llength $macros] > 0}] macro_orientation \
  "$orientation_faults of [llength $macros] macros face away from their logic"

# SCAN FLOPS
# Every scan enable must come from scan_en, through the buffers and
# inverter pairs that repair builds on it.
proc buffered_from {net source} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return [expr {!$inverted}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^((CK)?BUF|HB[0-9])} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The spare flops are plain and in no chain, and are known by name and cell.
set spare_flop_cell DFFHQNx1_ASAP7_75t_L
set plain 0
set spare 0
set scan 0
set loose_enables 0
set scan_enable [$block findNet scan_en]
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^spare_c[0-9]+_dff_[0-9]+$} [$cell getName]] && $master eq $spare_flop_cell} {
    incr spare
  } elseif {[regexp {^DFF} $master]} {
    incr plain
  } elseif {[regexp {^SDF} $master]} {
    incr scan
    if {![buffered_from [[$cell findITerm SE] getNet] $scan_enable]} {
      incr loose_enables
    }
  }
}
verdict [expr {$plain == 0 && $scan > 0 && $loose_enables == 0}] scan_flops \
  "$scan scan flops, $plain plain flops, $spare spare flops, $loose_enables scan enables off scan_en"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
