# The block's synthesis script runs unchanged, with its synthesize call
# writing the inner stages as well. The stages leave the netlist as it is
# and only guide the equivalence search.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
