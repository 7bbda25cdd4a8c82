Newquay-BIN floorplan
=====================

The block is a rectangle 1.3 times wider than tall. The eight tail-cache
banks form an array of two rows of four in the middle of the core, the
front end lies west of it in strips, the block queue and the write master
lie east, and the register block's AXI4-Lite slice sits in the south band,
with its register file about 120 um further north. The layout
scripts are ``flow/outline.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``
and ``flow/pdn.tcl``, and ``scripts/check_floorplan.tcl`` holds every
placed layout to the rules below.

Outline
-------

The core is sized from the synthesized netlist so that cells, taps and
macros take 58% of it at the start:

* cell area counts each plain flop at the area of the scan flop that
  replaces it (SDFHx1 is 0.3645 um2 against 0.2916 for DFFHQNx1),
* taps take 0.36% of the core, as measured on the first floorplans,
* the 26 macros take 28,712 um2 (18 x 33.25 x 46.8 and 8 x 14.63 x 6.0),
* the core width is a whole number of sites (0.054 um) and its height a
  whole number of rows (0.27 um), and the die adds 2.106 um (39 sites) and
  2.16 um (8 rows) on each side for the pins.

The outline followed the netlist until the RTL freeze (commit
``ea14844``). It is now fixed in ``flow/config.mk`` from the netlist of
that RTL (117,351 cells): die 333.234 x 257.310 um, core 329.022 x
252.990 um (1.3005:1), 58.01% starting utilization as the floorplan
check measures it (59.0% once placed).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells and macros (um2, scan flops included)
     - core (um)
     - die (um)
     - utilization at the start
   * - ``LANES = 4``, 155,647 cells
     - 52,538
     - 344.520 x 265.140
     - 348.732 x 269.460
     - 58.77%
   * - ``LANES = 2``, 120,018 cells
     - 47,991
     - 329.022 x 252.990
     - 333.234 x 257.310
     - 58.0% (59.5% once placed)
   * - ``LANES = 2``, 120,200 cells
     - 48,486
     - 329.616 x 253.530
     - 333.828 x 257.850
     - 58.02% (58.9% once placed)
   * - ``LANES = 2``, 117,351 cells (frozen)
     - 48,288
     - 329.022 x 252.990
     - 333.234 x 257.310
     - 58.01% (59.0% once placed)

Bank array
----------

Bank ``b`` holds macro-tiles with ``b = {my[0], mx[1:0]}``. Row ``b[2]``
of the array holds banks 0 to 3 (south) or 4 to 7 (north), so that each
row of four banks shares one flush bus. In each row, banks ``2p`` and
``2p+1`` form pair ``p`` and face each other across channel ``p``:

* a bank stacks its low and high line halves in a column 94.6 um tall,
  1 um apart, since the first and last pins of a line macro lie 48 nm from
  its outline and abutted halves left the router no way into them,
* the west bank of a pair is mirrored (MY) so that its pins face east into
  the channel, and the east bank stands unmirrored with its pins west,
* the channel holds both merge slices and both head macros, one above the
  other at the middle of the channel, each with its pins towards its own
  bank's slice,
* the two pairs of a row stand back to back, 4 um apart,
* the rows are 20 um apart, which leaves the crossbar and the flush buses a
  way east on M2 to M4 between the macros.

The channel is 44 um wide, not the 25 um first planned, because the merge
slices came out at 800 to 1,000 um2 each rather than 340. With the 5 um
keep-outs that leaves 34 um of rows, about 2,800 um2 once the head macros
are taken out, which the two slices fill to about 65%. At 36 um the slices
spilled into the margins above and below the array.

The queue's two macros stand in a column east of the array, centred on the
gap between the rows where both flush buses arrive, with their pins facing
west. A band of 10 um between the array and the queue takes the flush
buses, and a band of 12 um east of the queue takes the write master and
its output registers at the east pins.

Keep-outs
---------

* Every macro has a keep-out of 5 um on its sides and 2 um on its top and
  bottom, in which no row is made, so no cell lands in the pin escape.
  Each line macro brings 521 pins out on M4 along 46.8 um, and at 3 um the
  escape at the inner banks' pin edges was the worst congestion of the
  block.
* Both ends of each channel are covered by soft placement blockages 5 um
  deep, which keep the slices from packing the channel mouths where their
  wires leave.
* The power grid is cut 2 um around each macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``prim_*``
     - west
     - M4
   * - ``m_axi_*``
     - east
     - M4
   * - ``s_axil_*``, ``irq``
     - south
     - M5
   * - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - south, within 12 um of the middle
     - M5
   * - ``scan_*``
     - north
     - M5

The order along each edge is left to the pin placer, which runs after a
first placement of the cells.

Routing layers and M6 budget
----------------------------

Signals route on M2 to M7. The SRAMs block M1 to M4, so over the array M5
and M7 are the vertical layers and M6 is the only horizontal one. A row of
banks is 93.6 um tall, which is 1,462 M6 tracks. Over the macros the M6
straps take 2.4% of them (35 tracks), which leaves about 1,425. Each row's
flush bus of 512 bits takes 36% of those on its way east over the row's
two east bank columns.
The rest carries the crossbar's entries to the far pair and the
allocation and head traffic, and the row gap carries what M6 cannot.

Global routing keeps a quarter of the tracks of M2 to M4 for pin access,
and a tenth of M5 to M7, which hold no cell pins. With a quarter kept on
every layer, global route overflowed on 921 tracks, 551 of them on M6,
and the router still filled them without a violation (runs/r01). The
clock tree's trunk keeps to M6 and M7.

Power grid
----------

The supply pins are the M7 straps. M1 and M2 carry the rows' followpins,
M5 straps cross the macros to reach their M4 supply rails, and M6 straps at
the M5 pitch shorten the thin M5 runs. Over the line macros only one M6
strap in four is kept (21.6 um apart), which leaves M6 about 2.4% of its
tracks there for the routes across the array. The small head macros keep
all their straps.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each net (um)
     - share of tracks
     - limit
   * - M5
     - 0.12
     - 5.4
     - 7%
     - 15%
   * - M6
     - 0.16
     - 5.4 (21.6 over the macros)
     - 9.5% (2.4% over the macros)
     - 15%
   * - M7
     - 0.544
     - 10.8
     - 12%
     - 25%

The vias between M6 and M7 take a cut pitch of 0.34 by 0.08 um, since the
default arrays break the V6 spacing rule.

The static drop was estimated on the placed layout at the typical corner,
with cells at an input activity of 0.1, the specification's 4 mW for each
64x256 macro and 0.8 mW for each 64x28, fed over the M7 straps. These are
estimates; sign-off measures the drop at the workload's activity.

.. list-table::
   :header-rows: 1

   * - grid (M5 / M6 / M7 pitch, um)
     - worst drop, VDD
     - design
   * - 5.4 / 10.8 (0.288 wide) / 10.8
     - 3.3%
     - stand-in netlist
   * - 5.4 / 5.4 (0.16 wide) / 10.8
     - 2.5%
     - stand-in netlist
   * - 5.4 / 5.4 (0.16 wide) / 10.8
     - 2.7% (VSS 2.5%), 284 mW
     - ``LANES = 2``, run p05
   * - as above, M6 at 21.6 over the macros
     - 2.5% (VSS 3.0%), 266 mW
     - ``LANES = 2``, run p12
