s12a: area of setup, walker and lane for release 2.0
====================================================

Release 2.0 must synthesize to at most 108,500 cells at the settings of
release 1.2 (``make synth``), and 08842b1 gives 115,871. We redid the
rewrite of the s05 trial from its list, kept the parts that the whole
block's synthesis showed to pay, and narrowed two more registers. No
output of a changed unit changes in any cycle, and the ports, latency,
throughput and stalls of every unit are as they were.

Changes
-------

* Walker (``nqb_mt_walk``): the window and row registers hold row 0 only,
  as bits 37:7 of the scaled edge value, and row 1 is row 0 plus ``bu``.
  Every value that a visited window tests fits 38 bits, and every step
  and offset is a multiple of 128, so the low seven bits never reach a
  test. The sums are exact at that width and need no clamp. The bound:
  the scaled A and B lie in [-2**22, 2**22), and a point that a window
  tests (a macro-tile corner on the screen) lies at most 4,096 + 8,192
  pixels in x and 2,048 + 8,192 in y from vertex a, so every value is
  below 2**22 * 22,528, about 2**36.5.
* Walker: the primitive register drops the seven zero bits of each
  offset, and the tile multiples are held at the width that a 12-bit
  coefficient needs, with their sign taken from the coefficient. Under
  the register policy of synthesis these bits were kept as constant or
  equal registers.
* Walker: the issue ranks are counted from the remaining positions at
  issue, in place of a rank register that moved down by ``LANES``.
* Setup (``nqb_edge_setup``): ``C = x_a*y_b - x_b*y_a`` from the
  vertices, with each product split at bit 11 of y and the four halves
  registered, so that stage 3 sums four terms where it summed six byte
  products of A and B. A and B are formed in stage 2 from the registered
  vertices, the shift is chosen in stage 4, and the window origin
  products move into stage 4. Row 1 of the first window is formed at the
  output from row 0 and ``bu``. With the new walker, row 1 and both
  clamps have no reader and leave the block's netlist.
* Lane (``nqb_lane``): each row sum is held in 17 bits. A sum that needs
  bit 17 keeps its sign in bit 16 and the opposite of its sign in bit 15,
  which leaves it beyond 2**15 on the same side, and a column term lies in
  [-2**15, 2**15), so every tile keeps its outcome.

Results
-------

