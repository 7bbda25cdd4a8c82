# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same edge and drive. SDFH has
# QN only, as DFFHQN does, so QN keeps its nets and the chains invert. Until
# the chains are stitched by location, each SI reads its own QN, which holds
# the flop in shift and adds no net.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # A kept register that nothing reads still needs a net for its SI.
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_held"]
  }

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan: $swapped flops swapped to scan flops, $plain_left plain flops left"
if {$plain_left > 0} {
  error "plain flops left after the scan swap"
}
