set shown 5
if {[info exists ::env(ROUTE_SHOWN)]} {
  set shown $::env(ROUTE_SHOWN)
}
set failures 0

# verdict ok, key, detail, offenders: one line, then the first offenders of a failure
proc verdict {ok key detail {offenders {}}} {
  global failures shown
  if {$ok} {
    puts "PASS $key $detail"
    return
  }
  puts "FAIL $key $detail"
  incr failures
  foreach offender [lrange $offenders 0 [expr {$shown - 1}]] {
    puts "  $offender"
  }
  if {[llength $offenders] > $shown} {
    puts "  ... and [expr {[llength $offenders] - $shown}] more"
  }
}

proc warning_lines {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\[WARNING|Warning:)} $line]} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

# LIBRARIES
# Both corners in one session. The SRAMs have one view, read for each.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# DESIGN
if {[info exists ::env(ROUTE_DB)]} {
  read_db $::env(ROUTE_DB)
  set source $::env(ROUTE_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set source $::env(DEF_FILE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}
puts "check: $source, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# CONSTRAINTS
# The constraints as sign-off reads them, after the tree. Every warning of
# the read is a name or list that matched nothing.
set ::clock_tree_built 1
set sdc_file $::env(SDC_FILE)
set sdc_log ""
set sdc_read [expr {![catch {tee -quiet -variable sdc_log [list read_sdc $sdc_file]} sdc_error]}]
set_cmd_units -time ps -capacitance fF
set sdc_warnings [warning_lines $sdc_log]
set mode [file rootname [file tail $sdc_file]]
puts "INFO mode $mode from $sdc_file"

# PARASITICS
# Extracted where the design has wires, else estimated from the global
# routes, else from the placement. Extraction refuses a layout with an open
# or a short, so slack is then judged on estimates and the open fails below.
source $::env(RC_FILE)
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
set parasitics ""
if {$routed_nets > 0} {
  set spef [file join $::env(ROUTE_CHECK_DIR) route.spef]
  file mkdir $::env(ROUTE_CHECK_DIR)
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "INFO extraction stopped ($message), so the parasitics are estimated"
  } else {
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    file delete $spef
    set parasitics "extracted with [file tail $::env(RCX_RULES)]"
  }
}
if {$parasitics eq "" && $guided_nets > 0} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} elseif {$parasitics eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "INFO parasitics $parasitics"

# UNCONSTRAINED ENDPOINTS
set unconstrained {}
if {$sdc_read} {
  set setup_log ""
  tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
  set listing 0
  set unconstrained_count 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
      set unconstrained_count $count
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      lappend unconstrained $name
    } else {
      set listing 0
    }
  }
  verdict [expr {$unconstrained_count == 0}] unconstrained "$unconstrained_count endpoints without a timing check" \
    $unconstrained
} else {
  verdict 0 unconstrained "not checked, the constraints were not read"
}

# UNMATCHED CONSTRAINTS
if {$sdc_read} {
  verdict [expr {[llength $sdc_warnings] == 0}] unmatched_constraints \
    "[llength $sdc_warnings] warnings in reading [file tail $sdc_file]" $sdc_warnings
} else {
  verdict 0 unmatched_constraints "[file tail $sdc_file] was not read: $sdc_error" $sdc_warnings
}

