# The 1.1 final database with the spare-cell patch applied, as a database
# and a netlist, for the proof ahead of any layout work.
read_db $::env(ECO_BASE_ODB)
source [file join [file dirname [info script]] .. flow eco_spares.tcl]
write_db $::env(ECO_NETLIST_ODB)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(ECO_NETLIST)
