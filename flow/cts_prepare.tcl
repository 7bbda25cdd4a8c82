# CLOCK WIRES
# The trunk is routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), so the tree is
# built for their resistance, not the platform's estimate for clock wires.
set_wire_rc -clock -layers {M6 M7}

# SRAM CLOCK PINS
# Taken off the tree before it is built and tapped again afterwards, one
# level above the flops that drive them (cts_finish.tcl). Balanced with the
# flops, the 26 macros would need thousands of delay cells for their 50 ps
# of input hold.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"
