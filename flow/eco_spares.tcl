# SPARE-CELL PATCH
# Applies the tables of the patch file in ECO_PATCH to the loaded database:
# each spare leaves its cluster's tie net and takes the nets given, and each
# listed pin of a placed cell moves to its new net. No cell is created, removed, moved or
# resized. Nets named eco_* are created; every other net must exist.
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set touched_nets [dict create]

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "patch names net $name, which the database does not hold"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SPARES
# The first spare of the patch is the reference for the distances.
set home [$block findInst [lindex $eco_spares 0]]
if {$home eq "NULL"} {
  error "the patch's first spare [lindex $eco_spares 0] is missing"
}
lassign [eco_center $home] home_x home_y

foreach {name pins} $eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_c*_* $name]} {
    error "$name is not a spare cell of the database"
  }
  set master [[$inst getMaster] getName]

  # Spare gates are dont_touch, which also bars a change of their
  # connections. It is set again once they are wired, so that no later
  # repair resizes them.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {![dict exists $pins $pin]} {
        error "$name/$pin is an input that the patch leaves on the tie net"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
      }
      $iterm disconnect
    }
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name ($master) has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      error "$name/$pin is already connected"
    }
    set net [eco_find_net $block $net_name]
    $iterm connect $net
    dict set touched_nets $net_name $net
  }
  $inst setDoNotTouch $kept
  lassign [eco_center $inst] x y
  regexp {^spare_(c[0-9]+)_} $name -> cluster
  puts [format "eco spare %-20s %-22s cluster %s at (%.3f, %.3f) um, %.1f um from the first spare" $name $master $cluster \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {(abs($x - $home_x) + abs($y - $home_y)) / $dbu}]]
}

# PINS OF PLACED CELLS
foreach {name pin net_name} $eco_rewires {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match spare_* $name]} {
    error "$name is not a placed cell of the logic"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "$name/$pin is not connected"
  }
  if {![string match eco_* $net_name] || [$block findNet $net_name] eq "NULL"} {
    error "$name/$pin must move to a net that a spare drives, not $net_name"
  }
  dict set touched_nets [$old getName] $old
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  dict set touched_nets $net_name [$block findNet $net_name]
  puts "eco cut $name/$pin from [$old getName], joined to $net_name"
}

# NEW NETS
# One driver and at least one load each.
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match eco_* $name]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "net $name has $drivers drivers and $loads loads"
  }
}

# Old drivers whose only load was a moved pin are left driving nothing.
dict for {name net} $touched_nets {
  if {[string match eco_* $name]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "eco net $name now drives no pin"
  }
}
set eco_touched_nets [dict values $touched_nets]
puts "eco patch: [expr {[llength $eco_spares] / 2}] spares, [expr {[llength $eco_rewires] / 3}] pins moved,\
  [dict size $touched_nets] nets touched"
