#!/usr/bin/env tclsh
# Usage: tclsh netlist_mutate.tcl IN.v OUT.v INSTANCE PIN
# Writes a copy of a flat netlist in which one two-input AND, OR, NAND or
# NOR cell becomes its dual (AND2 to OR2, NAND2 to NOR2 and back). The cell
# is the nearest such gate in the fan-in of pin PIN of the first instance,
# by name, whose name starts with INSTANCE. Repair after routing rebuilds
# much of the logic, so the first gate found need not be an AND2.

lassign $argv source_file target_file instance_prefix start_pin
set output_pins {Y QN Q GCLK rd_out}
set search_depth 12

# READ STATEMENTS
set channel [open $source_file r]
set lines [split [read $channel] "\n"]
close $channel

set statement ""
set first_line 0
set index 0
foreach line $lines {
  if {$statement eq ""} {
    set first_line $index
  }
  append statement " " $line
  if {[string first ";" $line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*;\s*$} $statement -> cell name pins]
        && $cell ni {module input output wire assign}} {
      set name [string trimleft $name "\\"]
      set cell_of($name) $cell
      set line_of($name) $first_line
      set inputs {}
      foreach {-> pin nets} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
        foreach net [split [string trim $nets "{} "] ","] {
          set net [string trim $net]
          if {$pin in $output_pins} {
            set driver($net) $name
            set driver_pin($net) $pin
          } else {
            lappend inputs $pin $net
          }
        }
      }
      set inputs_of($name) $inputs
    }
    set statement ""
  }
  incr index
}

# FIND THE CELL
set starts {}
foreach name [lsort [array names cell_of]] {
  if {[string first $instance_prefix $name] == 0} {
    lappend starts $name
  }
}
if {$starts eq ""} {
  puts stderr "no instance starts with $instance_prefix"
  exit 1
}

set chosen ""
foreach start $starts {
  set front {}
  foreach {pin net} $inputs_of($start) {
    if {$pin eq $start_pin} {
      lappend front $net
    }
  }
  set seen {}
  for {set depth 0} {$depth < $search_depth && $chosen eq "" && $front ne ""} {incr depth} {
    set next {}
    foreach net $front {
      if {![info exists driver($net)] || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set cell $driver($net)
      if {[regexp {^(AND2|OR2|NAND2|NOR2)x\w+_(ASAP7_\w+)$} $cell_of($cell) -> function flavor]} {
        set chosen $cell
        break
      }
      # The search stops at registers, clock gates and macros.
      if {$driver_pin($net) ne "Y"} {
        continue
      }
      foreach {pin input_net} $inputs_of($cell) {
        lappend next $input_net
      }
    }
    set front $next
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  puts stderr "no AND2, OR2, NAND2 or NOR2 cell within $search_depth levels of $instance_prefix"
  exit 1
}
set duals {AND2 OR2x2 OR2 AND2x2 NAND2 NOR2x1 NOR2 NAND2x1}
set replacement "[dict get $duals $function]_$flavor"

# WRITE THE COPY
set line_number $line_of($chosen)
set original [lindex $lines $line_number]
set replaced [regsub "\\m$cell_of($chosen)\\M" $original $replacement]
lset lines $line_number $replaced
set channel [open $target_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "mutated $chosen ($cell_of($chosen) to $replacement) in the fan-in of $start/$start_pin, line [expr {$line_number + 1}]"
