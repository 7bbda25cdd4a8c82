# A patch for the self-test of the patch proof, on any final database: the
# D pin of the lowest-named bit of IRQ_STATUS moves to a new net, driven
# from its old net through a spare of the nearest cluster that has one of
# the given kind. A buffer keeps the function and an inverter changes it.
proc pick_patch {kind} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {u_regs.irq_status*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
  if {![llength $flops]} {
    error "no scan flop of u_regs.irq_status in the database"
  }
  set flop [$block findInst [lindex [lsort $flops] 0]]
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    error "[$flop getName]/D is not connected"
  }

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
  set ::eco_rewires [list [$flop getName] D eco_selftest]
}
