# Usage: tclsh tools/equiv.tcl check|selftest
# Every input comes from the environment that tools/equiv.mk sets.

set action [lindex $argv 0]
if {$action ni {check selftest}} {
  puts stderr "usage: equiv.tcl check|selftest"
  exit 2
}

package require json

# DESIGN DESCRIPTION
set channel [open design.json r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set rtl_files [dict get $design files]
set include_dirs [dict get $design inc]
set clocks {}
foreach clock [dict get $design clocks] {
  lappend clocks [dict get $clock port]
}

# eqcheck refuses a path through a symbolic link, so every folder and file
# that it reads is named by its real path.
set work_dir [file normalize $::env(EQUIV_DIR)]
set libraries {}
foreach library $::env(EQUIV_LIBS) {
  lappend libraries [file normalize $library]
}
set synth_netlist [file normalize $::env(EQUIV_SYNTH_NETLIST)]
set project_dir [pwd]

source [file join [file dirname [info script]] equiv_run.tcl]

proc require {path} {
  if {![file exists $path]} {
    puts stderr "equiv: missing input $path"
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

require $synth_netlist
require [file join $work_dir stages st]
foreach library $libraries {
  require $library
}

# REFERENCE
# The RTL as written, with the scan outputs taken off: they are tied low
# until the chains are stitched, and then carry the chain ends.
file mkdir $work_dir/ref
set ref_options {}
foreach library $libraries {
  lappend ref_options --lib $library
}
foreach port $::env(EQUIV_REMOVED_PORTS) {
  lappend ref_options --remove-port $port
}
foreach folder $include_dirs {
  lappend ref_options -I $folder
}
set status [run $work_dir/ref/ref.log $::env(GATESYN) ref --top $top {*}$ref_options \
  -o $work_dir/ref/ref.v --findings $work_dir/ref/findings.txt {*}$rtl_files]
if {$status != 0} {
  puts stderr "equiv: the reference was not written, see $work_dir/ref/ref.log"
  exit 1
}

# NETLIST UNDER CHECK
# The newest layout database, unless synthesis ran after it.
set source $synth_netlist
set source_kind "synthesized netlist"
set newest ""
foreach database $::env(EQUIV_LAYOUTS) {
  if {[file exists $database] && ($newest eq "" || [file mtime $database] > [file mtime $newest])} {
    set newest $database
  }
}
if {$newest ne "" && [file mtime $newest] < [file mtime $synth_netlist]} {
  puts "equiv: [file tail $newest] is older than the synthesized netlist, so it is not checked"
  set newest ""
}

file mkdir $work_dir/netlist
if {$newest ne ""} {
  set source $newest
  set source_kind "layout database"
  set written $work_dir/netlist/layout.v
  file delete $written
  set status [run $work_dir/netlist/write.log env NETLIST_FROM=$newest NETLIST_TO=$written \
    NETLIST_REMOVE_CELLS=$::env(EQUIV_PHYSICAL_CELLS) \
    $::env(LAYPNR) -no_splash -threads 1 -exit $project_dir/scripts/write_netlist.tcl]
  if {$status != 0 || ![file exists $written]} {
    puts stderr "equiv: no netlist from $newest, see $work_dir/netlist/write.log"
    exit 1
  }
} else {
  set written $synth_netlist
}
set netlist $work_dir/netlist/$top.v
set status [run $work_dir/netlist/ports.log tclsh $project_dir/scripts/netlist_drop_port.tcl \
  $written $netlist {*}$::env(EQUIV_REMOVED_PORTS)]
if {$status != 0} {
  puts stderr "equiv: the scan outputs were not taken off, see $work_dir/netlist/ports.log"
  exit 1
}
puts "equiv: checking the $source_kind $source"

# JOB
# Replace mode, with the synthesis stages as hints. eqcheck needs
# control_rule off with two clocks, so glitches on clocks and resets and the
# crossings between the clocks are left to other checks. scan_en is held
# low, which compares the functional mode.
proc write_job {name netlist wall} {
  global work_dir libraries top clocks
  set constants {}
  foreach {port value} $::env(EQUIV_CONSTANTS) {
    lappend constants "$port: $value"
  }
  set job [open $work_dir/$name.yaml w]
  puts $job "input_paths:"
  puts $job {  - ['ref/ref.v', 'ref/ref.v.boxes']}
  puts $job "  - [quoted [list $netlist ref/ref.v.boxes]]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: [quoted $libraries]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock: [quoted $clocks]"
  puts $job "control_rule: off"
  puts $job "constants: {[join $constants {, }]}"
  puts $job {hints: ['stages/st']}
  puts $job "threads: $::env(EQUIV_THREADS)"
  puts $job "budget_wall_s: $wall"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
  close $job
}

# The verdict line and the lines that explain it.
proc check {name} {
  global work_dir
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
  puts "equiv: $name exit $status after $seconds s"
  return $status
}

write_job check netlist/[file tail $netlist] $::env(EQUIV_WALL)
set status [check check]
if {$action eq "check"} {
  exit [expr {$status == 0 ? 0 : 1}]
}

# SELFTEST
# One two-input gate near a register of the read data path becomes its dual in a copy
# of the netlist, which is then checked by the same job. A counterexample
# (exit 1) or no answer within the budget (exit 2) both fail make equiv, so
# both count as a catch here, and the report says which it was.
file mkdir $work_dir/selftest
set mutant $work_dir/selftest/[file tail $netlist]
set result [run $work_dir/selftest/mutate.log tclsh $project_dir/scripts/netlist_mutate.tcl \
  $netlist $mutant {*}$::env(EQUIV_MUTATE_AT)]
set channel [open $work_dir/selftest/mutate.log r]
puts "equiv: [string trim [read $channel]]"
close $channel
if {$result != 0} {
  exit 1
}
write_job mutant selftest/[file tail $mutant] $::env(EQUIV_WALL)
set mutant_status [check mutant]

set outcome [dict get {0 "proved equal" 1 "a counterexample" 2 "no answer"} \
  [expr {$mutant_status <= 2 ? $mutant_status : 2}]]
if {$mutant_status > 2} {
  set outcome "a refusal or crash"
}
if {$status == 0 && $mutant_status != 0} {
  puts "equiv-selftest: PASS (the netlist proves, the changed copy fails with $outcome)"
  exit 0
}
puts "equiv-selftest: FAIL (netlist exit $status, changed copy $outcome)"
exit 1
