Integration notes
=================

Newquay-BIN is one hardened block with its own clock tree and power grid.
The GPU places two copies, one behind each geometry front end. These
notes list what the chip must provide and what it receives. Ports,
registers and port budgets are in the interface specification.

The block is at release 2.0 with the three mends of runs/s13. Release 2.0
keeps release 1.2's function, outline, pins, modes and constraints, and
has new base layers (runs/s12). The mends are:

* Full blocks leave a row of banks faster, so that ``LANES`` 4 and 5
  keep the full rate. The block is built with ``LANES`` 2, where the
  workload's rate stays at 982.5 primitives a thousand cycles, but
  ``prim_ready`` and the order and timing of block writes can differ from
  release 1.2 wherever a bank would have stalled. The order of block
  writes is free, as before.
* ``m_axi_awvalid``, ``m_axi_wvalid``, ``s_axil_bvalid``,
  ``s_axil_rvalid`` and ``irq`` also take their reset port unregistered
  (see Resets).
* The route check judges the router's DRC of the final database, so the
  wires of the routed repair and of the hold ECO are checked too. The
  ports do not see this one.

The figures below come from run s13b, the layout that commit ``2ed1dcf``
builds at ``NUM_CORES=6``, with the parasitics that the sign-off command
extracted from it. Each table names the command that
made it. Release 1.2's figures (runs/s11) appear only where a comparison
needs them, and are marked as such.

The sign-off command gave SIGNOFF PASS on s13b, run on the built layout
(runs/s13). Release 2.0 is not signed off, because the release run,
``make signoff`` from a clean checkout, has not been made.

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
     - 267.1
     - 224.9 to 317.2
     - 20.0
     - 971
   * - ``core_clk``
     - ``func``
     - typical
     - 207.4
     - 173.5 to 245.3
     - 16.2
     - 971
   * - ``core_clk``
     - ``func``
     - fast
     - 175.7
     - 145.9 to 207.3
     - 14.4
     - 971
   * - ``reg_clk``
     - ``func``
     - slow
     - 309.0
     - 321.6 to 331.7
     - 5.7
     - 99
   * - ``reg_clk``
     - ``func``
     - typical
     - 234.4
     - 244.2 to 254.2
     - 5.6
     - 99
   * - ``reg_clk``
     - ``func``
     - fast
     - 194.6
     - 202.4 to 213.3
     - 6.8
     - 99
   * - ``core_clk``
     - ``shift``
     - slow
     - 267.1
     - 224.9 to 317.2
     - 28.0
     - 25,299
   * - ``core_clk``
     - ``shift``
     - typical
     - 207.4
     - 173.5 to 245.3
     - 21.4
     - 25,299
   * - ``core_clk``
     - ``shift``
     - fast
     - 175.7
     - 145.9 to 207.3
     - 17.9
     - 25,299
   * - ``reg_clk``
     - ``shift``
     - slow
     - 309.0
     - 321.6 to 331.7
     - 5.7
     - 499
   * - ``reg_clk``
     - ``shift``
     - typical
     - 234.4
     - 244.2 to 254.2
     - 5.6
     - 499
   * - ``reg_clk``
     - ``shift``
     - fast
     - 194.6
     - 202.4 to 213.3
     - 6.8
     - 499

The figures come from ``make check-insertion`` on sign-off's parasitics
of s13b, one timer session for each mode and corner (logs
``build/checks/insertion_MODE-CORNER.log``). The largest skew at the port
registers, 28.0 ps in ``shift`` at the slow corner, is below the 34.5 ps
(5% of the ``core_clk`` period) that sign-off's clock check allows, and
that check passed on s13b (16 of 16 items). The 188 spare flops are clock sinks
like the registers around them, so they count in the mean arrival.

Change from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