# MACROS
# Legal placement of every instance, then each macro placed, inside the
# core, clear of the other macros, on the manufacturing grid and with its
# signal pins on the tracks of their layer, as the router needs them.
set placement_faults {}
set placement_log ""
catch {tee -quiet -variable placement_log {check_placement -verbose}}
set placement_count 0
set listing 0
foreach line [split $placement_log "\n"] {
  if {[regexp {check failed \((\d+)\)} $line -> count]} {
    incr placement_count $count
    lappend placement_faults [string trim $line]
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    lappend placement_faults $name
  } else {
    set listing 0
  }
}
if {$placement_count == 0 && [regexp {ERROR} $placement_log]} {
  set placement_count 1
  lappend placement_faults {*}[split [string trim $placement_log] "\n"]
}

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend macro_faults "$name origin ([um $x], [um $y]) is off the manufacturing grid"
  }
  set off_track {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getRoutingLevel] == 0} {
        continue
      }
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        lappend off_track "[$iterm getName] on [$layer getName], which has no tracks"
        break
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set patterns [$tracks getNumGridPatternsY]
        set getter getGridPatternY
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set patterns [$tracks getNumGridPatternsX]
        set getter getGridPatternX
      }
      set on_track 0
      for {set index 0} {$index < $patterns} {incr index} {
        lassign [$tracks $getter $index] start count step
        if {$centre >= $start && ($centre - $start) % $step == 0 && ($centre - $start) / $step < $count} {
          set on_track 1
        }
      }
      if {!$on_track} {
        lappend off_track "[$iterm getName] at [um $centre] on [$layer getName]"
      }
    }
  }
  if {[llength $off_track] > 0} {
    lappend macro_faults "$name has [llength $off_track] pins off the tracks, first [lindex $off_track 0]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax]
        && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
verdict [expr {$placement_count == 0 && [llength $macro_faults] == 0}] macros \
  "[llength $macros] macros, [llength $macro_faults] macro faults, $placement_count placement faults" \
  [concat $macro_faults $placement_faults]

# SUPPLY
# Each power and ground pin on a special net of its own kind.
set supply_faults {}
set supplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supplied
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$iterm getName] ([[$inst getMaster] getName]) is not connected"
    } elseif {![$net isSpecial] || [$net getSigType] ne $kind} {
      lappend supply_faults "[$iterm getName] is on [$net getName], not a special $kind net"
    }
  }
}
verdict [expr {[llength $supply_faults] == 0 && $supplied > 0}] supply \
  "[llength $supply_faults] of $supplied supply pins off the supply nets" $supply_faults

# UNROUTED NETS
# A net with a driver and a load needs wires, and every one of its pins
# must be joined to the others by them. Shapes that overlap on a layer are
# joined, and a via joins its two layers.
proc find {parent node} {
  upvar $parent up
  while {$up($node) != $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

proc pins_apart {net} {
  set nodes {}
  set pin_of {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
    } else {
      set low [[$shape getTechLayer] getRoutingLevel]
      set high $low
    }
    lappend nodes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $low $high]
    lappend pin_of -1
  }
  odb::delete_dbWireShapeItr $itr
  odb::delete_dbShape $shape

  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      set level [$layer getRoutingLevel]
      if {$level > 0} {
        lappend nodes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $level $level]
        lappend pin_of $pins
      }
    }
    incr pins
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend nodes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level $level]
        lappend pin_of $pins
      }
    }
    incr pins
  }

  # Join touching shapes in order of their left edge
  set count [llength $nodes]
  for {set node 0} {$node < $count} {incr node} {
    set parent($node) $node
  }
  set order [lsort -integer -indices -index 0 $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $order $i]
    lassign [lindex $nodes $a] ax0 ay0 ax1 ay1 alow ahigh
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $order $j]
      lassign [lindex $nodes $b] bx0 by0 bx1 by1 blow bhigh
      if {$bx0 > $ax1} {
        break
      }
      if {$by0 <= $ay1 && $ay0 <= $by1 && $blow <= $ahigh && $alow <= $bhigh} {
        set parent([find parent $a]) [find parent $b]
      }
    }
  }

  # Shapes of one pin are joined inside the cell
  set first_of {}
  for {set node 0} {$node < $count} {incr node} {
    set pin [lindex $pin_of $node]
    if {$pin < 0} {
      continue
    }
    if {[dict exists $first_of $pin]} {
      set parent([find parent $node]) [find parent [dict get $first_of $pin]]
    } else {
      dict set first_of $pin $node
    }
  }
  set groups {}
  dict for {pin node} $first_of {
    dict set groups [find parent $node] 1
  }
  return [expr {[dict size $groups] - 1}]
}

