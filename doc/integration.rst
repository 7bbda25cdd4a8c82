Integration notes
=================

Newquay-BIN is one hardened block with its own clock tree and power grid.
The GPU places two copies, one behind each geometry front end. These
notes list what the chip must provide and what it receives. Ports,
registers and port budgets are in the interface specification.

The block is at release 1.2, a metal-only ECO on the base layers of
release 1.1 (runs/s11). Its cells, their places, the clock tree, the pins
and the outline are those of 1.1, and only 40 of its nets were routed
again. The figures below come from release 1.1, the layout that a clean
checkout of commit ``61e87dd`` builds at ``NUM_CORES=8`` (run s10c), with
the parasitics that the sign-off command extracted from it, unless a
figure names run s11d, the release run of 1.2. Where s11d measured the
same figure again it came out equal, as the tables of runs/s11 show.
Release 1.0's figures are in runs/s09.

Clocks
------

* ``core_clk`` (1.45 GHz) and ``reg_clk`` (725 MHz) come from the GPU's
  clock controller, which divides ``reg_clk`` from ``core_clk``. Both must
  arrive with rising edges aligned at the block's pins, since paths
  between them are timed in one core period with no synchronizer.
* The block's trees are built to at most 380 ps of insertion on
  ``core_clk`` and 450 ps on ``reg_clk``, to match the neighbours'
  balanced trees.

The top balances its own registers against the mean arrival below. It is
the average, over the block's registers, of the arrival midway between
early and late from the clock pin, and the port budgets of the interface
specification count from it. The SRAMs and the clock gates are left out
of the mean. The late range covers every register and SRAM clock pin with
the SDC's 5% late derate, and its upper end is the figure held to the
limits above. The skew at the port registers is the largest distance from
the mean of a register that captures from an input or launches to an
output. In ``shift`` every scan flop counts as a port register, because
``scan_en`` reaches it.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - corner
     - mean arrival (ps)
     - late range (ps)
     - skew at port registers (ps)
     - port registers
   * - ``core_clk``
     - ``func``
     - slow
     - 267.9
     - 218.5 to 323.0
     - 22.8
     - 974
   * - ``core_clk``
     - ``func``
     - typical
     - 210.6
     - 174.0 to 246.9
     - 20.2
     - 974
   * - ``core_clk``
     - ``func``
     - fast
     - 180.3
     - 150.0 to 211.7
     - 18.7
     - 974
   * - ``reg_clk``
     - ``func``
     - slow
     - 253.6
     - 267.7 to 272.9
     - 2.5
     - 99
   * - ``reg_clk``
     - ``func``
     - typical
     - 197.4
     - 206.9 to 212.7
     - 3.1
     - 99
   * - ``reg_clk``
     - ``func``
     - fast
     - 168.0
     - 174.9 to 181.2
     - 3.6
     - 99
   * - ``core_clk``
     - ``shift``
     - slow
     - 267.9
     - 218.5 to 323.0
     - 34.1
     - 26,927
   * - ``core_clk``
     - ``shift``
     - typical
     - 210.6
     - 174.0 to 246.9
     - 20.5
     - 26,927
   * - ``core_clk``
     - ``shift``
     - fast
     - 180.3
     - 150.0 to 211.7
     - 18.7
     - 26,927
   * - ``reg_clk``
     - ``shift``
     - slow
     - 253.6
     - 267.7 to 272.9
     - 2.5
     - 497
   * - ``reg_clk``
     - ``shift``
     - typical
     - 197.4
     - 206.9 to 212.7
     - 3.1
     - 497
   * - ``reg_clk``
     - ``shift``
     - fast
     - 168.0
     - 174.9 to 181.2
     - 3.6
     - 497

The figures come from ``make check-insertion`` on sign-off's parasitics
of the 1.1 layout, one timer session for each mode and corner (logs
``build/checks/insertion_MODE-CORNER.log``). Sign-off's clock check
passed on the same layout (16 of 16 items), against a limit of 5% of the
period for the port skew. The 186 spare flops are clock sinks like the
registers around them, so they count in the mean arrival.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are synchronous and active low, and each
is timed on its own clock, with input budgets of 345 ps and 690 ps from
the mean arrival. The chip must drive each from a register on that clock,
because the block's first reset stage is a plain flop without a
synchronizer. The sequence is:

