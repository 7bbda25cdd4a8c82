r01: first routes
=================

Global route of the tree stage's output (g01) overflowed on 921 tracks,
551 of them on M6, and its repair padded hold at 4,861 more ends. The
stage's own repair was replaced by ``flow/grt_repair.tcl``, which pads hold
only where it misses (g02: 1,478 hold buffers, WNS -5.2 ps).

Detailed routing of g01 took 34 s and ended with 15 violations, none of
them where the overflow was:

::

    violation type: Metal Spacing  bbox = (128.7220, 72.1440) - (128.8060, 72.1920) on Layer M4
    violation type: Short          bbox = (128.7220, 72.1920) - (128.8060, 72.2160) on Layer M4
    [WARNING DRT-9934] 7 pins can be entered only through a routing blockage or too near one
      (first: u_bank_gen[3].u_bank.g_half[1].u_tail.u_ram/rd_out[0])

All lay on M4 where the two halves of a line column met. The first and
last pins of the macro sit 48 nm from its outline, and the abutted half
below left no legal way in. The halves now stand 1 um apart.

The router filled the M6 overflow of global route without a violation, so
M5 to M7, which hold no cell pins, keep a tenth of their tracks for it in
place of a quarter (``flow/fastroute.tcl``). M2 to M4 keep a quarter.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - router violations
     - routed WNS (ps)
   * - r01
     - first route of g01
     - 921
     - 15
     - not timed
   * - r02
     - halves 1 um apart, upper layers 0.10
     - 19
     - 0
     - -23.8
   * - r03
     - repair on extracted wires after routing
     - 19
     - 0
     - -9.7

The repair after routing (``tools/eco.tcl``) took setup from -23.8 to
-9.7 ps and hold from -5.5 to +1.4 ps. The four late ends were the lane
compares (``u_walk.column_multiples`` to ``u_lane_gen[*].u_lane.entry_valid``
and ``skid_valid``), built by synthesis as a ripple of majority cells.
Synthesis settings closed them (runs/s04). Global route to GDS takes about
2.5 minutes on 8 threads.
