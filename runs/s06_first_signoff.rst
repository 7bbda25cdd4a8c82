s06: first full sign-off
========================

s06a: the layout of r03
-----------------------

The first full ``signoff run`` judged the routed layout of r03 (synthesis
at medium effort, flow WNS -9.7 ps). It took 8,291 s at ``-j 2``, and 25
checks passed, among them DRC, LVS, routing, clocks, gate-level
simulation, equivalence, crossings and the power grid. Four failed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.000973 ns, u_walk.column_multiples[64]$_DFF_P_/QN to u_lane_gen[0].u_lane.skid_valid$_DFFE_PP_/D
            fail hold/func/FF: -0.006846 ns, core_rst_n to u_core_rst.port_reset$_DFF_P_/D; 36 of 59760 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.4043 % (at most 3), 30.8 mV at u_bank_gen[6].u_bank.u_head.u_ram (221.222, 190.368)
            fail drop/VSS: 4.1981 % (at most 3), 29.4 mV at u_bank_gen[3].u_bank.u_head.u_ram (221.222, 67.392)
    ERROR record       runs/signoff.csv has no row for newquay_bin

    PASS  drc          3 of 3 items passed
            note: the deck ran on 177 of the die's 884 windows
            note: 91601 markers lie in 14 rules that stock blocks break too, and are not judged

Fixes, each on the flow:

* Setup: synthesis at high effort with a 10% late derate (runs/s04).
* Hold: the repair after routing pads hold to 6 ps, since sign-off read up
  to 7 ps less hold at the fast corner than the flow's repair.
* Port buffers: the scan chains ended on a flop's QN wired straight to
  ``scan_out``, and repair had taken out the buffers of half of them.
  Each chain's output now has a buffer of its own that repair may not
  remove.
* Static drop: the worst points were the head macros. Sign-off feeds a
  macro's power at its centre, on its M4 rails, and the core's M5 straps
  crossed each head only every 5.4 um. A grid of the heads' own puts M5
  straps every 1.35 um over them.

s06b: the layout of commit 7608b0a
----------------------------------

The full run on the fixed layout was killed by the machine's memory
limit once two full runs and CI ran together, after the power check. The
checks that it had finished, and the runs with ``--only`` that followed,
give:

.. list-table::
   :header-rows: 1

   * - check
     - s06a (r03)
     - s06b (7608b0a)
   * - slack
     - setup -0.97 ps, hold -6.8 ps (FF)
     - pass: setup +12.4 ps, hold +1.6 ps
   * - electrical
     - 16 scan outputs without a buffer
     - pass, 13 of 13
   * - ir
     - VDD 4.40%, VSS 4.20%
     - VDD 3.40%, VSS 3.54%
   * - power
     - 261.0 mW
     - 259.3 mW
   * - synthesized cells
     - 120,170
     - 117,325
   * - lvs, placement, grid, equiv, crossings, macros, corners, clocks, bench
     - pass
     - pass

The static drop is still over the 3% limit at the head macros
(``u_bank_gen[3]`` and ``[4]``). With the rails of the heads now short,
the path left is the one M6 strap of each net that crosses a 6 um tall
head on its way to M7. The figures above and the run table name the
runs; checks not listed for s06b are in ``signoff/pending`` or the
README.

s07: M6 over the head macros
----------------------------

The heads' own grid now also has M6 straps every 1.35 um, joined to the M7
straps that cross each head, and its halo is 0.5 um above and below, so
that the core's M5 straps still reach the rails of the rows next to a
head (with 2 um, pdngen left one rail beside each head with no via over
two strap pitches). ``signoff run --only ir`` on that layout:

::

    PASS  ir           2 of 2 items passed, 1254 s
    Percentage drop  : 2.23 %   (VDD, 15.6 mV)
    Percentage drop  : 2.12 %   (VSS, 14.8 mV)

The flow's figures stayed met (setup +1.7 ps, hold +6.1 ps by the flow's
repair, no router violation). Only the ir check of sign-off has judged
this layout. The other checks were judged on s06b, whose layout differs
from it in the supply straps over the eight head macros and in the
placement and routing that followed.
