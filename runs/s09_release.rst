s09: clean rebuild and release sign-off
=======================================

s09a: clean rebuild of commit 74c4ff4
-------------------------------------

A fresh clone of commit ``74c4ff4``, with an empty build folder, ran
``make signoff`` alone on the machine. Synthesis and the six layout
stages took about eight minutes at eight threads and wrote the same
files as the layout of commit ``c8c1374``, which run s08b had signed off
but for the record:

.. list-table::
   :header-rows: 1

   * - file
     - against the layout of ``c8c1374``
   * - synthesized netlist
     - identical
   * - ``5_route.def``, ``6_final.def``
     - identical
   * - sign-off's extracted SPEF (SS, TT, FF)
     - identical but for the date line

So the flow repeats exactly at its pinned thread count, and no figure of
the record had to be explained. The sign-off command passed its first
eight checks (size, structure, design, placement, equiv, lvs, grid,
crossings). We stopped it after about 23 minutes, because the testbench had
gained a run since ``74c4ff4`` and the release build below had to judge
the final bench. The lock check read N/A in this run: the clone stood
where the locked limits could not be found, so nothing was compared.

s09b: release build of commit 95d8fb0
-------------------------------------

A fresh clone of commit ``95d8fb0``, placed where the locked limits are
found, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``. The layout came out identical to s09a's again
(same ``6_final.def``). The sign-off command ran at ``-j 2`` for 8,455 s
and gave SIGNOFF PASS under the release bars:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2093 s
    PASS  ir           2 of 2 items passed, 3641 s
    PASS  bench        16 of 16 items passed, 3657 s
    PASS  gatesim      24 of 24 items passed, 5848 s
    PASS  drc          3 of 3 items passed, 8378 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 92140 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 8455 s
            note: survivor 9 (all): rtl/nqb_block_alloc.sv:76: u_alloc.plenty stuck at 0 in '~plenty', in the logic of u_alloc.recall
            note: survivor 25 (all): rtl/nqb_frame_ctrl.sv:213: 'rst || frame_start' stuck at 0 as the condition of 'if (rst || frame_start) begin', in the logic of u_frame.drop_sum_q
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS newquay_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - s08b
     - s09b
   * - setup, SS
     - +9.3 ps
     - +9.3 ps
   * - hold, FF / TT / SS, both modes
     - +2.2 / +6.1 / +10.7 ps
     - +2.2 / +6.1 / +10.7 ps
   * - static drop, VDD / VSS
     - 2.23% / 2.12%
     - 2.23% / 2.12%
   * - power, workload at TT
     - 259.6 mW
     - 259.6 mW
   * - DRC, judged rules
     - 0 on 177 windows
     - 0 on 177 windows
   * - mutants, control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%
   * - bench runs
     - 11
     - 12 (``line_change`` added)
   * - record
     - failed, 8 figures missing
     - 27 of 27

The mutant of the walker's group valid is now caught by run
``line_change``. The other two survivors are the ones that the README
explains.

Own checks
----------

Every step of ``make signoff`` passed, 17 of 17, in 11,225 s from the
empty build folder to the end:

::

    PASS views (20 s)
    PASS signoff-run (8469 s)
    PASS check-views (10 s)
    PASS check-stack (10 s)
    PASS check-layers (109 s)
    PASS check-vt (11 s)
        PASS slvt_share 18.05% of 134927 cells (limit 28%)
    PASS check-insertion-func-slow (146 s)
        PASS insertion core_clk func slow max 328.6 ps (limit 380), min 234.1, mean 296.8 over 26953 pins
        PASS insertion reg_clk func slow max 323.8 ps (limit 450), min 316.5, mean 321.9 over 497 pins
    PASS check-insertion-func-fast, -typical, shift-slow, -fast, -typical
    PASS check-scan (579 s)
    PASS check-xstate (3 s)
    PASS check-floorplan-stages (108 s)
    PASS check-selftest (25 s)
    PASS check-scan-selftest (728 s)
    signoff: 0 of 17 steps failed

s09c: own checks of the final commit on the s09b build
------------------------------------------------------

After s09b, later commits blocked the cut layers in the abstract, took
the views' parasitics from the sign-off run, ran the sign-off command
before the views, added the netlist proof to ``make signoff``, added the
port-register skew to the insertion check and a cut-layer case to the
view check. None of them is an input of the sign-off command. The same
checkout was brought to commit ``7d97d19`` and ran ``make
signoff-steps`` with every step but the sign-off command, on the s09b
layout and its sign-off parasitics:

::

    PASS views (27 s)
        PASS views lef .../newquay_bin.lef: 996 pins, top layer M7, SIZE 333.234 x 257.31 um
    PASS check-views (8 s)
    PASS equiv (115 s)
        Verdict: EQUIVALENT (exit 0) ... scan_en=0 ... boxes, compared at their pins alone: 26
    PASS check-stack, check-layers, check-vt
    PASS check-insertion-func-slow (147 s)
        INFO port_skew core_clk func slow 13.2 ps at u_prim_in.skid_data[31]$_DFF_P_ (262.5 ps), mean arrival 275.7 ps
        INFO port_skew reg_clk func slow 4.2 ps at u_regs.ar_addr[5]$_DFF_P_ (298.3 ps), mean arrival 302.6 ps
    PASS check-insertion-func-fast, -typical, shift-slow, -fast, -typical
    PASS check-scan (677 s)
    PASS check-xstate (4 s)
    PASS check-floorplan-stages (114 s)
    PASS check-selftest (22 s)
        selftest views_cuts: fails as it should (FAIL views lef.*not blocked: V0)
    PASS check-scan-selftest (620 s)
    signoff: 0 of 17 steps failed

The abstract now blocks V0 to V6 as well as M1 to M7, and the view
check fails an abstract that leaves one of them open. The timing views
and the SPEF view now carry sign-off's parasitics. The insertion figures
are unchanged, and the port-register skews equal those of sign-off's own
clock check in s09b. CI on a clean clone of ``7d97d19`` with an empty
``HOME`` passed 13 of 13 checks in 24 minutes at four threads.

Hold at the fast corner by clock pair
-------------------------------------

``make hold-correlation`` timed the final layout at FF with the flow's
parasitics and with the sign-off run's, on every endpoint within 60 ps
and 30 ps of a hold miss, paths from ports left out. Every endpoint of
sign-off's table was found in the flow's:

::

    clocks             endpoints   flow worst  sign-off worst    largest loss     mean change
    core_clk>reg_clk         118      12.3 ps          5.1 ps         -9.3 ps         -6.8 ps
    reg_clk>core_clk          26      11.7 ps         16.0 ps          2.3 ps          4.0 ps
    reg_clk>reg_clk          491       9.1 ps          8.2 ps         -2.0 ps         -0.6 ps
    core_clk>core_clk      31818       8.1 ps          2.2 ps         -9.4 ps         -1.0 ps

The routed repair's margins (8 ps, and 12 ps into reg_clk) cover the
largest loss into reg_clk (9.3 ps) with 2.7 ps to spare, and inside
core_clk (9.4 ps) they leave the 2.2 ps that sign-off reads. The margins
stay as they are, and this table is the figure to read again after any
change of the routed repair.

Not checked
-----------

* DRC ran on the command's sample of 177 of 884 windows.
* The SRAM figures rest on the macros' typical-only views and are
  estimates, and sign-off counts the SRAMs' power twice (their Liberty
  power and the specification's estimate), so power and drop are high.