#. Start both clocks, and keep them running through the reset.
#. Assert ``core_rst_n`` for at least 16 ``core_clk`` cycles and
   ``reg_rst_n`` for at least 8 ``reg_clk`` cycles. Either can be
   asserted alone, or both together.
#. Release them. The logic behind each leaves reset on the third rising
   edge of its clock after the port is first sampled high. Until then the
   ready and valid outputs behind it are low, so no transfer is accepted.

``core_rst_n`` is also ARESETn of the AXI4 write interface, so the
interconnect must be reset with it. ``reg_rst_n`` is ARESETn of the
AXI4-Lite interface. What each reset alone does is given in the interface
specification.

Tied fields
-----------

The AXI4 write master issues single 64-byte beats and has no ports for
the fixed fields. The integration ties them:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``AWLEN``
     - 0
   * - ``AWSIZE``
     - 3'b110
   * - ``AWBURST``
     - 2'b01 (INCR)
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - 1
   * - ``AWID``, ``BID``
     - one fixed ID; responses must return in order
   * - ``AWPROT``, ``AWCACHE``, ``AWLOCK``, ``AWQOS`` (AXI4)
     - as the system requires; the block has no ports for them
   * - ``AWPROT``, ``ARPROT`` (AXI4-Lite)
     - as the system requires; the block does not read them

Software sequence
-----------------

#. Reserve the list region (``LIST_LIMIT`` blocks of 64 bytes at
   ``LIST_BASE``) and the 2 KiB head table at ``HEAD_BASE``, both 64-byte
   aligned.
#. Read ``ID``. From version 0x02 (release 1.2) on, set ``IRQ_ENABLE``
   bit 4 with the other enables, and write zero to every bit that is not
   listed.
#. Write ``LIST_BASE``, ``LIST_LIMIT``, ``HEAD_BASE`` and ``SCREEN``,
   then ``START``. A ``START`` that gets SLVERR was refused, because the
   block was busy or the core was in reset. From version 0x02 on, a
   refused ``START`` also sets ``REFUSED`` in ``IRQ_STATUS``, so a command
   path that posts its writes learns of it from the interrupt.
#. Send the frame's primitives and then the end-of-frame token on the
   stream.
#. Wait for ``DONE`` (interrupt or ``STATUS.BUSY``). Then read
   ``BLOCKS_USED``, ``ENTRIES_DROPPED``, ``PRIMS_DISCARDED`` and, if
   ``ERROR`` is set, ``ERROR_ADDR``.

The next frame's parameters can be written while a frame runs. They take
effect at the next ``START``.

Pins
----

The die is 333.234 x 257.310 um. Signal pins are 0.024 x 0.084 um on M5
(south and north) and 0.084 x 0.024 um on M4 (west and east). Positions
are pin centres in um from the die's lower-left corner, along the edge: y
on the west and east edges, x on the south and north edges. The ports that
nothing inside reads (reserved primitive bits, the AXI4-Lite strobes and
byte offsets) have rows of their own, so that the other rows give the
ranges of the pins in use. The supply pins are the M7 straps over the
whole core. The table is generated from the final DEF by ``make pin-map``
(``scripts/pin_map.py``), and ``FLOW_DIR`` names another layout.

.. include:: pin_map.rst

Hold at the fast corner
-----------------------

Sign-off times each mode and corner in a timer session of its own, on the
routed database with the parasitics that it extracts itself. The mode's
SDC sets the on-chip variation: 5% early and late derates on cells and
nets and 10% on the SRAMs, which have a typical view only. Sign-off runs
the timer in on-chip-variation analysis with propagated clocks, and the
common part of the launch and capture clock paths is credited back.
``make hold-correlation`` reads the same SDC, the final netlist and
sign-off's fast-corner SPEF in the timer's default analysis, which is the
same, and groups the endpoints by launch and capture clock. It leaves out
the paths from ports and reads the kit's sequential Liberty, where
sign-off drops the condition on the clock gates' clock arcs. Its worst
``core_clk`` > ``core_clk`` endpoint reads 6.436 ps, which is the worst
hold of sign-off's ``func`` session at FF of release 1.1 (0.006436 ns).

