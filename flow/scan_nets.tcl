# BUFFERS ON SCAN NETS
# Shared by the stitching after global placement and the reordering after
# the tree. Tie cells count as buffers here, because the netlist drives the
# scan outputs low through them until a chain is stitched.
set ::scan_net_buffers {^(BUF|HB|INV|CKINV|TIE)}

# remove_drivers NET: the buffers, inverters and tie cells that drive NET,
# and those that drive them and are then left without a load
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp $::scan_net_buffers [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      set loads 0
      foreach load [$input_net getITerms] {
        incr loads [$load isInputSignal]
      }
      if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
        remove_unloaded $input_net
      }
    }
  }
}

# remove_unloaded NET: NET and its buffers, once nothing reads it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal] && ![regexp $::scan_net_buffers [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  remove_drivers $net
  odb::dbNet_destroy $net
}
