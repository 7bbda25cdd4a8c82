# A spare buffer on the input of the irq port's driver: the proof must pass.
source [file join [file dirname [info script]] pick.tcl]
pick_patch buf
