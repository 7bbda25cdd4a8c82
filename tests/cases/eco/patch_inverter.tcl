# A spare inverter on the input of the irq port's driver: the proof must end
# in a counterexample.
source [file join [file dirname [info script]] pick.tcl]
pick_patch inv
