# Usage: tclsh tools/change_equiv.tcl check|selftest
# Proof of a netlist of the changed RTL against the RTL of an earlier
# commit, for a change that must keep function and cycle timing, such as a
# clock gate added in front of an enable. Every input comes from the
# environment that tools/equiv.mk sets: CHANGE_TOP is the block, one unit or
# a wrapper of units, CHANGE_NETLIST its netlist and CHANGE_STAGES the
# stages of that synthesis.

set action [lindex $argv 0]
if {$action ni {check selftest}} {
  puts stderr "usage: change_equiv.tcl check|selftest"
  exit 2
}

package require json

set top $::env(CHANGE_TOP)
set base $::env(CHANGE_BASE)
set work_dir [file normalize $::env(EQUIV_DIR)]
set project_dir [pwd]

source [file join [file dirname [info script]] equiv_run.tcl]

proc require {path} {
  if {![file exists $path]} {
    puts stderr "change-equiv: missing input $path"
    exit 1
  }
}

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

set libraries {}
foreach library $::env(EQUIV_LIBS) {
  require $library
  lappend libraries [file normalize $library]
}
require $::env(CHANGE_NETLIST)
require $::env(CHANGE_STAGES)

# EARLIER RTL
# The files that design.json names at the earlier commit, as they were.
file delete -force $work_dir/base
file mkdir $work_dir/base
if {[catch {exec git show $base:design.json} text]} {
  puts stderr "change-equiv: no design.json at $base: $text"
  exit 1
}
set design [json::json2dict $text]
set rtl_files {}
foreach path [dict get $design files] {
  file mkdir [file join $work_dir base [file dirname $path]]
  if {[catch {exec git show $base:$path > [file join $work_dir base $path]} message]} {
    puts stderr "change-equiv: no $path at $base: $message"
    exit 1
  }
  lappend rtl_files [file join $work_dir base $path]
}

# A wrapper of several units comes from the tree and holds the earlier units.
foreach path $::env(CHANGE_WRAPPER) {
  require $path
  lappend rtl_files [file join $project_dir $path]
}

# REFERENCE
# A unit has no scan outputs, the block has them tied low before the chains
# are stitched, so only the block's are taken off.
set removed {}
if {$top eq [dict get $design top]} {
  set removed $::env(EQUIV_REMOVED_PORTS)
}
file mkdir $work_dir/ref
set ref_options {}
foreach library $libraries {
  lappend ref_options --lib $library
}
foreach port $removed {
  lappend ref_options --remove-port $port
}
lappend ref_options -I $work_dir/base/rtl
set status [run $work_dir/ref/ref.log $::env(GATESYN) ref --top $top {*}$ref_options \
  -o $work_dir/ref/ref.v --findings $work_dir/ref/findings.txt {*}$rtl_files]
if {$status != 0} {
  puts stderr "change-equiv: the reference was not written, see $work_dir/ref/ref.log"
  exit 1
}

# An input that the change adds, such as a test enable of new clock gates,
# joins the reference's ports with nothing reading it. The job holds it at
# its constant.
if {$::env(CHANGE_NEW_INPUTS) ne ""} {
  set channel [open $work_dir/ref/ref.v r]
  set text [read $channel]
  close $channel
  foreach port $::env(CHANGE_NEW_INPUTS) {
    if {![regsub "(\\mmodule $top\\s*\\()(\[^;\]*)\\);" $text "\\1\\2, $port);\n  input $port;" text]} {
      puts stderr "change-equiv: no header of $top in the reference"
      exit 1
    }
  }
  set channel [open $work_dir/ref/ref.v w]
  puts -nonewline $channel $text
  close $channel
}

# NETLIST UNDER CHECK
# eqcheck refuses inputs in its working folder and paths through links, so
# the netlist and the stages are copied one folder below it.
file mkdir $work_dir/netlist
set netlist $work_dir/netlist/$top.v
set status [run $work_dir/netlist/ports.log tclsh $project_dir/scripts/netlist_drop_port.tcl \
  [file normalize $::env(CHANGE_NETLIST)] $netlist {*}$removed]