set signal_nets 0
set bare_nets {}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { incr drivers }
      OUTPUT { incr loads }
      INOUT { incr drivers; incr loads }
    }
  }
  if {$drivers == 0 || $loads == 0} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend bare_nets "[$net getName] has no wires"
  } else {
    set apart [pins_apart $net]
    if {$apart > 0} {
      lappend open_nets "[$net getName] has [expr {$apart + 1}] parts that its wires do not join"
    }
  }
}
verdict [expr {[llength $bare_nets] == 0 && [llength $open_nets] == 0 && $signal_nets > 0}] unrouted \
  "[llength $bare_nets] of $signal_nets nets without wires, [llength $open_nets] open" \
  [concat $bare_nets $open_nets]

# ROUTER DRC
# The router checks the database itself, so that the wires of the routed
# repair and of the ECO are judged as well as those of the first route. An
# empty report is clean only when the check has written it.
set drc_report $::env(DRC_REPORT)
if {[catch {
  file delete -force $drc_report
  drt::check_drc -output_file $drc_report
} drc_error]} {
  verdict 0 drc "no verdict, the router's check stopped: [lindex [split $drc_error "\n"] 0]"
} elseif {![file readable $drc_report]} {
  verdict 0 drc "no verdict, the router's check wrote no report at $drc_report"
} else {
  set channel [open $drc_report]
  set lines [split [read $channel] "\n"]
  close $channel
  set violations {}
  set kind ""
  set sources ""
  foreach line $lines {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      lappend violations $kind
      set sources ""
    } elseif {[regexp {srcs:\s*(.*)$} $line -> sources]} {
      set sources " of [string trim $sources]"
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer] && [llength $violations] > 0} {
      lset violations end "$kind$sources on $layer at $box"
    }
  }
  # A report with text but no violation that could be read is not taken as clean
  set text_lines [llength [lsearch -all -regexp $lines {\S}]]
  if {[llength $violations] == 0 && $text_lines > 0} {
    verdict 0 drc "$text_lines lines of [file tail $drc_report] but no violation read from them"
  } else {
    verdict [expr {[llength $violations] == 0}] drc "[llength $violations] violations in the routed database" \
      $violations
  }
}

# PENDING MISSES
# A row whose key has no colon is the project's own. Slack rows read
# route/MODE/CHECK/CORNER/ENDPOINT, where only * is a wildcard and the mode
# is the name of the constraints file, and give the figure in their reason.
set pending [dict create]
if {[info exists ::env(PENDING_FILE)] && [file readable $::env(PENDING_FILE)]} {
  set channel [open $::env(PENDING_FILE)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string match route/* $key]} {
      dict set pending [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $key] $key
    }
  }
  close $channel
}

set used_rows [dict create]
proc listed {key} {
  global pending used_rows
  foreach pattern [dict keys $pending] {
    if {[string match $pattern $key]} {
      dict set used_rows $pattern 1
      return 1
    }
  }
  return 0
}

# SLACK
# Worst slack and every failing endpoint, for setup and hold at each corner.
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set key slack_${check}_$corner
    if {!$sdc_read} {
      verdict 0 $key "not checked, the constraints were not read"
      continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      verdict 0 $key "no timed path"
      continue
    }
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
        dict set failing $endpoint $slack
      }
    }
    set unlisted {}
    set listed_count 0
    foreach {endpoint slack} [lsort -stride 2 -index 1 -real $failing] {
      set row route/$mode/$check/$corner/$endpoint
      if {[listed $row]} {
        incr listed_count
      } else {
        lappend unlisted [format "%s %.1f ps" $row $slack]
      }
    }
    set detail [format "worst %.1f ps" $worst]
    if {[dict size $failing] > 0} {
      append detail ", [dict size $failing] endpoints negative, $listed_count of them pending"
    }
    verdict [expr {[llength $unlisted] == 0}] $key $detail $unlisted
  }
}
dict for {pattern key} $pending {
  if {![dict exists $used_rows $pattern]} {
    puts "INFO pending row $key matches no failing endpoint"
  }
}

puts "check: $failures failed"
exit [expr {$failures > 0}]
