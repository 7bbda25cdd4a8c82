# SCAN CHAIN STITCHING
# Runs on the global placement, before repair and legalisation, which
# buffer and fit in the new nets. Each clock's flops are cut by x into
# strips of equal count, one strip a chain. A chain runs south down the
# west half of its strip and back north up the east half, in bands that
# alternate their direction, and it ends on the ungated flops nearest its
# scan ports, which stand where release 1.2 had them. SDFH has QN only, so every flop inverts and a chain of odd length
# returns the complement of what was shifted in.
set block [ord::get_db_block]
set chain_count 32
set north_edge [[$block getDieArea] yMax]
set units [$block getDefUnits]
set band_height [expr {5 * $units}]
set clock_ports {core_clk reg_clk}
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
source [file join [file dirname [info script]] scan_nets.tcl]

# SCAN PORTS
# Every pin stands where release 1.2 had it (flow/pins.tcl), so each chain
# ends on the ungated flops nearest its own scan ports.
set port_x [dict create]
for {set number 0} {$number < $chain_count} {incr number} {
  foreach name [list "scan_in\[$number\]" "scan_out\[$number\]"] {
    set box [[$block findBTerm $name] getBBox]
    if {[$box yMax] != $north_edge} {
      error "scan port $name is not on the north edge"
    }
    dict set port_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# CLOCK OF EACH FLOP
# Traced back from the CLK pin through buffers and clock gates to the port,
# noting whether a gate lies on the way.
proc clock_source {net} {
  global clock_cache
  set name [$net getName]
  if {[info exists clock_cache($name)]} {
    return $clock_cache($name)
  }
  set source {none 0}
  foreach bterm [$net getBTerms] {
    set source [list [$bterm getName] 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set upstream [clock_source [[$driver findITerm CLK] getNet]]
      set source [list [lindex $upstream 0] 1]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_cache($name) $source
  return $source
}

foreach clock $clock_ports {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
  if {$clock ni $clock_ports} {
    error "scan flop [$inst getName] has no clock from a clock port"
  }

  # Chains start and end on ungated flops. The reset input registers take
  # a port directly, so no chain ends on one, nor on a flop that drives a
  # port already.
  set port_driver [llength [[[$inst findITerm QN] getNet] getBTerms]]
  set end_allowed [expr {!$gated && !$port_driver && ![regexp {^u_(core|reg)_rst\.} [$inst getName]]}]

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops($clock) [list $inst $x $y $end_allowed]
}

# CHAINS OF EACH CLOCK
# In proportion to the flops, at least one a clock. Chains 0 to 30 shift on
# core_clk and 31 on reg_clk, as the constraints time their ports.
set reg_chains [expr {max(1, round($chain_count * double([llength $flops(reg_clk)]) \
  / ([llength $flops(core_clk)] + [llength $flops(reg_clk)])))}]
set chains_of_clock [list core_clk [expr {$chain_count - $reg_chains}] reg_clk $reg_chains]

# ORDER INSIDE A STRIP
# Bands of band_height, taken north to south or south to north, with x
# alternating from band to band.
proc serpentine {flops band_height southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {$southward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# strips FLOPS, COUNT: the flops cut by x into COUNT lists whose lengths
# differ by one at most
proc strips {flops count} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set first 0
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set length [expr {$total / $count + ($strip < $total % $count)}]
    lappend result [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $result
}

# The flop nearest to a point that a chain may end on and is not used.
proc nearest_end {flops used x y} {
  set best ""
  set best_distance inf
  foreach flop $flops {
    lassign $flop inst flop_x flop_y end_allowed
    if {!$end_allowed || [dict exists $used $inst]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated flop left to end a scan chain"
  }
  return $best
}

set chain 0
foreach clock $clock_ports {
  set strip_count [dict get $chains_of_clock $clock]

  # Chain ends first: for each strip, the ungated flops nearest to its
  # chain's scan input and output on the north edge. Gated flops can fill
  # the west strips, so an end may come from a neighbouring strip.
  set ends {}
  set used {}
  set number $chain
  foreach strip [strips $flops($clock) $strip_count] {
    set head [nearest_end $flops($clock) $used [dict get $port_x "scan_in\[$number\]"] $north_edge]
    dict set used [lindex $head 0] 1
    set tail [nearest_end $flops($clock) $used [dict get $port_x "scan_out\[$number\]"] $north_edge]
    dict set used [lindex $tail 0] 1
    lappend ends [list $head $tail]
    incr number
  }
  set body {}
  foreach flop $flops($clock) {
    if {![dict exists $used [lindex $flop 0]]} {
      lappend body $flop
    }
  }

  foreach strip [strips $body $strip_count] chain_ends $ends {
    lassign $chain_ends head tail
    set half [expr {([llength $strip] + 1) / 2}]
    set west [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
    set east [serpentine [lrange $strip $half end] $band_height 0]
    set order [concat [list $head] $west $east [list $tail]]

    # LINKS
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # A buffer that repair put before an SI goes with the old link.
    foreach flop $order {
      set scan_input [[lindex $flop 0] findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        remove_unloaded $old_net
      }
      $scan_input connect $previous_net
      set previous_net [[[lindex $flop 0] findITerm QN] getNet]
    }

    # SCAN OUTPUT
    # The netlist drives a constant onto the port through buffers. They go,
    # with the tie cell, and a buffer of the chain's own drives the port
    # from the last QN. Repair took out some port buffers that it had put
    # in itself, and a port must not meet a flop directly, so this one is
    # kept from repair.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    remove_drivers $port_net
    $port disconnect
    odb::dbNet_destroy $port_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set buffer_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $buffer_net
    $port connect $buffer_net
    lassign [lindex $order end] tail_inst tail_x tail_y
    $buffer setLocation $tail_x $tail_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells "scan_out_buffer_$chain"]

    set length [llength $order]
    puts [format "scan chain %2d: %s, %d flops, scan_out %s" $chain $clock $length \
      [expr {$length % 2 ? "inverted" : "true"}]]
    incr chain
  }
}
if {$chain != $chain_count} {
  error "$chain scan chains stitched, expected $chain_count"
}
