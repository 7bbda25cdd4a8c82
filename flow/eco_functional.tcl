# METAL-ONLY FUNCTIONAL ECO
# The release 1.1 final database takes the spare-cell patch of eco/patch.tcl.
# No cell is added, removed, moved or resized, and the fill stays as it is.
# Only the nets whose pins changed lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
set_cmd_units -time ps

# Cells and places before the patch, to prove that none changed
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# PATCH
global_route -start_incremental
source [file join [file dirname [info script]] eco_spares.tcl]

set touched [dict create]
foreach net $eco_touched_nets {
  if {[$net isSpecial]} {
    error "the patch touches the supply net [$net getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] $net
}
puts "ECO nets to route: [dict size $touched]"
global_route -end_incremental

# HELD WIRES
# A metal-only change is priced by the masks that it touches. Every wire
# that the patch does not need is held as a special net, so the router
# can neither move it nor route it again, and the patch's nets are routed
# on M2 to M4 alone. Only the signal nets of the cells around the used
# clusters that lie on M4 and below are left free, because the spare cells
# abut and their pins cannot be reached while those neighbours stand.
set eco_top_layer M4
set eco_top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set top 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

set margin [expr {2 * $dbu}]
set clusters [dict create]
foreach {name pins} $eco_spares {
  regexp {^spare_(c[0-9]+)_} $name -> cluster
  dict set clusters $cluster 1
}
set areas {}
foreach cluster [dict keys $clusters] {
  set area ""
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area x0 y0 x1 y1
      set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $area x0 y0 x1 y1
  lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set free [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        continue
      }
      if {[wire_top_level $net] <= $eco_top_level} {
        dict set free [$net getName] 1
      }
    }
  }
}

set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || [dict exists $free $name] || [$net getWire] eq "NULL"} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "ECO held nets: [llength $held], free beside the clusters: [dict size $free]"

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -top_routing_layer $eco_top_layer -verbose 1
foreach net $held {
  $net clearSpecial
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
set report [open $::env(REPORTS_DIR)/5_5_eco_drc.rpt r]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  error "ECO routing left $violations violations, see 5_5_eco_drc.rpt"
}

# FROZEN CELLS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "ECO changed cell $name"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "the ECO changed $changed cells, or the cell count"
}

# TIMING OF THE NEW PATHS
estimate_parasitics -placement
foreach {instance pin} {spare_c092_dff_0 D spare_c092_dff_1 D u_regs.irq$_DFF_P_ D} {
  report_checks -path_delay min -to [get_pins $instance/$pin] -format end
  report_checks -path_delay max -to [get_pins $instance/$pin] -format end
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO done: [dict size $touched] nets routed again, no cell changed"
