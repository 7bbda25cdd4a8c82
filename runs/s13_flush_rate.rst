s13: flush rate at four and five lanes, AXI valids at reset entry, router DRC of the last pass
==============================================================================================

Three faults were mended on release 2.0 and laid out again. Full blocks
left a row of banks too slowly when three or four of its banks filled in
the same cycle, so ``LANES`` = 4 and 5 missed the throughput claim. The
AXI valids stayed high for two cycles after their ARESETn was sampled low.
The route check judged router DRC on the report of the first detailed
route, not on the database that the final stage takes. The design review
of the mends (rows W1 to W6) found one more fault, ``irq`` raised at the
entry of a register reset for a write whose response was lost, which was
mended before the last layout.

Flush rate
----------

The testbench's new ``row_burst`` run sends footprints inside the claim
that put as many macro-tiles as a window allows into one row of banks,
held on one window and moved in raster order. On the RTL of commit
``90160d3`` (``make bench-lanes`` on a copy of the RTL at each lane
count, primitives a thousand cycles):

.. code-block:: text

    FAIL LANES=4 test=row_burst
      FIGURE row_burst_4_0_held_prims_per_kcycle 909.0
    FAIL LANES=5 test=workload
      FIGURE prims_per_kcycle 791.1
    FAIL LANES=5 test=row_burst
      FIGURE row_burst_4_1_held_prims_per_kcycle 833.5
      FIGURE row_burst_3_2_held_prims_per_kcycle 833.5

Every fifth primitive fills the tail line of every bank of the footprint
in one cycle. A full block went to its bank's out register, took its
link in the next cycle and was offered on the row's flush bus from the
cycle after. The row register takes one block a cycle, and the queue took
one row register a cycle, alternating between the rows, so the last
bank's block still sat in its out register when that bank's next block
filled, and stage 2 loads the out register only when it is empty.

A cycle model of the out registers, row registers and queue, with
lockstep stalls, showed that neither a faster row choice nor an earlier
offer alone gave the rate. The earlier offer needed the link index from
the allocator on the row bus in its own cycle. On the routed layout of
commit ``fa0355a`` that index reaches the banks at about 670 ps, and the
row bus takes another 250 ps to the row register, so it was dropped.
The mend (commit ``7dffe2e``):

* Each row's grant is decided a cycle ahead into flops, only when the
  row register is sure to be free, so a granted bank may load its out
  register again in the cycle in which the block leaves.
* The queue takes first the row with more blocks waiting in its banks
  (a registered comparison), and writes the other row's block to the
  SRAM queue in the cycle in which the chosen one goes straight to the
  stage.
* The SRAM queue is read in any cycle without a write, which keeps a
  block ready for the stage. Read only in cycles without a new block, it
  had filled to 64 blocks at ``LANES`` = 5, with a bubble in W after
  each read.
* A merge bank that must evict while its out register holds a full block
  writes the partial line back from the merge register when stage 1
  cannot read (direct write-back). Without it the ``LANES`` = 5 workload
  reached 948.7: at each move to another line all five banks evict while
  their blocks of the last fill still wait for the buses.

.. list-table:: Primitives a thousand cycles (``make bench-lanes``)
   :header-rows: 1

   * - lanes
     - stream
     - ``90160d3``
     - ``7dffe2e``
   * - 2
     - workload
     - 982.5
     - 982.5
   * - 2
     - line changes every 5 / 10 footprints / with empty primitives
     - 625.0 / 769.2 / 1,000.0
     - 833.3 / 909.1 / 1,000.0
   * - 3
     - workload
     - 985.6
     - 985.6
   * - 3
     - three banks of one row, held / moving
     - 1,000.0 / 942.7
     - 1,000.0 / 981.3
   * - 4
     - workload
     - 975.7
     - 981.6
   * - 4
     - four banks of one row, held / moving
     - 909.0 / 866.6
     - 1,000.0 / 973.2
   * - 5
     - workload
     - 791.1
     - 966.0
   * - 5
     - 4+1 banks, held / moving
     - 833.5 / 788.7
     - 1,000.0 / 964.0
   * - 5
     - 3+2 banks, held / moving
     - 833.5 / 788.7
     - 1,000.0 / 965.0

