c02: the clock tree
===================

The tree stage starts from the placement, takes the SRAM clock pins off
the net, builds the tree, taps the SRAMs again (``flow/cts_prepare.tcl``,
``flow/cts_finish.tcl``), reorders the scan chains by clock leaf
(``flow/scan_reorder.tcl``), reads the constraints again with the tree
built and repairs setup and hold at both corners. Each variant below was
run on the same placement, with the figures of the stage's own repair
(placement parasitics, slow and fast corners together).

SRAM clocks
-----------

Hung straight on a nearby net of the tree, the 26 clock pins loaded the
nets that they joined and slowed every flop below them: the earliest flop
that writes a macro came up to 430 ps late, and setup missed by 74 ps. Each
macro now has a BUFx4f of its own beside its clock pin, fed from an
ungated net of the tree that is tried and timed, up to six candidates
within 80 um, for the arrival nearest 45 ps ahead of that flop. The nearby
nets are not early enough everywhere: in the kept run the macros are 0 to
62 ps ahead, 22 ps on average, and hold repair covers the rest.

Scan links
----------

With the scan enable free in the flow, so that shift paths get hold
repair, the first tree took 12,116 hold buffers, 8,513 of them on SI pins.
A chain stitched by place crosses from leaf to leaf at random. Taking the
flops of one leaf one after another, inside each chain and with its ends
kept, moved 15,276 links and cut the SI hold buffers to about 1,100.

Tree cells and derates
----------------------

With LVT buffers the tree reached 317 to 351 ps. The setup stages then
missed by 40 ps: their clock gates sit near the root, the branches share
little, and the 5% derates on 300 ps of uncommon path cost 30 ps. SLVT
buffers (``CTS_ARGS -buf_list``) gave 280 to 305 ps and left setup within
1 ps. They are 1,232 of 117,351 cells, so the SLVT share grows by 1%.

Hold repair padded every end that met the 5 ps margin narrowly. Since
``-hold_missed_only`` it pads only ends below the margin of 2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk latency (ps)
     - WNS (ps)
     - TNS (ps)
     - hold buffers
   * - c02a
     - LVT tree, SRAMs on tree nets
     - 317 - 351
     - -74.0
     - -23,594
     - not counted
   * - c02b
     - a buffer for each SRAM
     - 317 - 351
     - -43.5
     - -5,096
     - 12,116
   * - c02c
     - scan links by leaf
     - 317 - 351
     - -39.4
     - -2,803
     - 4,013
   * - c02d
     - SLVT tree
     - 280 - 305
     - -0.8
     - -0.8
     - 4,889
   * - c02e
     - hold padded where missed, margin 2 ps
     - 280 - 305
     - -0.9
     - -0.9
     - 2,335

``-clone_clock_gates`` changed nothing and was dropped. reg_clk reached
250 to 254 ps, delayed by the tree builder towards core_clk for the
crossings between them. Insertion delay on the final layout is measured
by ``make check-insertion``, not here.
