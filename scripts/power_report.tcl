# Power of one netlist at the typical corner, with the switching activity of
# a simulation. Inputs come from the environment: POWER_LEFS, POWER_LIBS,
# POWER_NETLIST, POWER_SDC, POWER_SAIF, POWER_SCOPE and POWER_SPEF (empty
# for none).

proc stop {message} {
  puts "FAIL power: $message"
  exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_NETLIST POWER_SDC POWER_SAIF POWER_SCOPE POWER_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(POWER_LEFS) $::env(POWER_LIBS) [list $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_SAIF)]] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}

# DESIGN
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design newquay_bin
read_sdc $::env(POWER_SDC)

# The extracted wires, where the netlist has them. The flow writes SPEF
# with its own divider, which the reader must be told.
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "missing input $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# ACTIVITY
# Every cell pin takes its toggles and duty from the simulation. More than
# 5% of pins left unannotated means that the names did not match.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> left]} {
  stop "the activity annotation could not be read: $annotation"
}
if {$annotated + $left == 0} {
  stop "no pins in $::env(POWER_NETLIST)"
}
set share [expr {100.0 * $annotated / ($annotated + $left)}]

# REPORT
# design_power gives internal, switching, leakage and total power for the
# whole design, then for the sequential, combinational, clock, macro and
# pad groups. The clock group holds the clock gates and the tree's buffers.
report_power
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  stop "the power report gave [llength $figures] figures, not 24"
}
proc group_mw {figures group} {
  set index [expr {4 * [lsearch -exact {total sequential combinational clock macro pad} $group] + 3}]
  return [expr {1000.0 * [lindex $figures $index]}]
}
set clock_mw [group_mw $figures clock]
set registers_mw [group_mw $figures sequential]
set other_mw [group_mw $figures combinational]
set logic_mw [expr {$clock_mw + $registers_mw + $other_mw}]
set sram_mw [group_mw $figures macro]
set total_mw [group_mw $figures total]
foreach figure [list $clock_mw $registers_mw $other_mw $sram_mw $total_mw] {
  if {![string is double -strict $figure]} {
    stop "a figure of the power report could not be read: $figure"
  }
}

puts [format "power annotated_pct %.1f" $share]
puts [format "power clock_network_mw %.2f" $clock_mw]
puts [format "power registers_mw %.2f" $registers_mw]
puts [format "power other_logic_mw %.2f" $other_mw]
puts [format "power logic_mw %.2f" $logic_mw]
puts [format "power sram_mw %.2f" $sram_mw]
puts [format "power total_mw %.2f" $total_mw]
if {$share < 95.0} {
  stop [format "only %.1f%% of %d pins took their activity from %s" $share [expr {$annotated + $left}] $::env(POWER_SAIF)]
}
