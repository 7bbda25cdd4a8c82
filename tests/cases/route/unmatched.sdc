source [file join [file dirname [info script]] clocks.sdc]

# r3 does not exist
set_false_path -to [get_pins r3/D]