A top that was balanced against release 1.2 must move its own registers
by the change of the mean arrival below. The ``core_clk`` tree arrives 1
to 6 ps earlier than release 1.2's, and the ``reg_clk`` tree 27 to 59 ps
later, because the tree builder delays it to spare hold cells on the
paths between the two clocks (runs/s12). At the slow corner its mean
arrival is now 42 ps after that of ``core_clk``, where release 1.2 had
it 14 ps before. The mean arrival is the same in both modes.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival, 1.2 / s13b (ps)
     - change of the mean (ps)
     - latest arrival, 1.2 / s13b (ps)
     - change of the latest (ps)
   * - ``core_clk``
     - slow
     - 267.9 / 267.1
     - -0.8
     - 323.0 / 317.2
     - -5.8
   * - ``core_clk``
     - typical
     - 210.6 / 207.4
     - -3.2
     - 246.9 / 245.3
     - -1.6
   * - ``core_clk``
     - fast
     - 180.3 / 175.7
     - -4.6
     - 211.7 / 207.3
     - -4.4
   * - ``reg_clk``
     - slow
     - 253.6 / 309.0
     - +55.4
     - 272.9 / 331.7
     - +58.8
   * - ``reg_clk``
     - typical
     - 197.4 / 234.4
     - +37.0
     - 212.7 / 254.2
     - +41.5
   * - ``reg_clk``
     - fast
     - 168.0 / 194.6
     - +26.6
     - 181.2 / 213.3
     - +32.1

Release 1.2's figures are those of its ``make check-insertion`` on its
own sign-off parasitics (runs/s11), whose tree is release 1.1's.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are synchronous and active low, and each
is timed on its own clock, with input budgets of 345 ps and 690 ps from
the mean arrival. The chip must drive each from a register on that clock,
because the block's first reset stage is a plain flop without a
synchronizer, and some valid flops take the port directly. The sequence
is:

#. Start both clocks, and keep them running through the reset.
#. Assert ``core_rst_n`` for at least 16 ``core_clk`` cycles and
   ``reg_rst_n`` for at least 8 ``reg_clk`` cycles. Either can be
   asserted alone, or both together.
#. Release them. The logic behind each leaves reset on the third rising
   edge of its clock after the port is first sampled high.

The ready and valid outputs behind each reset, and ``irq``, go low as
follows:

.. list-table::
   :header-rows: 1

   * - outputs
     - reset
     - low from
   * - ``m_axi_awvalid``, ``m_axi_wvalid``
     - ``core_rst_n``
     - the first cycle after the edge that first samples the reset low
   * - ``s_axil_bvalid``, ``s_axil_rvalid``, ``irq``
     - ``reg_rst_n``
     - the first cycle after the edge that first samples the reset low
   * - ``prim_ready``, ``m_axi_bready``
     - ``core_rst_n``
     - the third edge after the reset is first sampled low, when the
       logic behind it enters reset
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - ``reg_rst_n``
     - the third edge after the reset is first sampled low, when the
       logic behind it enters reset

Each stays low while the logic behind its reset is in reset, and rises no
earlier than the first cycle after that logic has left reset.
``m_axi_bready`` is also low in that first cycle. No transfer is therefore
accepted while the logic behind a port is in reset. The four AXI valids
follow AXI's rule for the reset (AMBA AXI and ACE Protocol Specification,
section A3.1.2), and a write response that is lost at the entry of a
register reset never shows on ``irq``. In release 1.2 the four valids fell
one and two cycles later than now.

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
   listed. Release 2.0 keeps version 0x02.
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

The table was generated from the final DEF of run s09 (release 1.0),
whose pins releases 1.1 and 1.2 kept, and was not made again on s13b.
Release 2.0 places every signal pin where release 1.2 had it, and
sign-off's ``[frozen]`` check on s13b found the ports, pins, pin order
and outline equal to release 1.2's (4 of 4 items).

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
``core_clk`` > ``core_clk`` endpoint reads 8.1 ps, which is the worst
hold of sign-off's ``func`` session at FF on s13b (0.008057 ns).

.. list-table::
   :header-rows: 1

   * - launch > capture
     - worst hold (ps)
     - endpoint
     - endpoints within 30 ps
     - worst hold with the flow's SPEF (ps)
   * - ``core_clk`` > ``core_clk``
     - 8.1
     - ``u_bank_gen[7].u_bank.m_slots[231]$_DFF_P_/SI``
     - 29,098
     - 8.2
   * - ``core_clk`` > ``reg_clk``
     - 10.5
     - ``u_regs.core[121]$_DFF_P_/D``
     - 138
     - 17.2
   * - ``reg_clk`` > ``core_clk``
     - 24.6
     - ``u_frame.head_base[0]$_DFFE_PP_/D``
     - 45
     - 19.9
   * - ``reg_clk`` > ``reg_clk``
     - 11.3
     - ``u_regs.params[30]$_DFFE_PP_/SI``
     - 534
     - 12.4

