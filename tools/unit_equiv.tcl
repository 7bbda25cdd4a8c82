# Usage: tclsh tools/unit_equiv.tcl
# Every input comes from the environment that tools/unit_equiv.mk sets.

source [file join [file dirname [info script]] equiv_run.tcl]

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

# eqcheck refuses a path through a symbolic link, so the work folder is
# named by its real path.
set work_dir [file normalize $::env(UNIT_EQUIV_DIR)]
set top $::env(UNIT_EQUIV_TOP)
set project_dir [pwd]
set libraries {}
foreach library $::env(UNIT_EQUIV_LIBS) {
  lappend libraries [file normalize $library]
}

# GOLDEN
# The units as they stand at the reference commit, with today's package and
# clock gate, which the change leaves as they are.
file mkdir $work_dir/golden
set golden_files {}
foreach file $::env(UNIT_EQUIV_SUPPORT) {
  lappend golden_files [file join $project_dir $file]
}
foreach unit $::env(UNIT_EQUIV_UNITS) {
  set status [run $work_dir/golden/$unit.log git show $::env(UNIT_EQUIV_REFERENCE):rtl/$unit.sv]
  if {$status != 0} {
    puts stderr "unit-equiv: no rtl/$unit.sv at $::env(UNIT_EQUIV_REFERENCE)"
    exit 1
  }
  file rename -force $work_dir/golden/$unit.log $work_dir/golden/$unit.sv
  lappend golden_files $work_dir/golden/$unit.sv
}
foreach file $::env(UNIT_EQUIV_WRAPPER) {
  lappend golden_files [file join $project_dir $file]
}

file mkdir $work_dir/ref
set ref_options {}
foreach library $libraries {
  lappend ref_options --lib $library
}
set status [run $work_dir/ref/ref.log $::env(GATESYN) ref --top $top {*}$ref_options \
  -o $work_dir/ref/ref.v --findings $work_dir/ref/findings.txt {*}$golden_files]
if {$status != 0} {
  puts stderr "unit-equiv: the reference was not written, see $work_dir/ref/ref.log"
  exit 1
}

# CANDIDATE
# The netlist lies one folder below the work folder, as eqcheck asks.
file mkdir $work_dir/netlist
file copy -force $work_dir/synth/$top.v $work_dir/netlist/$top.v
set candidate netlist/$top.v
if {$::env(UNIT_EQUIV_MUTANT) ne ""} {
  set status [run $work_dir/netlist/mutate.log tclsh $project_dir/scripts/netlist_mutate.tcl \
    $work_dir/netlist/$top.v $work_dir/netlist/mutant.v {*}$::env(UNIT_EQUIV_MUTANT)]
  if {$status != 0} {
    puts stderr "unit-equiv: no mutant, see $work_dir/netlist/mutate.log"
    exit 1
  }
  set candidate netlist/mutant.v
}

# JOB
# Free registers in replace mode: from a reset of two cycles, each power-up
# of the netlist must act as one of the reference, and the two must then
# agree at every output in every cycle. Without the reset a register that
# has no partner leaves the search with no relation to start from. The test
# enable is held low, which compares the function.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['ref/ref.v', 'ref/ref.v.boxes']}
puts $job "  - [quoted [list $candidate ref/ref.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "reset: {rst: 1}"
puts $job "reset_cycles: 2"
if {$::env(UNIT_EQUIV_UNSET) ne ""} {
  puts $job "unset_registers: $::env(UNIT_EQUIV_UNSET)"
}
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {test_enable: 0}"
puts $job "threads: $::env(UNIT_EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(UNIT_EQUIV_WALL)"
puts $job "report_json: 'job.json'"
puts $job "log_file: 'job.log'"
close $job

cd $work_dir
set start [clock seconds]
set status [run $work_dir/job.out $::env(EQCHECK) --config job.yaml]
set seconds [expr {[clock seconds] - $start}]
set channel [open $work_dir/job.out r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {\] (Found difference.*|diagnosis: .*|Verdict: .*)$} $line -> text]} {
    puts "  $text"
  }
}
close $channel
set outcome [dict get {0 "proved equal" 1 "not equal" 2 "no answer"} [expr {$status <= 2 ? $status : 2}]]
if {$status > 2} {
  set outcome "refused or failed to run (exit $status)"
}
puts "unit-equiv: $top $outcome after $seconds s of $::env(UNIT_EQUIV_WALL)"
exit [expr {$status == 0 ? 0 : 1}]
