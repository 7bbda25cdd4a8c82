# A patch for the self-test of the patch proof, on any final database: the
# input of the cell that drives the irq port moves to a new net, driven
# from its old net through a spare of the nearest cluster that has one of
# the given kind. A buffer keeps the function and an inverter turns irq
# over in every state, which no pairing of registers can hide.
proc pick_patch {kind} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm irq] getNet]
  set flop ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "no cell drives the irq port"
  }
  set input ""
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set input $iterm
    }
  }
  if {$input eq "" || [llength [$flop getITerms]] < 2} {
    error "the irq port's driver [$flop getName] has no signal input"
  }
  set data [$input getNet]
  set pin [[$input getMTerm] getName]

  set flop_box [$flop getBBox]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp "^spare_c\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [$inst getName] $distance]
    }
  }
  if {$best eq ""} {
    error "no spare $kind in the database"
  }

  set ::eco_spares [list [lindex $best 0] [list A [$data getName] Y eco_selftest]]
  set ::eco_rewires [list [$flop getName] $pin eco_selftest]
}
