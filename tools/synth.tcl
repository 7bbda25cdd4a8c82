# Synthesis of the top or of one unit. The make include passes every input
# through the environment, so that the same script serves both.

set top        $::env(SYNTH_TOP)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first Liberty sets the time unit (ps), so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options {}
foreach folder $::env(SYNTH_INCLUDE) {
  lappend rtl_options -include $folder
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

# CONSTRAINTS
# A unit has no SDC of its own: it gets the core clock on its clock port,
# with the full block's uncertainty and derates, and ports at a fifth of it.
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  set period $::env(SYNTH_PERIOD)
  create_clock -name core_clk -period $period [get_ports $::env(SYNTH_CLOCK_PORT)]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set other_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports $::env(SYNTH_CLOCK_PORT)]]
  set_input_delay  [expr {$period / 5}] -clock core_clk $other_inputs
  set_output_delay [expr {$period / 5}] -clock core_clk [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# LAYOUT ALLOWANCE
# Late delays may count over the layout's derate here, so that paths which
# the estimate puts just inside the clock are built faster.
if {$::env(SYNTH_LATE_DERATE) ne ""} {
  set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
  set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/paths.rpt
report_estimate -path_count 10 > $report_dir/estimate.rpt
write_netlist -flat $netlist