Entries per lane follow the primitive rate within 0.4. Every list of
these runs is checked against the reference model. The bank pipeline
model was brought to the new rules and passes (2,703,237 states); its new
variant without the direct write-back's guard finds counterexample 7, a
write-back meeting a stage-1 read, and the new test ``direct_writeback``
fails with duplicated and missing blocks on a copy of the RTL without that
guard and passes at ``LANES`` 2 to 5. Synthesis grew from 109,239 to
113,635 cells: each merge bank from 5,508 to 6,058 (``make synth-unit``),
mostly the second source of its write-back data, and the queue not at all.

AXI valids at reset entry
-------------------------

The valid flops of the write master's AW and W slices and of the slave's
B and R channels took the middle stage of the reset pipeline, so they
fell at the third edge. They now also take their reset port itself,
unregistered. ``reset_valids`` failed on ``90160d3`` with the valids high
in the cycles beginning at E1 and E2 (R1 and R2), and passes since.

The design review (row W5) then showed a refused ``START`` whose
handshake completed just before ``reg_rst_n``: its SLVERR response was
no longer raised, but ``REFUSED`` was set and ``irq`` rose. The test
``reset_refused`` saw ``irq`` high in the cycles beginning at R1, R2 and
R3 on commit ``cda3aa6``. The ``irq`` flop now takes ``reg_rst_n`` too
(commit ``2ed1dcf``), and the test passes.

The reset ports now reach flops far from their pins, which the review
(row W1) estimated at about zero margin for ``core_rst_n``. On s13b, with
sign-off's SS parasitics and the func constraints, ``core_rst_n`` reaches
the AW and W valid flops with +79.1 ps, and ``reg_rst_n`` the B and R
valids with +357.1 ps and ``irq`` with +393.7 ps (``report_checks
-from`` the ports); their hold is +98.6 ps and more.

Router DRC of the last pass
---------------------------

The route check now runs the router's own check on the routed database
(``drt::check_drc``), and the hold ECO stops when its routing report, or
the same check of the whole database after it, lists a violation. The
first layout of the mend (s13a, commit ``7dffe2e``) showed the gap at
once: its first detailed route ended with two violations that the routed
repair's own routing did not clear.

.. code-block:: text

    [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.
    Violations left: 2 Lef58EolKeepOut on M2.
      2 at ( 24.77 244.46 ) - ( 24.80 244.48 ): pins or wires hemmed in by obstructions or supply wires
      Cells under those on the low layers: 1 OAI31xp67_ASAP7_75t_SL, 1 SDFHx1_ASAP7_75t_L.

The ECO stage now moves each standard cell named beside a violation two
sites along its row and routes its nets again with the ECO's (commit
``ec8d8b0``). On s13a it moved ``u_setup.s2_low[124]`` and the database
checked clean:

.. code-block:: text

    ECO router DRC before the ECO: 2 violations beside 1 cells
    ECO moves u_setup.s2_low\[124\]$_DFF_P_ by two sites for the router's DRC
    ECO router DRC of its own routing: 0 violations
    ECO router DRC of the database: 0 violations

The last layout (s13b) routed clean before the ECO.

Layouts
-------

