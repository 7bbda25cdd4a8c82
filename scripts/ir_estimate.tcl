# Static drop of each rail on a placed database, fed over the M7 straps.
# Cells switch at the default activity of the SDC's clocks, and every SRAM
# adds the specification's estimate of its power.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_power_activity -input -activity 0.1
estimate_parasitics -placement

set sram_power {fakeram7_64x256 4.0e-3 fakeram7_64x28 0.8e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}

report_power
foreach {net volts} [list VDD $::env(SUPPLY_VOLTS) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORT_DIR)/$net.voltage.csv
}
