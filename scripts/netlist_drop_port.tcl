#!/usr/bin/env tclsh
# Usage: tclsh netlist_drop_port.tcl IN.v OUT.v PORT..
# Each named output of the top leaves the port list and its declaration
# becomes a wire, so its drivers stay connected.

lassign $argv source_file target_file
set ports [lrange $argv 2 end]

set channel [open $source_file r]
set text [read $channel]
close $channel

set header_start [regexp -indices -inline {\mmodule\M} $text]
set header_end [string first ";" $text [lindex $header_start 0 0]]
if {$header_start eq "" || $header_end < 0} {
  puts stderr "no module header in $source_file"
  exit 1
}
set head [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
  # PORT LIST
  if {[regsub -all "(\\(|,)\\s*$port\\s*(?=,|\\))" $head {\1} head] != 1} {
    puts stderr "$port is not in the port list"
    exit 1
  }
  regsub {\(\s*,\s*} $head "(" head
  regsub {,\s*\)} $head ")" head
  regsub -all {,\s*,} $head "," head

  # DECLARATION
  if {[regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body] != 1} {
    puts stderr "$port has no output declaration"
    exit 1
  }
}

set channel [open $target_file w]
puts -nonewline $channel "$head$body"
close $channel
