# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# HOLD ENDPOINTS BY CLOCK PAIR
# Every endpoint within SLACK_MAX_PS of a hold miss, one line each, for the
# comparison of two sets of parasitics on the same layout. Paths from ports
# are left out, because their hold rests on the port budgets, which the
# sign-off command judges apart.
set out [open $::env(TABLE) w]
set total 0
foreach launch [get_clocks *] {
  foreach capture [get_clocks *] {
    set pair "[get_name $launch]>[get_name $capture]"
    set paths [find_timing_paths -path_delay min -from $launch -to $capture \
                 -slack_max $::env(SLACK_MAX_PS) -group_path_count 200000 -endpoint_path_count 1]
    set count 0
    foreach path $paths {
      if {[get_property [get_property $path startpoint] direction] eq "input"} {
        continue
      }
      incr count
      puts $out "$pair [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    puts "INFO $pair $count endpoints"
    incr total $count
  }
}
close $out
if {$total == 0} {
  puts "FAIL no hold endpoints within $::env(SLACK_MAX_PS) ps"
  exit 1
}
