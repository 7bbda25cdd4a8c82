# PIN SIDES
# Primitive stream west, AXI4 write east, registers and interrupt south,
# scan north. Clocks and resets sit in the middle of the south edge, under
# the clock root. The order along each edge is left to the pin placer,
# which runs once the cells have a first placement.
set die [[ord::get_db_block] getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clock_span 12.0

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

set_io_pin_constraint -region left:* -pin_names [port_names prim_*]
set_io_pin_constraint -region right:* -pin_names [port_names m_axi_*]
set_io_pin_constraint -region top:* -pin_names [port_names scan_*]
set_io_pin_constraint -region bottom:* -pin_names [concat [port_names s_axil_*] [port_names irq]]
set_io_pin_constraint -group -order \
  -region bottom:[expr {$die_middle - $clock_span}]-[expr {$die_middle + $clock_span}] \
  -pin_names {core_rst_n core_clk reg_clk reg_rst_n}
