read_db $::env(NETLIST_FROM)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_TO)
