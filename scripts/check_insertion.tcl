set insertion_limits {core_clk 380 reg_clk 450}
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
set midway {}

# CLOCK-PATH SLEW LIMITS OF THE SDC
# Any set_max_transition -clock_path that the mode's SDC runs, directly or
# through a sourced file, is noted here before it reaches the timer.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_slew_limits $word
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# CLOCK NET PARASITICS
# A clock net that the SPEF misses would time as an ideal wire and hide
# insertion delay, so every cell that drives a clock net must be annotated.
# The nets from the clock ports are left to sign-off's own parasitics check.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin ne "" && [sta::is_clock $pin]} {
    if {[incr unannotated] <= 20} {
      puts "  $name"
    }
  }
}
if {$unannotated} {
  puts "FAIL clock_parasitics $mode $corner: $unannotated clock drivers without parasitics in $::env(SPEF_FILE)"
  incr failures
}

# INSERTION DELAY
# Latency of the rising edge at every register and macro clock pin that the
# clock's rising edge triggers, late arrival with the SDC's derates. The
# SRAMs count as registers here, because their Liberty has setup checks on
# clk, while clock gates do not.
foreach {name limit} $insertion_limits {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "FAIL insertion $name $mode $corner: no such clock"
    incr failures
    continue
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set latencies {}
  set missing 0
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend latencies [expr {$arrival - $edge}]
    } else {
      incr missing
      continue
    }
    set cell [$pin instance]
    if {![get_property $cell is_memory]} {
      set early [get_property $pin arrival_min_rise]
      dict set midway $name [get_full_name $cell] [expr {($early + $arrival) / 2 - $edge}]
    }
  }
  set count [llength $latencies]
  if {$count == 0} {
    puts "FAIL insertion $name $mode $corner: no clock pin reached"
    incr failures
    continue
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set detail [format "%s %s %s max %.1f ps (limit %d), min %.1f, mean %.1f over %d pins" $name $mode $corner \
    $latest $limit [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / $count}] $count]
  if {$missing} {
    puts "FAIL insertion $detail, $missing pins without arrival"
    incr failures
  } elseif {$latest > $limit} {
    puts "FAIL insertion $detail"
    incr failures
  } else {
    puts "PASS insertion $detail"
  }
}

# SKEW AT PORT REGISTERS
# The registers that capture from a data input or launch into an output, and their largest offset from
# the mean arrival of their clock's registers. Arrivals are taken midway between early and late, and the
# SRAMs are left out, since the port budgets count from that mean.
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
if {[llength $data_inputs]} {
  foreach path [find_timing_paths -path_delay max -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
if {[llength [all_outputs]]} {
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}

dict for {name arrivals} $midway {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst -1
  set count 0
  dict for {register arrival} $arrivals {
    if {![dict exists $port_registers $register]} {
      continue
    }
    incr count
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_register $register
    }
  }
  if {$count == 0} {
    puts [format "INFO port_skew %s %s %s: no register at a port, mean arrival %.1f ps over %d registers" \
      $name $mode $corner $mean [dict size $arrivals]]
    continue
  }
  puts [format "INFO port_skew %s %s %s %.1f ps at %s (%.1f ps), mean arrival %.1f ps over %d registers, %d at ports" \
    $name $mode $corner $worst $worst_register [dict get $arrivals $worst_register] $mean [dict size $arrivals] $count]
}

# CLOCK-PATH SLEW
if {[llength $clock_slew_limits] == 0} {
  puts "INFO clock_slew $mode $corner: the SDC sets no clock-path transition limit, so none was measured"
} else {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      if {[incr over] <= 20} {
        puts [format "  %s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
  set detail [format "%s %s worst %.1f ps at %s (limit %s), %d of %d clock pins over" $mode $corner \
    $worst $worst_pin $slew_limit $over $pins]
  if {$over || $pins == 0} {
    puts "FAIL clock_slew $detail"
    incr failures
  } else {
    puts "PASS clock_slew $detail"
  }
}

if {$failures} {
  exit 1
}