if {$status != 0} {
  puts stderr "change-equiv: the netlist was not copied, see $work_dir/netlist/ports.log"
  exit 1
}
file delete -force $work_dir/stages
file copy [file normalize $::env(CHANGE_STAGES)] $work_dir/stages

# JOB
# Registers are free and may pair across new names. A library clock gate
# stands for an enable, so a register moved behind a gate compares with its
# enable flop of the earlier RTL. The test enables are held low, which
# compares the functional mode, and with two clocks control_rule is off.
# CHANGE_RESET names resets and their active levels, held for
# CHANGE_RESET_CYCLES ticks, for a design whose registers pair only from
# reset on. CHANGE_UNSET sets what registers without a reset power up as.
proc write_job {name candidate} {
  global work_dir libraries top
  set constants {}
  foreach {port value} $::env(CHANGE_CONSTANTS) {
    lappend constants "$port: $value"
  }
  set job [open $work_dir/$name.yaml w]
  puts $job "input_paths:"
  puts $job {  - ['ref/ref.v', 'ref/ref.v.boxes']}
  puts $job "  - [quoted [list $candidate ref/ref.v.boxes]]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: [quoted $libraries]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock_gates: as_enables"
  puts $job "clock: [quoted $::env(CHANGE_CLOCKS)]"
  if {[llength $::env(CHANGE_CLOCKS)] > 1} {
    puts $job "control_rule: off"
  }
  puts $job "constants: {[join $constants {, }]}"
  if {$::env(CHANGE_RESET) ne ""} {
    set reset {}
    foreach {port value} $::env(CHANGE_RESET) {
      lappend reset "$port: $value"
    }
    puts $job "reset: {[join $reset {, }]}"
    puts $job "reset_cycles: $::env(CHANGE_RESET_CYCLES)"
  }
  if {$::env(CHANGE_UNSET) ne ""} {
    puts $job "unset_registers: $::env(CHANGE_UNSET)"
  }
  puts $job {hints: ['stages']}
  puts $job "threads: $::env(EQUIV_THREADS)"
  puts $job "budget_wall_s: $::env(EQUIV_WALL)"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
  close $job
}

proc check {name} {
  global work_dir top
  cd $work_dir
  set start [clock seconds]
  set status [run $work_dir/$name.out $::env(EQCHECK) --config $name.yaml]
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $work_dir/$name.out r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\] (Found difference.*|diagnosis: .*|Verdict: .*)$} $line -> text]} {
      puts "  $text"
    }
  }
  close $channel
  set outcome "refused or failed to run (exit $status)"
  if {$status <= 2} {
    set outcome [lindex {"proved equal" "not equal" "no answer"} $status]
  }
  puts "change-equiv: $top $name $outcome after $seconds s of $::env(EQUIV_WALL)"
  return $status
}

write_job check netlist/$top.v
set status [check check]
if {$action eq "check"} {
  exit [expr {$status == 0 ? 0 : 1}]
}

# SELFTEST
# The same job on a copy of the netlist with one gate turned into its dual
# must end in a difference or in no answer. A copy that eqcheck refuses
# says nothing, so it fails the self-test.
file mkdir $work_dir/selftest
set mutant $work_dir/selftest/$top.v
set result [run $work_dir/selftest/mutate.log tclsh $project_dir/scripts/netlist_mutate.tcl \
  $netlist $mutant {*}$::env(CHANGE_MUTATE_AT)]
set channel [open $work_dir/selftest/mutate.log r]
puts "change-equiv: [string trim [read $channel]]"
close $channel
if {$result != 0} {
  exit 1
}
write_job mutant selftest/$top.v
set mutant_status [check mutant]
if {$status == 0 && $mutant_status in {1 2}} {
  puts "change-equiv-selftest: PASS (the netlist proves, the changed copy exits $mutant_status)"
  exit 0
}
puts "change-equiv-selftest: FAIL (netlist exit $status, changed copy exit $mutant_status)"
exit 1
