# SCAN CHAIN ORDER AFTER THE TREE
# Each chain keeps its flops, its ends and its route through the strip, but
# takes the flops of one leaf clock net one after another. A shift link then
# joins two flops of one leaf, with almost no skew between them, and only
# the links between leaves may need hold cells.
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

  # Leaves in the order that the chain first meets them
  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [list [lindex $flops 0]]
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  lappend order [lindex $flops end]

  # Relink every SI whose predecessor changed
  set old_nets {}
  for {set position 1} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set scan_input [$flop findITerm SI]
    set link [[$previous findITerm QN] getNet]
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
puts "Scan links moved to follow the clock leaves: $moved_links,\
  buffers removed: [expr {$removed_before - [llength [$block getInsts]]}]"
