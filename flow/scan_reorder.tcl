# SCAN CHAIN ORDER AFTER THE TREE
# Each chain keeps its flops, its ends and its route through the strip, but
# takes the flops of one clock group (the flops behind one clock gate, or
# the ungated flops of the clock) one after another, and inside a group the
# flops of one leaf net one after another. A shift link then joins two flops
# of one leaf wherever it can. Branches behind different gates arrive up to
# 25 ps apart at the fast corner, and most shift hold misses were links
# between groups, so each such link goes through a lockup latch.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_nets.tcl]

# The flop or scan output port that a net feeds through buffers
proc chain_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $cell]
      }
      if {[regexp $::scan_net_buffers $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# The clock gate above a leaf net, or the clock port for an ungated leaf
proc clock_group {net} {
  global group_cache
  set leaf [$net getName]
  if {[info exists group_cache($leaf)]} {
    return $group_cache($leaf)
  }
  set group ""
  while {$group eq "" && $net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set group [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set group [$driver getName]
      }
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$driver findITerm A]
      }
      if {$clock_pin ne "NULL"} {
        set next [$clock_pin getNet]
      }
    }
    set net $next
  }
  if {$group eq ""} {
    error "leaf net $leaf reaches no clock gate or clock port"
  }
  set group_cache($leaf) $group
  return $group
}

# LOCKUP LATCHES
# The latch is open while the launching clock is low, so the next flop
# takes the bit half a cycle after it was launched, whatever the skew
# between the two groups. It hangs on the launching flop's own leaf net
# and stands beside that flop until the detailed placement.
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set ::lockup_count 0

proc lockup_latch {flop link clock} {
  set block [ord::get_db_block]
  set name [format scan_lockup_%05d $::lockup_count]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $link
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  incr ::lockup_count
  return $output
}

set moved_links 0
set removed_before [llength [$block getInsts]]
for {set chain 0} {$chain < 32} {incr chain} {
  # Flops of the chain in shift order
  set port [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set step [chain_successor [$port getNet]]
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    lappend flops $flop
    set step [chain_successor [[$flop findITerm QN] getNet]]
  }
  if {$step eq "" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
    error "scan chain $chain does not reach scan_out\[$chain\]"
  }

  # Groups, and their leaves, in the order that the chain first meets them
  set groups {}
  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    set leaf [[$flop findITerm CLK] getNet]
    set group [clock_group $leaf]
    if {![dict exists $groups $group] || [$leaf getName] ni [dict get $groups $group]} {
      dict lappend groups $group [$leaf getName]
    }
    dict lappend leaves [$leaf getName] $flop
  }
  set order [list [lindex $flops 0]]
  dict for {group members} $groups {
    foreach leaf $members {
      lappend order {*}[dict get $leaves $leaf]
    }
  }
  lappend order [lindex $flops end]

  # Relink every SI whose predecessor changed, through a lockup latch
  # where the link leaves its group
  set old_nets {}
  for {set position 1} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set scan_input [$flop findITerm SI]
    set link [[$previous findITerm QN] getNet]
    set launch_clock [[$previous findITerm CLK] getNet]
    if {[clock_group $launch_clock] ne [clock_group [[$flop findITerm CLK] getNet]]} {
      set link [lockup_latch $previous $link $launch_clock]
    }
    if {[$scan_input getNet] eq $link} {
      continue
    }
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $link
    incr moved_links
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }
}
puts "Scan links moved to follow the clock groups and leaves: $moved_links,\
  lockup latches: $::lockup_count, buffers removed: [expr {$removed_before + $::lockup_count - [llength [$block getInsts]]}]"
