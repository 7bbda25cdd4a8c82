# Worst setup paths of a placed database at the slow corner, with
# placement parasitics.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
