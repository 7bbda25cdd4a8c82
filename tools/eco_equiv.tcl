# Usage: tclsh tools/eco_equiv.tcl check|selftest
# Proof of the ECO's patched netlist against the resynthesised netlist of the
# patched RTL. Every input comes from the environment that tools/equiv.mk
# sets. selftest also runs the proof on a netlist patched from a wrong
# patch, which must fail.

set action [lindex $argv 0]
if {$action ni {check selftest}} {
  puts stderr "usage: eco_equiv.tcl check|selftest"
  exit 2
}

package require json

set channel [open $::env(EQUIV_DESIGN) r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set clocks {}
foreach clock [dict get $design clocks] {
  lappend clocks '[dict get $clock port]'
}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the netlists are copied one folder below it, by real paths.
set work_dir [file normalize $::env(EQUIV_DIR)]
set project_dir [pwd]
set libraries {}
foreach library $::env(EQUIV_LIBS) {
  if {![file exists $library]} {
    puts stderr "eco-equiv: missing library $library"
    exit 1
  }
  lappend libraries '[file normalize $library]'
}

source [file join [file dirname [info script]] equiv_run.tcl]

# netlist NAME, file: the netlist without the scan outputs, in in/NAME.v
proc netlist {name path} {
  global work_dir project_dir
  if {![file exists $path]} {
    puts stderr "eco-equiv: missing netlist $path"
    exit 1
  }
  file mkdir $work_dir/in
  set status [run $work_dir/in/$name.log tclsh $project_dir/scripts/netlist_drop_port.tcl \
    [file normalize $path] $work_dir/in/$name.v {*}$::env(EQUIV_REMOVED_PORTS)]
  if {$status != 0} {
    puts stderr "eco-equiv: the scan outputs of $path were not taken off, see $work_dir/in/$name.log"
    exit 1
  }
  return in/$name.v
}

# One register may stand for another, so the spare flops pair with the
# registers that the resynthesised netlist names. scan_en is held low,
# which compares the functional mode, and with two clocks control_rule is
# off, so glitches and crossings are left to other checks.
proc prove {name candidate} {
  global work_dir top clocks libraries
  set constants {}
  foreach {port value} $::env(EQUIV_CONSTANTS) {
    lappend constants "$port: $value"
  }
  set job [open $work_dir/$name.yaml w]
  puts $job "input_paths: \['in/golden.v', '$candidate'\]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: \[[join $libraries {, }]\]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "clock: \[[join $clocks {, }]\]"
  puts $job "control_rule: off"
  puts $job "constants: {[join $constants {, }]}"
  puts $job "threads: $::env(EQUIV_THREADS)"
  puts $job "budget_wall_s: $::env(EQUIV_WALL)"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
  close $job

  cd $work_dir
  set start [clock seconds]
  set status [run $work_dir/$name.out $::env(EQCHECK) --config $name.yaml]
  set channel [open $work_dir/$name.out r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\] (Found difference.*|Verdict: .*)$} $line -> text]} {
      puts "  [string range $text 0 400]"
    }
  }
  close $channel
  puts "eco-equiv: $name exit $status after [expr {[clock seconds] - $start}] s"
  return $status
}

file delete -force $work_dir
file mkdir $work_dir
netlist golden $::env(EQUIV_GOLDEN)
set status [prove check [netlist patched $::env(EQUIV_CANDIDATE)]]
if {$action eq "check"} {
  exit [expr {$status == 0 ? 0 : 1}]
}

set wrong_status [prove wrong [netlist wrong $::env(EQUIV_WRONG_CANDIDATE)]]
if {$status == 0 && $wrong_status == 1} {
  puts "eco-equiv-selftest: PASS (the patched netlist proves, the wrong patch gives a counterexample)"
  exit 0
}
puts "eco-equiv-selftest: FAIL (patched netlist exit $status, wrong patch exit $wrong_status)"
exit 1