Run s13a laid out commit ``7dffe2e`` at ``NUM_CORES=6`` and took the
hold ECO of commit ``ec8d8b0``. Its full sign-off run was stopped when
the ``irq`` mend followed. Run s13b laid out commit ``2ed1dcf`` the same
way. Both layouts are the same for any thread count: the floorplan,
placement and tree of a rerun at four and at eight threads gave DEF
files identical to those at six.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 before the mends (s12e)
     - s13a
     - s13b
   * - cells after ``make synth``
     - 109,239
     - 113,635
     - 112,978
   * - cells of the final layout, taps, fill and macros left out
     - 128,140
     - not counted
     - 130,679
   * - utilization at the floorplan
     - 56.57%
     - 57.2% (the floorplan stage's own figure)
     - 57.12%
   * - setup at SS, sign-off before the hold ECO
     - +9.7 ps
     - +20.9 ps
     - +11.1 ps
   * - hold at FF, sign-off before the hold ECO
     - +4.1 ps
     - +3.8 ps
     - +4.1 ps
   * - hold ECO
     - 168 cells
     - 117 cells, 237 nets, one flop moved for DRC
     - 78 cells, 156 nets
   * - setup and hold after the ECO (flow's extraction)
     - +3.7 ps, +8.1 ps
     - +18.4 ps, +8.1 ps
     - +11.1 ps, +8.1 ps
   * - router violations, first route / database after the ECO
     - 0 / 0
     - 2 / 0
     - 0 / 0
   * - hold delay cells, SRAM / scan / D / other
     - 282 / 100 / 935 / 109
     - not counted
     - 3 / 124 / 875 / 123 (1,115)
   * - lockup latches
     - 452
     - 
     - 594
   * - insertion at SS in func, core_clk / reg_clk
     - 322.1 / 304.3 ps
     - 321.7 / 298.4 ps
     - 317.2 / 331.7 ps
   * - SRAM taps' lead, min / mean / max
     - 23.6 / 42.6 / 74.3 ps
     - 
     - 16.0 / 36.2 / 49.8 ps
   * - SLVT share
     - 21.84%
     - 
     - 18.34%

Sign-off ran on s13b, on the built layout, alone and with ``--record``
(``signoff run signoff/newquay_bin.toml --record -j 6``, 5,660 s). A
first run at ``-j 6`` beside a CI run had been killed for memory after 18
checks had passed.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 410 s
    PASS  frozen       4 of 4 items passed, 594 s
    PASS  slack        36 of 36 items passed, 1407 s
    PASS  power        4 of 4 items passed, 2505 s
    PASS  ir           2 of 2 items passed, 3196 s
    PASS  rtl          7 of 7 items passed, 3319 s
            note: not a full proof: 580 of 83260 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 4230 s
    PASS  mutants      2 of 2 items passed, 5565 s
    PASS  drc          3 of 3 items passed, 5660 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 91642 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS newquay_bin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +11.1 ps, and hold +8.1 ps at FF, +14.3 ps at TT and
+16.1 ps at SS, in both modes. ``[frozen]`` keeps release 1.2's ports,
pins, pin order and outline. The power check's per-instance report sums
to 162.6 mW, 104.7 mW of it in the SRAMs' Liberty views, so the logic
takes 57.9 mW (clock network 10.3, registers 23.6, other logic 24.0);
with the specification's SRAM estimate the block takes 241.0 mW. The
mutant run of this bench caught 26 of 30 and 18 of 20 in control; the
tests added after it (``round_robin`` and five line-change streams)
catch three of the survivors, and the same run on commit ``663c7cf``
gives 28 of 30 and 19 of 20. This run is not the release run: the
layout was built by ``make final`` and the command run on it, not
``make signoff`` from a clean checkout.


What failed or went unchecked
-----------------------------

* The synthesized block (112,978 cells) is over release 2.0's 108,500
  and above the planned size of about 109,000 before the mends; the
  mend's second write-back source costs about 550 cells a bank.
* The first sign-off run on s13b, at ``-j 6`` beside a CI run, was
  killed by the kernel for memory after 18 of its checks had passed
  (slack, power, equivalence, LVS and ``[frozen]`` among them). It was
  run again alone with ``--record``.
* The project's own steps of ``make signoff-steps`` were given another
  thread count than the layout had been built with, so their first step
  started the layout stages again; they were stopped. The checks that
  CI also runs were taken from the CI rehearsal of commit ``36c5186``,
  whose layout is the same build as s13b (same RTL and scripts;
  floorplan, placement and tree identical at four, six and eight
  threads): route check, SLVT share, layers, scan shift, equivalence,
  early sign-off and the self-tests, all passed. ``make check-stack``,
  ``make check-floorplan-stages``, ``make check-xstate`` on the final
  netlist, the insertion delay, the clock taps, the hold correlation
  and the views passed on s13b itself. ``make spare-list`` and ``make
  pin-map`` were not run again.
* Control mutant 107 survives: the write master's AW skid register
  loaded while AWREADY is high changes ``m_axi_awaddr`` only while
  ``m_axi_awvalid`` is low during a core reset, which neither the
  specification nor AXI defines. A proof of the RTL against the
  mutant (sby, abc pdr) showed ``m_axi_awvalid`` equal always and
  ``m_axi_awaddr`` equal whenever valid; it was run in a scratch folder
  and is not in the repository.
* With a new line every 10 footprints and an empty primitive 6 to 9
  footprints after the move, the rate is 916.6 primitives a thousand
  cycles; no bound covers that stream.
* The bank pipeline model takes 246 to 265 s against the five-minute
  limit on a loaded machine.
* The comparisons and proofs of the changed units against release 1.2
  (runs/s12d) stand for commit ``90160d3``; the mended units differ from
  1.2 by design in the cycles that the mends change.
* The test ``round_robin`` relies on the write path holding 69 blocks to
  reach its case; a deeper queue would make it stop reaching the case
  without failing.
