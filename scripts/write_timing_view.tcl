# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# VIEWS
if {[info exists ::env(LIBERTY_OUT)] && $::env(LIBERTY_OUT) ne ""} {
  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_TOP) $::env(LIBERTY_OUT)
}
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -digits 3 $::env(SDC_OUT)
}