The figures come from ``make hold-correlation`` on the netlist and the
sign-off parasitics of s13b (``build/checks/hold_correlation``). The last
column reads the flow's own SPEF of the final layout. The routed repair
pads hold to 8 ps on the router's extraction, and 16 ps into ``reg_clk``,
and the hold ECO then pads every end that reads less than 8 ps on
sign-off's own parasitics (runs/s10). On s13b the ECO added 78 cells and
routed 156 nets. The hand-off views carry sign-off's parasitics (see
Physical views below).

At the ports, sign-off's fast corner in ``func`` reads the hold below,
with every minimum delay at zero from the mean arrival. Each figure is the
worst hold of an endpoint whose worst path starts at one of the inputs,
or ends at one of the outputs, in sign-off's endpoint table of s13b
(``timing/func/FF/sta.tsv`` in its output folder).

.. list-table::
   :header-rows: 1

   * - ports
     - inputs (ps)
     - outputs (ps)
   * - ``prim_*``
     - 10.5
     - 70.4
   * - ``m_axi_*``
     - 9.7
     - 47.4
   * - ``s_axil_*``, ``irq``
     - 8.1
     - 50.0
   * - ``core_rst_n``, ``reg_rst_n``
     - 40.6
     -
   * - ``scan_in``, ``scan_out``
     - 9.0
     - 38.1

Flat timing of the chip, with the block's netlist and parasitics inside
the top's, can read hold inside a block a few picoseconds worse than the
block alone. Every end of the block keeps at least 8.0 ps at FF in both
modes, since the hold ECO pads to 8 ps. The worst is 8.06 ps, on a scan
link inside a merge bank, and many ends lie within 0.1 ps of it. Release
1.2 kept 6.4 ps. A miss in the chip's flat run inside the block still
needs a hold fix in the block, which a metal-only ECO can make with the
spare buffers.

Power and static drop
---------------------

Sign-off's power check on s13b passed (4 of 4 items). It takes the
activity of the testbench's workload (46,732 ``core_clk`` cycles, 32.2 us)
on the final netlist with its parasitics, in ``func`` at the typical
corner (0.7 V, 25 C). The simulation has no cell delays, so glitch power
is left out. The SRAMs are the kit's generic macros, with a typical view
only. For each of them, sign-off adds the specification's estimate at
full rate (4 mW for each 64x256 and 0.8 mW for each 64x28) to the power
that the macro's own Liberty view gives, which is 4.03 mW for every macro
of either size. Both parts are counted, so the SRAM share is an
overestimate, and every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - s13b (mW)
     - release 1.2 (mW)
   * - whole block
     - 241.0
     - 260.8
   * - clock network
     - 10.3
     - 13.9
   * - registers, the spare flops and lockup latches among them
     - 23.6
     - 36.1
   * - other logic, the spare gates among them
     - 24.0
     - 27.7
   * - SRAMs, specification's estimate (18 x 4.0 + 8 x 0.8)
     - 78.4
     - 78.4
   * - SRAMs, their Liberty views (26 x 4.03)
     - 104.7
     - 104.7

The parts are summed from sign-off's power report of each instance
(``power/instances.tsv`` in its output folder), with the clock network
taken as the tree's buffers, the SRAM taps and the clock gates. The whole
block is their sum with the SRAMs' estimate, as sign-off counts it.
The second sign-off run on s13b measured the same instance powers. The logic (clock network, registers and other logic) takes
57.9 mW, against 77.7 mW in release 1.2 and the 70.0 mW that release 2.0
allows. Leakage is 3.7 mW of the total, 3.4 mW of it in the SRAMs' views.
Without the SRAMs' Liberty part the block would take 136.3 mW.

Sign-off's static drop on s13b, at the same corner and power, with ideal
supplies on the block's own M7 straps, each held at the supply over its
whole length, is 2.23% (15.6 mV) on ``VDD`` and 2.12% (14.8 mV) on
``VSS``, as at release 1.2, with the SRAMs' power counted twice as above.
The specification's 3% for each rail is shared between the levels of the
chip, because their drops add.
The chip's grid may therefore drop what the block leaves of the 3% up to
the block's straps, and it must feed every strap over its length, as the
figure assumes.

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
its flops clock group by clock group (the flops behind one clock gate, or
the ungated flops of a clock), and inside a group leaf by leaf, with its
ends and its length kept. Where a chain leaves its group, the link passes
a lockup latch (``scan_lockup_*``, ``DLLx1``) on the launching flop's
leaf, which is open while that clock is low, so the link gains half a
period against the skew between the groups. The latches are not shift
stages. Each ``scan_out`` is driven by a buffer of its own.

