s08: full sign-off of the final layout
======================================

s08a: the layout of commit f67771e
----------------------------------

The full ``make signoff-steps`` ran alone on the machine at ``-j 2``. The
views were written, and the sign-off command passed every check that it
finished but one, until it was stopped in DRC (64 of 177 windows done)
to make room for the fixed layout below:

::

    PASS  lvs          7 of 7 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 830 s
    PASS  electrical   13 of 13 items passed, 2146 s
    FAIL  slack        34 of 36 items passed, 2155 s
            fail hold/func/FF: -0.001139 ns (at least 0), u_frame.prims_discarded[16]$_DFF_P_/QN to u_regs.core[16]$_DFF_P_/D; 2 of 59760 endpoints miss, by 0.001492 ns in all
            fail hold/shift/FF: -0.001139 ns (at least 0), u_frame.prims_discarded[16]$_DFF_P_/QN to u_regs.core[16]$_DFF_P_/D; 2 of 87264 endpoints miss, by 0.001492 ns in all
    PASS  ir           2 of 2 items passed, 2755 s
    PASS  clocks       16 of 16 items passed, 4232 s
    PASS  gatesim      22 of 22 items passed, 5055 s

Lock, size, structure, design, placement, parasitics, corners, grid,
power, rtl, coverage, crossings, bench, macros, constrained and sdc passed
as well. Mutants, routing, exceptions, DRC and the record had not
reported when the run was stopped.

Cause
-----

The flow's routed repair had padded hold to 6 ps with the router's own
extraction, which read +6.4 ps on the failing path. We timed the final
layout at the fast corner twice in one session, once with the flow's
parasitics and once with the sign-off run's, and compared the 3,571
endpoints that both list among their worst 3,000 a clock group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - sign-off minus flow, worst
   * - captured by reg_clk from core_clk (``u_regs.core``)
     - 987
     - -10.2 ps
   * - all others
     - 2,584
     - -7.0 ps

On the failing path the launch clock and the data agree within 1 ps. The
register clock reaches ``u_regs.core[16]`` 6.6 ps later in sign-off's
parasitics (213.0 against 206.4 ps), nearly all of it in the last two
stages of the tree, which drive 12 and 44 sinks. The two clock trees share no path, so nothing cancels the
difference. Setting the platform's via resistances on the cut layers
before the router's extraction changed no figure. The two SPEF files
also split the same tree nets into different RC networks (65 against 106
resistors on the net that feeds the leaf), and we did not isolate the
cause further.

Fix
---

``flow/route_margins.tcl`` sets the routed repair's margins from these
readings: hold to 8 ps everywhere, and 4 ps more hold uncertainty from
core_clk into reg_clk during the repair, so that those paths are padded
to 12 ps of the router's slack. The SDC's 8 ps is put back after the
repair. The route stage was redone from the same global route:

.. list-table::
   :header-rows: 1

   * - figure
     - f67771e
     - with the margins
   * - hold delay cells in the final layout
     - 2,109
     - 2,467
   * - routed repair's own setup / hold (ps)
     - +1.7 / +6.1
     - +1.7 / +8.1
   * - ``make check-route``, full extraction, setup SS / hold FF (ps)
     - +1.3 / +1.6
     - +1.3 / +4.0
   * - router violations
     - 0
     - 0
   * - sign-off setup / hold (``--only slack,electrical``)
     - see s08a
     - +9.3 / +2.2 ps, 36 of 36 items, electrical 13 of 13

s08b: the layout with the new margins
-------------------------------------

The full ``make signoff-steps`` then ran alone on the layout of commit
``c8c1374`` (6,962 s for the sign-off command at ``-j 2``). Every check
passed but the record, which failed only because eight figures that the
command now writes had no row in ``runs/signoff.csv`` yet:

::

    PASS  slack        36 of 36 items passed, 1946 s
    PASS  ir           2 of 2 items passed, 2244 s
    PASS  gatesim      22 of 22 items passed, 4927 s
    PASS  drc          3 of 3 items passed, 6900 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 92140 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6946 s
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, entries_per_lane_kcycle, excepted_endpoints and 3 more
    SIGNOFF FAIL newquay_bin (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - s08b
   * - setup, func SS
     - +9.3 ps (``u_setup.s2_ax_mid[18]`` to ``u_setup.s3_c[40]``)
   * - hold, FF, both modes
     - +2.2 ps (``u_bank_gen[2]`` out slot to a tail macro's write data)
   * - hold, SS and TT
     - +10.7 ps and +6.1 ps
   * - static drop
     - 2.23% VDD, 2.12% VSS
   * - power, workload at TT
     - 259.6 mW
   * - DRC
     - 0 violations in the judged rules, on 177 sampled windows
   * - mutants
     - 27 of 30, 20 of 20 in control
   * - coverage
     - 100% of lines, 99.7% of branches

The figures were then written with ``signoff run --only
size,placement,routing,constrained,exceptions,bench,goals,slack,power
--record`` on the same layout, which gave the same values (19 figures
written), and the record is committed with this note. No full run has
been made with that record, so SIGNOFF PASS has not been seen. The
project's own checks in the same ``make signoff-steps`` all passed: views,
stack, layers, SLVT share (18.05% of 134,927 cells), insertion delay in
both modes at three corners (core_clk 328.6 ps and reg_clk 323.8 ps at
SS), scan shift, four-state check, floorplan at three stages and the
self-tests.
