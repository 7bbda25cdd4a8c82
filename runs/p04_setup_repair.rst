p04 and p07: setup at placement, and paths for the RTL
======================================================

The stock placement stage repairs only slew, capacitance and fan-out, so
run p04 added a setup repair after the design-rule repair (two-lane
netlist, 120,018 cells). Its worst paths are the ones that the RTL has to
shorten, because their delay is in logic depth or in wire across the
floorplan, not in cell sizes.

Long paths
----------

Slow corner, placement wires, ideal clocks, run p05 (before any repair on
the legal placement):

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - stages
     - slack (ps)
     - where the time goes
   * - ``u_bank_gen[6].u_bank.o_valid``
     - ``u_queue.g_row[1].data[260]``
     - 14
     - -94
     - flush-bus arbitration and select, then 250 ps of wire from channel 1 to the queue
   * - ``u_bank_gen[5]...g_half[1].u_tail.u_ram/rd_out[254]``
     - ``u_bank_gen[5]...g_half[0].u_tail.u_ram/addr_in[5]``
     - 11
     - -76
     - 240 ps of SRAM read, then the next address in the same cycle, across the 93.6 um column
   * - ``u_walk.column_multiples[129]``
     - ``u_lane_gen[1].u_lane.entry_valid``
     - 21
     - -32
     - the lane's compares, mask reduction and valid in one cycle
   * - ``u_setup.s1_a[49]``
     - ``u_setup.s2_ax_high[85]``
     - 23
     - -31
     - product stage of edge setup
   * - ``u_setup.s5_au[47]``
     - ``u_walk.prim[718]``
     - 22
     - -25
     - last setup stage into the walker's register

On the four-lane netlist of p02 the same groups led, with the write
master's ``m_axi_wready`` to ``u_axi.w_data_q`` and ``u_axi.outstanding``
(15 and 16 stages, -100 and -113 ps) and the crossbar's
``u_lane_gen[0].u_lane.entry_valid`` to ``u_xbar.g_bank[6].item[39]`` (13
stages, -123 ps) as well. The first two rows above need a register stage
in the RTL: the plan's flush bus is chained through the row's two channels,
and the SRAM read path was planned with its bank select only.

Repair on the legal placement
-----------------------------

In p04 to p06 the repair ran before detailed placement. It reached -41 ps
in p06, and legalisation then moved cells up to 40 um in the crowded
channels, which gave back -130 ps. From p07 on, the repair runs on the
legal placement and the detailed placer fits in only what it changed.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - overflow
   * - p04
     - before legalisation (outline of the 4-lane netlist, 52% used)
     - -79
     - -13.1
     -
     -
   * - p05
     - before legalisation
     - -94
     - -4.4
     - 412 or more
     - 3,871
   * - p06
     - before legalisation, rows 20 um apart
     - -130
     - -50.5
     - 412 or more
     - 2,260
   * - p07
     - on the legal placement
     - -13.9
     - -0.21
     - 57
     - 1,412

The repair of p07 could still use the cells that the platform bars (its
step sets no list of barred cells), so p08 repeats it with the list.

Unchecked
---------

Hold is not judged before the clock tree. The repair inside the setup pass
still put 714 to 894 buffers on the SRAM data inputs for their 50 ps of
hold, which the early SRAM clock taps of the clock tree should make
unnecessary; they are to be removed at the clock-tree stage.

Small cells in repair
---------------------

With the platform's list of barred cells (p08), repair stopped at -110 ps
on ``u_lane_gen[0].u_lane.entry_valid`` (21 to 25 stages) and left 221
setup endpoints at up to -68 ps. The p07 repair had reached -14 ps because
it could use the small xp cells, whose light inputs suit deep compare
logic. From p09 on, the post-placement repair alone may use them.

.. list-table::
   :header-rows: 1

   * - run
     - cells for repair
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - p07
     - xp allowed (by omission)
     - -13.9
     - -0.21
     - 1,412
   * - p08
     - platform list
     - -100.0
     - -15.1
     - not run
   * - p09
     - xp allowed
     - +17.5
     - 0
     - 3,119

The RTL was changing under these runs (120,018 to 120,372 cells), and the
overflow of p09 was measured on a later netlist of 120,200 cells, so the
overflow column does not compare one setting alone. Whether the xp cells
cost routing is open until the RTL settles and one netlist is routed with
and without them.
