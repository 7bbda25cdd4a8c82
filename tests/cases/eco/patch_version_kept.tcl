# The release 1.2 patch without its change of ID bit 8, so that ID reads
# version 0x03. The proof of the patched netlist must fail on it.
source [file join [file dirname [info script]] .. .. .. eco patch.tcl]

set eco_spares [lrange $eco_spares 0 end-2]
set eco_rewires [lrange $eco_rewires 0 end-3]