.. list-table::
   :header-rows: 1

   * - launch > capture
     - worst hold (ps)
     - endpoint
     - endpoints within 30 ps
     - worst hold with the flow's SPEF (ps)
   * - ``core_clk`` > ``core_clk``
     - 6.4
     - ``u_bank_gen[6].u_bank.g_half[1].u_tail.u_ram/wd_in[29]``
     - 31,457
     - 8.2
   * - ``core_clk`` > ``reg_clk``
     - 14.6
     - ``u_regs.core[0]$_DFF_P_/D``
     - 105
     - 16.6
   * - ``reg_clk`` > ``core_clk``
     - 8.3
     - ``u_frame.list_base[32]$_DFFE_PP_/D``
     - 83
     - 9.3
   * - ``reg_clk`` > ``reg_clk``
     - 11.2
     - ``u_regs.irq_enable[3]$_DFFE_PP_/SI``
     - 491
     - 12.1

The figures come from ``make hold-correlation`` on the netlist and the
sign-off parasitics of release 1.1 (``build/checks/hold_correlation``).
The last column reads the flow's own SPEF of the final layout. The
routed repair pads hold to 8 ps on the router's extraction, and 16 ps
into ``reg_clk``, and the hold ECO then pads every end that reads less
than 8 ps on sign-off's own parasitics (runs/s10). The hand-off views
carry sign-off's parasitics (see Physical views below).

At the ports, sign-off's fast corner in ``func`` reads the hold below
(``timing/func/FF``), with every minimum delay at zero from the mean
arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - inputs (ps)
     - outputs (ps)
   * - ``prim_*``
     - 11.4
     - 74.7
   * - ``m_axi_*``
     - 12.5
     - 51.6
   * - ``s_axil_*``, ``irq``
     - 7.7
     - 45.5
   * - ``core_rst_n``, ``reg_rst_n``
     - 12.7
     -
   * - ``scan_in``, ``scan_out``
     - 11.5
     - 43.3

Flat timing of the chip, with the block's netlist and parasitics inside
the top's, can read hold inside a block a few picoseconds worse than the
block alone. The block keeps 6.4 ps on ``core_clk`` > ``core_clk`` in
both modes, on one SRAM data input, and 7.7 ps or more on every other
end. A miss in the chip's flat run inside the block still needs a hold
fix in the block, which a metal-only ECO can make with the spare
buffers.

Power and static drop
---------------------

Sign-off's power check on the 1.1 layout takes the activity of the testbench's
workload (32.3 us at the signed-off periods) on the final netlist with its
parasitics, in ``func`` at the typical corner (0.7 V, 25 C). The
simulation has no cell delays, so glitch power is left out. The SRAMs are
the kit's generic macros, with a typical view only. For each of them,
sign-off adds the specification's estimate at full rate (4 mW for each
64x256 and 0.8 mW for each 64x28) to the power that the macro's own
Liberty view gives, which is 4.03 mW for every macro of either size. Both
parts are counted, so the SRAM share is an overestimate, and every figure
here is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - whole block
     - 260.8
   * - clock network
     - 13.9
   * - registers, the spare flops among them
     - 36.1
   * - other logic, the spare gates among them
     - 27.7
   * - SRAMs, specification's estimate (18 x 4.0 + 8 x 0.8)
     - 78.4
   * - SRAMs, their Liberty views (26 x 4.03)
     - 104.7

Leakage is 3.7 mW of the total, 3.4 mW of it in the SRAMs' views.
Without the SRAMs' Liberty part the block would take 156.1 mW. The
parts are summed from sign-off's power report of each instance
(``power/instances.tsv``), with the clock network taken as the tree's
buffers, the SRAM taps and the clock gates. Release 1.0 took 259.6 mW.

