read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
