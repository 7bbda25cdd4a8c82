set lowest_signal_layer M2
set highest_layer M7
set supply_pin_layer M7

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $lowest_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]

# Faults are counted in full and the first few are printed.
set faults 0
proc fault {text} {
  global faults
  if {[incr faults] <= 20} {
    puts "  $text"
  }
}

proc inside_pin {net x0 y0 x1 y1} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc check_shape {net layer x0 y0 x1 y1} {
  global lowest highest
  set level [$layer getRoutingLevel]
  set name [$layer getName]
  if {$level > $highest} {
    fault "[$net getName]: wire on $name"
  } elseif {$level < $lowest && ![inside_pin $net $x0 $y0 $x1 $y1]} {
    fault "[$net getName]: wire on $name outside a pin at ($x0 $y0) ($x1 $y1)"
  }
}

# The decoder cannot hand a patch's offsets to Tcl, so they are read in
# order from the wire's own stream, where each patch is an opcode 14 with its
# four offsets in that entry and the next three.
proc patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $offsets
}

# SIGNAL WIRES
# On M1 a signal may only touch its own pins: a via down to a pin, or a
# patch that lies inside one.
set decoder [odb::dbWireDecoder]
set signal_nets 0
set pin_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        check_shape $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer ""
  set last ""
  set patches ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lassign $last xa ya
        lassign $point xb yb
        check_shape $net $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
          [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      lassign $last x y
      if {$top > $highest} {
        fault "[$net getName]: via [$via getName] reaches [[$via getTopLayer] getName]"
      } elseif {$bottom < $lowest} {
        if {[inside_pin $net $x $y $x $y]} {
          incr pin_vias
        } else {
          fault "[$net getName]: via [$via getName] at ($x $y) lands on no pin of the net"
        }
      }
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$patches eq ""} {
        set patches [patch_offsets $wire]
      }
      if {[llength $patches] == 0} {
        fault "[$net getName]: a patch whose offsets cannot be read"
        continue
      }
      set patches [lassign $patches offsets]
      lassign $offsets dx0 dy0 dx1 dy1
      lassign $last x y
      check_shape $net $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
    }
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        fault "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && ($level < $lowest || $level > $highest)} {
        fault "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# SUPPLY WIRES
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    fault "supply net [$net getName] has no pin"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $highest} {
        fault "supply net [$net getName]: shape on [$layer getName]"
      }
    }
  }
}

# VERDICT
set detail [format "%d faults in %d signal nets and the ports (signals on %s to %s, %d pin vias to M1; supply pins on %s)" \
  $faults $signal_nets $lowest_signal_layer $highest_layer $pin_vias $supply_pin_layer]
if {$faults} {
  puts "FAIL layers $detail"
  exit 1
}
puts "PASS layers $detail"