The static drop is taken at the same corner with that power, with ideal
supplies on the block's own M7 pins: the 30 ``VDD`` and 31 ``VSS``
straps, each held at the supply over its whole length. The drop counts
the SRAMs' power twice as well, so it is an overestimate. The
specification's 3% for each rail is shared between the levels of the
chip, because their drops add. The chip's grid may therefore drop what
is left of the 3% up to the block's straps, at this power, and it must
feed every strap over its length, as the figure assumes.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - worst at
     - left for the chip
   * - ``VDD``
     - 2.23% (15.6 mV)
     - ``u_bank_gen[5].u_bank.g_half[1].u_tail.u_ram``
     - 0.77% (5.4 mV)
   * - ``VSS``
     - 2.12% (14.8 mV)
     - ``u_bank_gen[6].u_bank.g_half[1].u_tail.u_ram``
     - 0.88% (6.2 mV)

Scan
----

Thirty-two chains run between ``scan_in`` and ``scan_out`` on the north
edge. Each chain holds flops of one clock only. ``scan_en`` must be held
at 0 in functional mode. In shift mode both clock ports carry the test
clock, at most 100 MHz. Capture runs on the functional clocks with
``scan_en`` at 0, and is timed by the ``func`` mode.

The chains are shared between the clocks in proportion to their flops.
They are stitched by location on the global placement, and their ports
are placed above the chain ends. After the clock tree each chain takes
the flops of one clock leaf one after another, with its ends and its
length kept, and each ``scan_out`` is driven by a buffer of its own. In
the frozen netlist they are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out``
   * - 0 to 18
     - ``core_clk``
     - 869
     - inverted
   * - 19 to 30
     - ``core_clk``
     - 868
     - true
   * - 31
     - ``reg_clk``
     - 497
     - inverted

Every scan flop drives the next one from its inverting output, so a chain
of odd length shifts out the complement of what was shifted in. A bit
applied to ``scan_in`` before shift clock k is seen at ``scan_out`` before
shift clock k + L, where L is the chain's length. Chains start and end on
ungated flops, so their ports are timed on the clock port itself.

In ``shift`` the tester's scan data and enable have 3 ns of the 10 ns
period on each side for the chip's pads and test wiring. Sign-off reads
these slacks in ``shift`` in release 1.1:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst slack
     - path
   * - setup
     - slow
     - 5.68 ns
     - ``scan_en`` to a clock gate's test enable
   * - setup at ``scan_out``
     - slow
     - 6.84 ns
     - last flop of chain 15 to ``scan_out[15]``
   * - hold
     - fast
     - 6.4 ps
     - a flop to an SRAM's data input, as in ``func``
   * - hold at ``scan_in``
     - fast
     - 11.5 ps
     - ``scan_in[6]`` to the first flop of chain 6
   * - hold at ``scan_out``
     - fast
     - 43.3 ps
     - last flop of chain 31 to ``scan_out[31]``

Spare cells
-----------

The block holds 93 clusters of spare cells for a later metal-only ECO,
14 LVT cells in each, which is about 1% of the final layout's cells. A
cluster contains:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - in each cluster
   * - tie low, tie high
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
   * - inverter
     - ``INVx2``
     - 2
   * - buffer
     - ``BUFx2``
     - 1
   * - two-input NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - 2:1 mux
     - ``AO22x1``
     - 1
   * - flop
     - ``DFFHQNx1``
     - 2

The kit has no mux cell, so the mux is the AO22 with one of the cluster's
inverters giving the complement of the select.

The clusters are shared out between the units in proportion to their
cells, at least one each. Registers and SRAMs carry their unit in their
names, and every other cell counts for the unit of the register or SRAM
that its output reaches through the fewest gates. Each unit's cells are
then cut into equal shares, and a cluster is placed in the densest 10 um
square of each share. The merge slices' clusters lie in the bank
channels and in the margins above and below the bank rows, where the
placer put some of each bank's registers. Those of setup, the walker and
the lanes lie in the west, those of the write master at the east edge,
and those of the queue in the east and along the flush buses between the
bank rows. The register block and frame control have one cluster each,
among their registers.

