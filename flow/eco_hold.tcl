# HOLD ECO ON SIGN-OFF'S PARASITICS
# The routed, filled database is timed with the parasitics that the sign-off
# command extracted from it, and hold is padded where it reads less than the
# ECO's margin. Only the new cells are placed and only their nets routed, so
# every other wire keeps the shape that sign-off extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Sign-off's bar is 0 and this release keeps 6 ps at the fast corner. The
# ECO aims 2 ps higher, because sign-off read its new nets up to 0.6 ps
# slower than its own estimate did.
set eco_hold_margin 8

# The port delays count from a register whose clock arrives at the mean,
# which the constraints pick from the arrivals that they find, so they are
# read once the extracted parasitics are. Read before them, they gave the
# primitive inputs 3 ps more hold than sign-off reads. The parasitics are
# read again so that the constraints' loads are timed with them.
set parasitics $::env(ECO_PARASITICS)
proc read_parasitics {folder} {
  read_spef -corner slow [file join $folder SS.spef]
  read_spef -corner fast [file join $folder FF.spef]
}
read_parasitics $parasitics
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
read_parasitics $parasitics
set_cmd_units -time ps
report_worst_slack -max
report_worst_slack -min

# ROUTER DRC OF THE ROUTED DATABASE
# The router's check lists each violation that routing left, with the
# cells beside it. drc_cells reads a report and returns its count of
# violations and the standard cells that it names. A report with text but
# no violation that could be read stops the ECO.
proc drc_cells {report} {
  if {![file readable $report]} {
    error "ECO: no DRC report at $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "ECO: DRC report $report holds text but no violation that could be read"
  }
  set cells {}
  foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"
        && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [list $count $cells]
}

set routed_report $::env(REPORTS_DIR)/5_4_eco_drc_routed.rpt
file delete -force $routed_report
drt::check_drc -output_file $routed_report
lassign [drc_cells $routed_report] routed_violations drc_moved
puts "ECO router DRC before the ECO: $routed_violations violations beside [llength $drc_moved] cells"

# Masters before the repair, to find what it adds or resizes
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental
unset_dont_use {*xp*_ASAP7*}
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -hold -setup_margin 0 -hold_margin $eco_hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO cells added or resized: [llength $changed]"

# A cell beside a violation that routing left is moved two sites along
# its row, and its nets are routed again with the ECO's. The pins that
# were hemmed in then meet the supply rails and their neighbours afresh.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $drc_moved {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * $site_width}] $y
  if {$inst ni $changed} {
    lappend changed $inst
  }
  puts "ECO moves [$inst getName] by two sites for the router's DRC"
}

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked while the detailed placer fits them in.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THEIR NETS
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to route: [dict size $nets]"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ROUTER DRC
# The router lists each violation that it left, and leaves the report
# empty when there is none. The database is written only from a clean
# report.
lassign [drc_cells $drc_report] drc_count drc_neighbours
if {$drc_count > 0} {
  error "ECO routing left $drc_count DRC violations, listed in $drc_report"
}
puts "ECO router DRC of its own routing: 0 violations"

# The whole database is checked again, so that no violation left by the
# first route or by the routed repair passes unseen.
set final_report $::env(REPORTS_DIR)/5_4_eco_drc_final.rpt
file delete -force $final_report
drt::check_drc -output_file $final_report
lassign [drc_cells $final_report] final_violations final_cells
if {$final_violations > 0} {
  error "ECO: the routed database still holds $final_violations DRC violations, listed in $final_report"
}
puts "ECO router DRC of the database: 0 violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO done: [llength $changed] cells, [dict size $nets] nets"
