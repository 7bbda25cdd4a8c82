# PINS OF RELEASE 1.2
# The chip's floorplan is closed around release 1.2's pins, so every signal
# pin is placed where 1.2 had it, with its layer and shape, from the frozen
# start of the sign-off configuration. 1.2's pin placer had put the
# primitive stream west, AXI4 write east, registers and interrupt south and
# scan north, with the clocks and resets in the middle of the south edge.
# Pins placed here are fixed, so the pin placer that follows moves none.
set block [ord::get_db_block]
set units [$block getDefUnits]
set reference_file [file join [file dirname [info script]] .. signoff release_1_2.def]

set reference [open $reference_file]
set in_pins 0
set name ""
set pins {}
while {[gets $reference line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
    set name [expr {[string match "*USE POWER*" $rest] || [string match "*USE GROUND*" $rest] ? "" : $pin}]
    set layer ""
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set box [list $x0 $y0 $x1 $y1]
  } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N } $line -> x y]} {
    if {$layer eq ""} {
      error "pin $name of release 1.2 has no layer"
    }
    lappend pins [list $name $layer $x $y $box]
    set name ""
  } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED|COVER)} $line]} {
    error "pin $name of release 1.2 is not placed as expected: $line"
  }
}
close $reference

set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $pins] != $signal_ports} {
  error "[llength $pins] signal pins in release 1.2's pins, $signal_ports signal ports in the design"
}

foreach pin $pins {
  lassign $pin name layer x y box
  lassign $box x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "release 1.2's pin $name is not a port of the design"
  }
  set location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]]
  set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
puts "pins: [llength $pins] signal pins placed as in release 1.2"
