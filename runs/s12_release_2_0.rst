s12: release 2.0, the first layout of every change (not signed off)
===================================================================

Release 2.0 keeps release 1.2's function, outline, pins and constraints
and gets new base layers. Its changes were made apart and are recorded in
s12a (area of setup, walker and lane), s12b (clock gates on idle
registers and the power scripts), s12c (hold cells, scan order with
lockup latches, spare flops) and s12d (side-by-side comparisons). Run
s12e put them together for the first time: commit ``484b41d`` built from
synthesis to the final stage at ``NUM_CORES=5``, with every signal pin
placed where 1.2 had it (``flow/pins.tcl``). Sign-off timed the routed
layout once, as the hold ECO stage does (``signoff run --only slack``),
and the figures below that name sign-off come from those parasitics,
before the ECO's 168 hold cells. No full sign-off run, ``--record`` run
or release run has been made on 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (s11d)
     - release 2.0 (s12e)
     - target
   * - cells after ``make synth`` at 1.2's settings
     - 115,871
     - 109,239
     - at most 108,500
   * - cells of the final layout, taps, fill and macros left out
     - 136,855
     - 128,140
     -
   * - standard-cell area, utilization with macros
     - 20,706 um2, 58%
     - 19,199 um2, 58% (56.57% at the floorplan)
     -
   * - hold delay cells, SRAM / scan / D / other
     - 663 / 1,003 / 887 / 178
     - 282 / 100 / 935 / 109
     -
   * - hold delay cells in all
     - 2,726
     - 1,416
     - at most 1,500
   * - lockup latches on scan links
     - none
     - 452
     -
   * - setup at SS
     - +20.4 ps (sign-off)
     - +9.7 ps (sign-off, before the ECO); +3.7 ps (flow, after it)
     - +10 ps or better
   * - hold at FF, both modes
     - +6.4 ps (sign-off)
     - +4.1 ps (sign-off, before the ECO); +8.1 ps (flow, after it)
     - +6 ps or better
   * - insertion at SS in func, core_clk / reg_clk
     - 323.0 / 272.9 ps
     - 322.1 / 304.3 ps
     - 380 / 450 ps
   * - SRAM taps' lead, min / mean / max
     - 26.3 / 44.9 / 71.9 ps
     - 23.6 / 42.6 / 74.3 ps
     - about 45 ps
   * - SLVT share
     - 17.00%
     - 21.84%
     - at most 28%
   * - spare cells
     - 1,302 in 93 clusters, 2 flops on ``reg_clk``
     - 1,304 in 93 clusters, 4 flops on ``reg_clk`` (s12c4)
     - about 1%, 4 flops on ``reg_clk``
   * - router violations
     - 0
     - 0
     - 0
   * - pins
     - 
     - every signal pin's layer, shape and place as 1.2's
     - as 1.2

The hold cells come from ``make clock-taps`` on the final netlist with the
SS parasitics that sign-off extracted before the ECO, so the ECO's new
nets are unannotated there and the taps' leads are those of the routed
layout. Ten cells feed two kinds and count under each. The insertion
delay comes from ``make check-insertion-func-slow`` on the same
parasitics.

Power
-----

Logic power at the workload (target at most 70.0 mW, 77.7 mW at 1.2) has
not been measured by sign-off on a 2.0 layout. The project's script
(``make power-workload``) gives 76.0 mW on the 1.2 final netlist with its
TT parasitics, against sign-off's 77.7 mW, and on the synthesized
netlists 40.4 mW for 2.0 against 48.3 mW for 1.2 (s12b). Its figures on
the s12e final netlist are in the README when they were taken.

Proofs and comparisons of the changed units
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - proof against 1.2 (``make change-equiv``)
     - side by side with 1.2, every output every cycle
   * - ``nqb_lane``
     - proved equal, 60 s
     - 20 M cycles, 2 seeded faults caught
   * - ``nqb_edge_setup``
     - no answer in 1,718 s
     - 40 M cycles, then 20 M with directed cases, 2 faults caught
   * - ``nqb_mt_walk`` (with setup)
     - no answer in 1,736 s
     - 40 M cycles, then 20 M, 2 faults caught
   * - ``nqb_block_queue``
     - proved equal, 122 s
     - 20 M cycles, 2 faults caught
   * - ``nqb_axi_wr``
     - proved equal, 89 s
     - 20 M cycles, 2 faults caught
   * - ``nqb_merge_bank``
     - proved equal, 15 s
     - 20 M cycles, 2 faults caught (one is review row V1)
   * - ``nqb_frame_ctrl``
     - proved equal, 4 s
     - 20 M cycles, 2 faults caught
   * - ``nqb_reg_axil``
     - proved equal, 5 s
     - 20 M cycles, 2 faults caught
   * - ``newquay_bin`` (wiring of the test enable)
     - no answer in 1,200 s
     - 120 M cycles of the whole block, 2 faults caught

The testbench passed all 12 runs on the 2.0 RTL, with coverage (100% of
lines, 99.2% of branches, three branches of the frame control and the
register block missed) and mutants (28 of 30 and 20 of 20, the two
survivors of 1.2) passing through ``signoff run --only
lock,design,bench,coverage,mutants``.

What failed or went unchecked
-----------------------------

* The cell count is 739 over 108,500. Setup, walker and lane alone took
  the block to 107,199 cells and the clock gates alone to 114,069, but
  together they synthesize to 109,239: the gated units keep their
  enable multiplexers, and synthesis spends cells on the merge bank's
  path to the SRAM address, which reads -335.7 ps before layout in the
  joint netlist. This is the first attempt at the target.
* Setup reads +9.7 ps on sign-off's parasitics before the hold ECO,
  0.3 ps short of the release margin, and hold at FF +4.1 ps before it.
  Neither was read by sign-off after the ECO.
* The D-pin hold cells did not fall (935 against 887), and the SRAM
  cells rose from 3 in s12c5 to 282 with the new RTL; their cause was not
  read.
* Logic power on a 2.0 layout has not been measured by sign-off.
* The setup, walker and whole-block proofs give no answer; those units
  rest on the comparisons.
* No full sign-off, ``--record`` or release run has been made on 2.0, and
  the integration notes, views, pin map and picture are still 1.2's.
