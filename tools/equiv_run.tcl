# run LOG, command: the command's exit status, with its output in LOG. A
# command that cannot start at all ends the script.
proc run {log args} {
  set status 0
  if {[catch {exec {*}$args >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      puts stderr "[file tail $::argv0]: [lindex $args 0] could not run: $message"
      exit 1
    }
    set status [lindex $code 2]
  }
  return $status
}
