source [file join [file dirname [info script]] scan_reorder.tcl]

# SRAM CLOCK TAPS
# Each macro gets a buffer of its own beside its clock pin, fed from an
# ungated net of the tree chosen so that the pin sees the clock about 45 ps
# ahead of the earliest flop that writes its address, enable or data. The
# input hold of 50 ps is then met mostly by the tree, and the read data
# leaves the macro earlier too. The buffer keeps the macro's pin load off
# the tree, whose other branches would slow with it.
#
# The buffer is SLVT like the tree. An LVT BUFx4f takes 52 to 60 ps into
# the 25 fF clock pin at the slow corner, so even the leaf nets beside a
# bank reached the macros only 20 to 35 ps ahead. A BUFx6f in SLVT takes
# 33 to 38 ps.
set block [ord::get_db_block]
set units [$block getDefUnits]
set tap_lead 45
set tap_reach 80
set tap_delay 35
set tap_tries 8
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set tap_gap [expr {6 * $units}]
set_cmd_units -time ps
estimate_parasitics -placement

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Ungated nets of the tree, with the polarity of the clock on them
set ungated {}
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {!$inverted} {
    lappend ungated $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
}

# Arrival and place of each ungated net's driver
set candidates {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net $arrival $x $y]
    }
  }
}

# Earliest flop that launches into each macro
set taps {}
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root_net
  set inst [$block findInst $name]
  set earliest ""
  foreach input {addr_in[0] ce_in we_in wd_in[0]} {
    set macro_pin [get_pins -quiet $name/$input]
    if {$macro_pin eq ""} {
      continue
    }
    foreach start [get_fanin -to $macro_pin -startpoints_only] {
      # The other macros are off the tree until they are tapped
      if {![get_property $start is_register_clock] ||
          [string match fakeram7_* [get_property [get_cells -of_objects $start] ref_name]]} {
        continue
      }
      set arrival [clock_arrival $start]
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $start] $arrival]
      }
    }
  }
  if {$earliest eq ""} {
    error "no flop launches into $name"
  }

  # Buffer just outside the keep-out, level with the clock pin
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set outline [$inst getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set buffer_x [expr {[$outline xMin] - $tap_gap}]
  } else {
    set buffer_x [expr {[$outline xMax] + $tap_gap}]
  }
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index

  lappend taps [list $name [lindex $earliest 0] [expr {[lindex $earliest 1] - $tap_lead}] $buffer $buffer_x $pin_y]
}

# Each buffer tries the nearby nets whose arrival looks closest to what
# its target needs, timed after each try, and keeps the best.
foreach tap $taps {
  lassign $tap name flop_clock target buffer x y
  set input [$buffer findITerm A]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($units)}]
    if {$distance <= $tap_reach} {
      lappend ranked [list [expr {abs($arrival + $tap_delay - $target)}] $net]
    }
  }
  if {[llength $ranked] == 0} {
    error "no ungated clock net within $tap_reach um of $name"
  }
  set best ""
  foreach try [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $try 1]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival [get_pins $name/clk]] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error [lindex $try 1]]
    }
    if {$error < 5} {
      break
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
}
estimate_parasitics -placement
global_connect

# Macro latency against the earliest flop that feeds it
foreach tap $taps {
  lassign $tap name flop_clock target buffer
  set macro [clock_arrival [get_pins $name/clk]]
  set flop [clock_arrival [get_pins $flop_clock]]
  puts [format "SRAM tap %s from %s: macro %.1f ps, earliest flop %.1f ps, ahead by %.1f ps" \
    $name [[[$buffer findITerm A] getNet] getName] $macro $flop [expr {$flop - $macro}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# Scan paths get hold repair too: the enable is left free from here on,
# and sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# TIMING REPAIR
# Slow and fast corners together. The small xp cells are allowed to repair
# for the reasons given in place.tcl. Hold is padded only where it misses
# the margin.
unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