* Every input of a spare is tied to its cluster's TIELO, and every output
  is left open. The TIEHI is there for an ECO that needs a constant one.
* The gates and tie cells are ``dont_touch``, so repair neither resizes
  nor removes them. The flops are not, because a ``dont_touch`` flop
  stops the clock tree builder.
* Each spare flop has D tied low and QN open. Its clock pin was connected
  to its unit's clock port before the tree was built (``core_clk``, and
  ``reg_clk`` in the register block's cluster), so the tree balanced it
  with the other sinks. A flop that an ECO takes is therefore already
  clocked like the registers around it, and the tree is not changed.
* The spare flops are not scan flops and are in no chain. A register that
  an ECO makes of one is not scanned.

An ECO takes cells from the nearest cluster of the unit that it changes
and clears their ``dont_touch``, since the database refuses to rewire a
``dont_touch`` cell. It then moves their inputs from the tie net to its
own nets, connects their outputs and routes only the nets that it
touched, so the cells and the base layers stay where they are.

Release 1.2 is such an ECO (``eco/patch.tcl``, ``flow/eco_spares.tcl``,
``flow/eco_functional.tcl``). It wires 19 spares: 13 of the register
block's cluster c092 (both flops among them), 5 of c088 and 1 of c089,
both in the write master, 30.6 and 31.0 um from c092. The two flops hold
``REFUSED`` and its enable bit. They keep their spare names, are in no
scan chain, and were clocked from ``reg_clk``'s tree since release 1.1,
so the tree is as it was. The spare list below marks each wired spare
with the net that it drives.

The list below is generated from the final database by ``make
spare-list`` (``scripts/spare_list.tcl``). It finds the spares by name,
and fails if a spare input is not on its cluster's tie net, if a flop's
clock does not reach a clock port, or if ``dont_touch`` is not as above.

.. include:: spares.rst

Physical views
--------------

``make views`` writes the hand-off views into ``build/views`` from the
final layout, and ``make check-views`` reads them back. The block uses no
layer above M7, as the derivative without M8 and M9 requires.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``newquay_bin.gds``
     - the final GDS on the derived M7 stack, with no shape on V7, M8,
       V8, M9, V9 or Pad. The straps take 8.81% of the M5 tracks, 9.13% of
       M6 and 12.96% of M7 (``make check-stack``).
   * - netlist
     - ``newquay_bin.v``
     - the final netlist without taps and filler cells, with the spare
       cells
   * - abstract
     - ``newquay_bin.lef``
     - M7 on top, signal pins on M4 and M5, ``VDD`` and ``VSS`` on M7,
       and M1 to M7, the cut layers V0 to V6 and the threshold implants
       blocked over the whole die
   * - timing
     - ``newquay_bin_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``func``, one timer session a corner, from the SDC without its
       ``set_driving_cell``, since the top adds its own drivers
   * - parasitics
     - ``newquay_bin.spef``
     - sign-off's extraction of the final layout, the one that its timing
       read; ASAP7 has one set of extraction rules for every corner
   * - constraints
     - ``newquay_bin_func.sdc``, ``newquay_bin_shift.sdc``
     - each mode's SDC as the timer reads it on the final layout at the
       slow corner, with the port delays' reference registers named

The timing views and the SDC views are timed on sign-off's parasitics
too. The flow's own extraction reads hold up to 8.8 ps better on an
endpoint at the fast corner (see Hold at the fast corner), so a top that
took the flow's SPEF would see more hold margin than sign-off did.

``make signoff`` proves the netlist of the final database equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs left out. The
netlist view holds the same cell instances, which the flow writes from
that database.

The reference register of each port delay in the SDC views is the one
nearest the mean arrival at the slow corner. At the typical and fast
corners the budgets then count from that register, which is near the
mean there but not exactly on it.
