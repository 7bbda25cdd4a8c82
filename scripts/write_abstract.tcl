read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# CUT LAYER OBSTRUCTIONS
# The abstract writer blocks the metal layers alone. Every cut layer up to
# the top metal is blocked over the die too, because the block's cells and
# grid use them all and the top must place no via into the block.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rect [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($microns)}] [expr {[$die yMin] / double($microns)}] \
            [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]]
set top_level [[$tech findLayer M7] getRoutingLevel]
set cuts ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set upper [$layer getUpperLayer]
  if {$upper ne "NULL" && [$upper getRoutingLevel] <= $top_level} {
    append cuts "    LAYER [$layer getName] ;\n     RECT  $rect ;\n"
  }
}

set file [open $::env(LEF_OUT)]
set text [read $file]
close $file
set ending "  END\nEND [$block getName]\n"
set at [string last $ending $text]
if {$at < 0 || $cuts eq ""} {
  puts "ERROR no obstruction section or no cut layer in $::env(LEF_OUT)"
  exit 1
}
set file [open $::env(LEF_OUT) w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$cuts[string range $text $at end]"
close $file