Whole block, ``make synth`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - worst slack (ps)
     - total negative slack (ps)
   * - 08842b1
     - 115,871
     - 27,426
     - 45,114.9
     - -317.9
     - -246,407
   * - new walker
     - 111,237
     - 26,340
     - 44,269.6
     - -215.6
     - -158,964
   * - and new setup
     - 109,304
     - 25,836
     - 44,059.8
     - -158.6
     - -103,579
   * - and new lane (edb4a7e)
     - 107,199
     - 25,788
     - 43,936.9
     - -206.9
     - -155,871

Worst slack is by ideal clocks before repair. Its path lies in units that
were not changed: from a merge bank into the allocator at 08842b1, and in
the block queue now. The layout estimate of synthesis met the clock with
0 ps at 08842b1 and misses it by 5 ps now, on the output ports of the
AXI4 write master (``w_valid_q`` to ``m_axi_wvalid``, a flop and an
inverter), whose logic is unchanged. The estimate's required time at the
write data ports moved from 91.4 ps to 85.1 ps. The paths of the changed
units that it lists (walker to lane, and the walker's first-level test)
meet with 3 to 7 ps.

The counts of the steps are not each change's own share. Small changes
move the whole block by several hundred cells: the lane saves 107 cells
as a unit, while the block fell by 2,105 cells with it.

Units alone (``make synth-unit UNIT=... CLOCK_PORT=clk``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - registers before
     - registers after
     - worst slack before / after (ps)
     - estimate before / after (ps)
   * - ``nqb_edge_setup``
     - 22,034
     - 17,884
     - 2,542
     - 1,777
     - -214.8 / -211.6
     - -48 / -103
   * - ``nqb_mt_walk``
     - 12,289
     - 9,810
     - 2,801
     - 2,030
     - -12.0 / -41.5
     - +8 / +1
   * - ``nqb_lane``
     - 6,701
     - 6,594
     - 654
     - 630
     - -121.3 / -129.5
     - +2 / +1

``nqb_xbar`` (3,255) and ``nqb_prim_in`` (908) are unchanged. A unit
alone has its ports at a fifth of the period. Setup's worst estimated path
is its output offsets, which the walker registers, and when that port
path misses by far synthesis relaxes the unit's whole clock, so its
internal stages read about 95 ps short alone and meet within the block.
The walker's worst path by ideal clocks is now the rank count at issue.

What did not pay
~~~~~~~~~~~~~~~~

Each row is the whole block with the walker of that time, against the
form that was kept:

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - kept form
   * - setup: each half of the two products summed before the register,
       as the trial had it
     - 113,532
     - 110,254 (four halves registered)
   * - setup: products of each byte of y summed before the register
     - 111,012
     - 110,254
   * - setup: 08842b1 as it was
     - 110,786
     - 110,254
   * - walker: window holding the value at the trivial-reject corner, with
       offsets formed from ``au``
     - 110,386
     - 109,380
   * - setup: extents formed in stage 2 from the registered vertices
     - 109,469
     - 107,199

The sum of each half put 22 rows of partial products into stage 2, where
the four halves take 11 each, and synthesis met that stage only with
larger cells. The corner form saved 393 registers but put a third adder
on the path of each reduced value.

Checks
------

* Testbench: ``signoff run signoff/newquay_bin.toml --only design,bench``
  passed, 12 runs, with 982.5 primitives and 1,964.9 entries per 1,000
  cycles in the workload and the line-change rates that the
  specification records (625, 769.2 and 1,000).
* Side by side (``make compare``, seed 1): each unit beside its form at
  08842b1, every output compared in every cycle.

  ::

      compare: nqb_edge_setup 20000000 cycles compared, no mismatch
      compare: 7596048 taken, 2601593 kept, 1251639 discarded, 151874 tokens, 984 resets
      compare: nqb_mt_walk 20000000 cycles compared, no mismatch
      compare: 445235 primitives walked (30527 tokens), 4961874 further windows, 8490798 groups, 16283083 macro-tiles issued
      compare: nqb_lane 20000000 cycles compared, no mismatch
      compare: 1739351 entries out, 1631003 with a partial mask, 1067 resets

  Setup is driven with random handshakes, screens of 0 to 32 by 0 to 16
  macro-tiles, end-of-frame tokens with random fields, coordinates out of
  range, on the range's ends and on tile edges, collinear and repeated
  vertices, and triangles from a pixel to the whole range. Every shift 0
  to 11 was seen on kept edges. The walker runs behind the setup of
  08842b1 on the same stream with a stalling group output, and the lane
  on terms formed from 12-bit coefficients and on random ones. Seed 2
  gave 20 million more cycles of each unit without a mismatch.
* ``make compare-selftest``: a cut width and a forced output bit in each
  unit, all six caught, the latest at cycle 1,519.
* Proofs (``make unit-equiv``, about 30 minutes each), with registers
  free, from a reset of two cycles and with the test enable held low.
  That target has since been merged into ``make change-equiv UNIT=...``,
  which runs the same proofs:

  .. list-table::
     :header-rows: 1

     * - unit
       - outcome
       - time
     * - ``nqb_lane``
       - proved equal
       - 39 s (66 s on a second run)
     * - ``nqb_edge_setup``
       - no answer
       - 1,718 s of 1,800 at 2 threads
     * - ``nqb_edge_setup``, registers without a reset chosen by the search
       - no answer
       - 1,167 s of 1,500 at 4 threads
     * - ``nqb_front_end`` (setup and walker)
       - no answer
       - 1,736 s of 1,800 at 2 threads

  The search found no relation between the byte products of 08842b1 and
  the new halves, and no input that parts the two. Setup and the walker
  therefore rest on the comparison alone. The walker cannot be proved by
  itself, because its new form holds only for the values that setup gives
  it. A lane netlist with one gate turned into its dual failed in 2 s
  (``make unit-equiv-selftest UNIT=nqb_lane``, now
  ``make change-equiv-selftest UNIT=nqb_lane``).

Not checked
-----------

* No layout was run. The s05 trial closed its layout with less margin and
  27 router violations once the outline followed the smaller netlist.
* Coverage, mutants, gate-level runs and the four-state check were not
  run on the new RTL.
* The Size section of the specification still gives the unit counts of
  release 1.0.
