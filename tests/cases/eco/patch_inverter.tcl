# A spare inverter on the D pin of an IRQ_STATUS flop: the proof must end
# in a counterexample.
source [file join [file dirname [info script]] pick.tcl]
pick_patch inv