The final netlist of s13b holds 25,798 scan flops in these chains, as
traced from each ``scan_out`` back to its ``scan_in`` by the chain trace
of ``make check-scan`` (``scripts/check_scan.py``) on the netlist view:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out``
   * - 0 to 2
     - ``core_clk``
     - 817
     - inverted
   * - 3 to 30
     - ``core_clk``
     - 816
     - true
   * - 31
     - ``reg_clk``
     - 499
     - inverted

The shift simulation of ``make check-scan``, which shifts a pattern
through every chain and checks that it returns after exactly the chain's
length, passed on every chain of the CI rehearsal of commit ``36c5186``,
whose layout is the same build as s13b; it was not run on s13b's own
files.

Every scan flop drives the next one from its inverting output, so a chain
of odd length shifts out the complement of what was shifted in. A bit
applied to ``scan_in`` before shift clock k is seen at ``scan_out`` before
shift clock k + L, where L is the chain's length. Chains start and end on
ungated flops, so their ports are timed on the clock port itself.

In ``shift`` the tester's scan data and enable have 3 ns of the 10 ns
period on each side for the chip's pads and test wiring. Sign-off reads
these slacks in ``shift`` on s13b (``timing/shift/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst slack
     - path
   * - setup
     - slow
     - 4.73 ns
     - a lockup latch to the next flop of its chain, which the latch
       reaches half a period after the launch
   * - setup from ``scan_en``
     - slow
     - 5.20 ns
     - ``scan_en`` to a clock gate's test enable
   * - setup at ``scan_out``
     - slow
     - 6.81 ns
     - last flop of chain 1 to ``scan_out[1]``
   * - hold
     - fast
     - 8.1 ps
     - a scan link inside a merge bank, as in ``func``
   * - hold at ``scan_in``
     - fast
     - 9.0 ps
     - ``scan_in[22]`` to the first flop of chain 22
   * - hold at ``scan_out``
     - fast
     - 38.1 ps
     - last flop of chain 28 to ``scan_out[28]``

Spare cells
-----------

The block holds 93 clusters of spare cells for a later metal-only ECO,
14 LVT cells in each and 16 in the register block's, which is about 1% of
the final layout's cells. A cluster contains:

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
     - 2, and 4 in the register block's cluster

The kit has no mux cell, so the mux is the AO22 with one of the cluster's
inverters giving the complement of the select.

Every clock has at least four spare flops. The register block's cluster
(``spare_c092``, beside the register file) is the only one on
``reg_clk``, so it holds four flops, and the other clusters hold two each
on ``core_clk``. The spare list was last made on the layout of run s12c5
(runs/s12): 1,304 spares in 93 clusters, 0.97% of its 134,182 cells, with
184 flops on ``core_clk`` and 4 on ``reg_clk``. ``make spare-list`` was
not run again on s13b, so the list below is s12c5's.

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

No spare is wired in release 2.0. Release 1.2's change, which was wired
from spares (``REFUSED``, its enable bit and version 0x02 of ``ID``), is
written into the RTL since release 2.0, and its two flops are ordinary
registers in the scan chains.

The list below is generated from the final database by ``make
spare-list`` (``scripts/spare_list.tcl``). It finds the spares by name,
and fails if a spare input is not on its cluster's tie net, if a flop's
clock does not reach a clock port, or if ``dont_touch`` is not as above.

.. include:: spares.rst

Physical views
--------------

``make views`` writes the hand-off views into ``build/views`` from the
final layout, and ``make check-views`` reads them back. On s13b both
passed among the steps of ``make signoff``. The block uses no layer above
M7, as the derivative without M8 and M9 requires.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``newquay_bin.gds``
     - the final GDS on the derived M7 stack, with no shape on V7, M8,
       V8, M9, V9 or Pad. The straps take 8.81% of the M5 tracks, 9.13%
       of M6 and 12.96% of M7 (``make check-stack`` on s13b).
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
too. The flow's own extraction reads hold up to 11.9 ps better on an
endpoint at the fast corner (see Hold at the fast corner), so a top that
took the flow's SPEF would see more hold margin than sign-off did.

``make signoff`` proves the netlist of the final database equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs left out, which
passed on s13b. The netlist view holds the same cell instances, which the
flow writes from that database.

The reference register of each port delay in the SDC views is the one
nearest the mean arrival at the slow corner. At the typical and fast
corners the budgets then count from that register, which is near the
mean there but not exactly on it.
