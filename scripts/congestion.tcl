# Global route of a placed database, for its overflow and congestion map.
# Nothing is written back.
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] .. flow fastroute.tcl]
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_FILE)
