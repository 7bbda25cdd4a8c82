# A spare buffer on the D pin of an IRQ_STATUS flop: the proof must pass.
source [file join [file dirname [info script]] pick.tcl]
pick_patch buf
