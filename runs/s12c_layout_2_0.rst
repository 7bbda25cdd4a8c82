s12c4 and s12c5: spare flops on reg_clk, and the layout of s12c2 to the end
===========================================================================

Spare flops on reg_clk (s12c4)
------------------------------

Release 1.2 used both flops of the register block's only spare cluster,
so the next change on ``reg_clk`` would have found none. The spare script
(``flow/spares.tcl``) now gives every clock at least four spare flops:
where the clusters of a clock's units hold fewer, each of them gets more.
The register block's cluster (``spare_c092``, at x 294 um, y 184 um,
beside the register file) holds four flops, and the layout 1,304 spares in
93 clusters, 0.97% of its 134,182 cells (``make spare-list``). The spare
flops count 184 on ``core_clk`` and 4 on ``reg_clk``.

The layout (s12c5)
------------------

The sources of s12c2 (placement without the ideal-clock hold cells, scan
order by clock group with lockup latches, four spare flops on
``reg_clk``) were taken through detailed routing, the hold ECO on the
parasitics of one ``signoff run --only slack``, and the final stage, at
``NUM_CORES=6`` and ``ECO_SIGNOFF_JOBS=2``. Sign-off then timed the final
layout once more (``--only slack``, its own output folder), and
``make clock-taps`` read its SS parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - hold cells (SRAM / SI / D / other)
     - setup, hold (ps)
     - overflow (gcell edges)
   * - tree
     - 556 (3 / 77 / 463 / 31)
     - +14.3, +2.3
     -
   * - global route
     - 703 (3 / 79 / 608 / 31)
     - +7.4, +2.5
     - 16
   * - detailed route (router's extraction)
     - 975 (3 / 111 / 835 / 44)
     - +5.2, +8.1
     - 8, router 0 violations
   * - routed, on sign-off's parasitics
     - 975
     - +16.4, +2.2 (func, SS and FF)
     -
   * - ECO and final
     - 1,056 (3 / 120 / 906 / 45)
     - +16.4, +5.3 (sign-off, func and shift)
     -

The ECO padded 75 ends with 81 cells and routed 162 nets to no violation.
Eighteen cells feed two kinds and count under each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - s12c5
   * - hold delay cells, SRAM / SI / D / other
     - 663 / 1,003 / 887 / 178
     - 3 / 120 / 906 / 45
   * - hold delay cells in all
     - 2,726
     - 1,056
   * - lockup latches
     - none
     - 527
   * - SRAM taps' lead, min / mean / max (sign-off's SS parasitics)
     - 26.3 / 44.9 / 71.9 ps
     - 27.4 / 44.2 / 63.7 ps
   * - setup at SS, hold at FF, both modes (sign-off)
     - +20.4 / +6.4 ps
     - +16.4 / +5.3 ps
   * - insertion at SS in func, core_clk / reg_clk
     - 323.0 / 272.9 ps
     - 328.2 / 320.3 ps
   * - SLVT share (``make check-vt``)
     - 17.00% of 136,855 cells
     - 19.86% of 134,182 cells
   * - spare cells
     - 1,302 in 93 clusters, 2 flops on ``reg_clk``
     - 1,304 in 93 clusters, 4 flops on ``reg_clk``
   * - router violations
     - 0
     - 0

The taps lead as in release 1.1, since the tap scripts did not change.
The lowest leads stand at the head macros of banks 2 and 3 (29.4 and
27.4 ps). Three SRAM inputs in the whole layout took a hold cell.

``make check-floorplan`` passed on the floorplan and the placement (188
spare flops, 27,426 scan flops, no plain flop).
``make check-scan`` on the final database passed: 31 chains of 868 or 869
flops on ``core_clk`` and one of 499 on ``reg_clk``, each returning its
pattern after exactly its length, 1,125 cycles. ``make check-insertion``
in func and shift at SS on sign-off's parasitics passed (core_clk at most
328.2 ps, reg_clk 320.3 ps). ``reg_clk`` ends 47 ps later than in release 1.2,
because the tree builder holds it back towards ``core_clk`` to spare hold
cells on the paths between them.

Sign-off read setup +16.4 ps at SS and hold +5.3 ps at FF, +13.6 ps at
TT and +21.8 ps at SS, the same in ``func`` and ``shift``. Hold misses the
6 ps that the release keeps at FF by 0.7 ps, on the primitive inputs:

::

    prim_valid (input port)   -> u_prim_in.prim_ready/D      +5.3 ps
    prim_data[4] (input port) -> u_prim_in.skid_data[4]/D    +5.6 ps
    u_xbar.g_bank[1].item[25] -> u_bank_gen[1].u_bank.s1_entry[25]/D  +8.1 ps

The ECO had read these ends at 8 ps or more, so it left them. It sourced
the constraints before it read sign-off's parasitics, and the constraints
then took another register for the mean clock arrival that the port
delays count from. On this layout and these parasitics that order reads
``prim_ready`` at +8.9 ps and the order of sign-off at +5.6 ps. The ECO now
reads the parasitics first (``flow/eco_hold.tcl``). It was not run again,
because sign-off's timing run, which the ECO needs, had already run twice
for this layout.

Open points
-----------

* Hold at FF is +5.3 ps against the 6 ps kept for the chip's flat timing.
  The ECO's fix above is committed but not yet run; the next ``make eco``
  runs it with a new timing run of sign-off.

* Pins. The pin placer runs after a first global placement, and the
  rebuild of the 1.2 sources (commit ``08842b1``, before any change here)
  already placed the ports in another order than the release 1.2 layout:
  946 of 994 pins moved. This run keeps the rebuild's pins exactly, but
  not release 1.2's.
* D pins. 906 of the hold cells are on D pins, half of them behind the
  primitive inputs (run s12c3). No tree setting that we tried reduced
  them at global route.
* Not run: the whole sign-off command, so the structure check with the
  lockup latches (which needs an ``[[allow]]`` entry), equivalence, the
  gate-level simulations and the clock checks were not run. The insertion
  check in ``shift``, the views and the self-tests were not run either.
