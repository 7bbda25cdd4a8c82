# LOGICAL PATCH OF RELEASE 1.2
# The 1.1 final netlist takes REFUSED (IRQ_STATUS bit 4), its enable bit
# and ID version 0x02 on spare cells. Every net named here without the eco_
# prefix is a net of the 1.1 database; what each one carries was read from
# the 1.1 netlist by simulation against the RTL, and the proof of the
# patched netlist is what stands behind it. The eco_ nets are new.

# NETS OF 1.1 THAT THE PATCH READS
# Each is taken where it runs near the register file, so that no new net
# crosses the block.
# rst                        net20167   register block's reset (pipeline[1])
# data bit 4 and not rst     net20174   buffered NOR2 of w_data[4] QN and rst
# IRQ_STATUS clear strobe    _078315_   write applied to 0x00C
# IRQ_ENABLE load or rst     _078321_   and its complement _078322_
# START written              _065992_   word 0x004 with data bit 0, any range
# refusal cause              net26102   start_req, busy, start_ack or core in reset
# write taken                net27596   write_check and both valids
# in range and writable      _038646_   address below 0x040 and not read-only
# old irq next state         _107977_   ahead of the buffer that drives irq's D
# read select 0x00C, 0x010   _038399_, _038401_ (low when selected)
# read select 0x000          _038409_   (low when selected)
# read value bit 4, inverted _038421_
# read value bit 9, inverted _038444_

# SPARE CELLS
# instance, then pin and net pairs. The register block's cluster (c092) is
# used first, then the two nearest clusters, c088 and c089 of the write
# master. The two read data bits run 120 to 150 um to the register slice at
# the south edge, so a spare buffer drives each of those nets.
set eco_spares {
  spare_c092_dff_0   {D eco_refused_next QN eco_refused_n}
  spare_c092_dff_1   {D eco_enable4_next QN eco_enable4_n}

  spare_c092_inv_0   {A eco_enable4_n Y eco_enable4}
  spare_c092_mux2_0  {A1 _078321_ A2 net20174 B1 _078322_ B2 eco_enable4 Y eco_enable4_next}

  spare_c092_nand2_0 {A _065992_ B net26102 Y eco_start_refused_n}
  spare_c092_nand2_1 {A net27596 B _038646_ Y eco_write_ok_n}
  spare_c092_nor2_0  {A eco_start_refused_n B eco_write_ok_n Y eco_refused_event}
  spare_c088_aoi21_0 {A1 _078315_ A2 net20174 B eco_refused_n Y eco_refused_kept}
  spare_c092_nor2_1  {A eco_refused_event B eco_refused_kept Y eco_refused_set_n}
  spare_c088_nor2_0  {A eco_refused_set_n B net20167 Y eco_refused_next}

  spare_c092_aoi21_0 {A1 eco_refused_next A2 eco_enable4_next B _107977_ Y eco_irq_next_n}
  spare_c092_inv_1   {A eco_irq_next_n Y eco_irq_next}

  spare_c092_oai21_0 {A1 eco_refused_n A2 _038399_ B _038421_ Y eco_read4_status}
  spare_c088_nor2_1  {A eco_enable4_n B _038401_ Y eco_read4_enable}
  spare_c089_nor2_0  {A eco_read4_status B eco_read4_enable Y eco_read4_value_n}
  spare_c092_buf_0   {A eco_read4_value_n Y eco_read4_drive}

  spare_c088_nand2_0 {A _038444_ B _038409_ Y eco_read9_value}
  spare_c088_buf_0   {A eco_read9_value Y eco_read9_drive}

  spare_c092_tiehi_0 {H eco_id_bit8_one}
}

# PINS OF 1.1 CELLS MOVED TO NEW NETS
# instance, pin, new net. The old net of each pin is cut there.
set eco_rewires {
  rebuffer15160 A  eco_irq_next
  _130389_      A  eco_read4_drive
  _169237_      A3 eco_read9_drive
  _130406_      C  eco_id_bit8_one
}
