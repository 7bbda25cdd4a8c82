# SRAM clock taps of a layout: how far each macro's clock leads the
# earliest flop that launches into it, at the slow corner, and the hold
# delay cells of the layout.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set_cmd_units -time ps

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# LEAD OF EACH MACRO
set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram7_*"] {
  lappend macros [get_full_name $cell]
}
set leads {}
foreach macro [lsort $macros] {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only] {
    # Another macro's read data is not a write into this one
    if {![get_property $start is_register_clock] ||
        [string match fakeram7_* [get_property [get_cells -of_objects $start] ref_name]]} {
      continue
    }
    set value [arrival $start]
    if {$earliest eq "" || $value < [lindex $earliest 1]} {
      set earliest [list [get_full_name $start] $value]
    }
  }
  if {$earliest eq ""} {
    error "no flop launches into $macro"
  }
  set clock [arrival [get_pins $macro/clk]]
  set lead [expr {[lindex $earliest 1] - $clock}]
  lappend leads $lead
  puts [format "tap %-52s macro %6.1f ps, earliest flop %6.1f ps, lead %5.1f ps" $macro $clock [lindex $earliest 1] $lead]
}
if {[llength $leads] != 26} {
  error "[llength $leads] macros found, expected 26"
}
set total 0.0
foreach lead $leads {
  set total [expr {$total + $lead}]
}
set sorted [lsort -real $leads]
puts [format "taps lead min %.1f ps, mean %.1f ps, max %.1f ps over %d macros" \
  [lindex $sorted 0] [expr {$total / [llength $leads]}] [lindex $sorted end] [llength $leads]]

# HOLD DELAY CELLS
# Repair names the cells that it adds for hold hold<N>.
set hold_cells [get_cells -quiet -regexp {hold[0-9]+}]
puts "hold delay cells [llength $hold_cells]"

# HOLD CELLS BY WHAT THEY FEED
# Each cell is followed through further hold cells to the pins that its
# chain finally drives. A cell whose chain feeds several kinds counts under
# each of them, and one that drives nothing counts as other.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc end_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram7_* [get_property $cell ref_name]]} {
    return sram
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    if {$port eq "SI"} {
      return scan
    }
    if {$port eq "D"} {
      return data
    }
  }
  return other
}

set kinds {sram scan data other}
set counts [dict create sram 0 scan 0 data 0 other 0]
set mixed 0
foreach hold $hold_cells {
  set ends [dict create]
  set visited [dict create]
  set queue [list $hold]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [get_full_name $cell]]} {
      continue
    }
    dict set visited [get_full_name $cell] 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        dict set ends other 1
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^hold[0-9]+$} [get_full_name $load_cell]]} {
          lappend queue $load_cell
        } else {
          dict set ends [end_kind $load] 1
        }
      }
    }
  }
  if {[dict size $ends] == 0} {
    dict set ends other 1
  }
  if {[dict size $ends] > 1} {
    incr mixed
  }
  foreach kind [dict keys $ends] {
    dict incr counts $kind
  }
}
set parts {}
foreach kind $kinds {
  lappend parts "$kind [dict get $counts $kind]"
}
puts "hold delay cells [llength $hold_cells]: [join $parts {, }]; $mixed feed more than one kind and count under each"
