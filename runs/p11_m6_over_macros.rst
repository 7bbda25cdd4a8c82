p11 and p12: M6 straps over the macros
======================================

After p10 most of the overflow was on M6 (1,580 of 2,142 tracks), at the
pin edges of the inner bank columns where through traffic crosses the
array. Over the SRAMs M6 is the only horizontal layer, and the power grid
took 9.5% of its tracks there with straps at the M5 pitch.

Both runs start from the netlist of p10 (120,200 cells) and change only the
M6 straps over the macros, after the grid is built.

.. list-table::
   :header-rows: 1

   * - run
     - M6 straps over the macros
     - overflow
     - M6 overflow
     - die above 100%
     - WNS (ps)
     - TNS (ps)
     - drop VDD / VSS (estimate)
   * - p10
     - all (5.4 um)
     - 2,142
     - 1,580
     - 1.0%
     - +10.4
     - 0
     - 2.70% / 2.51% (p05)
   * - p11
     - none
     - 1,185
     - 924
     - 0.5%
     - +13.5
     - 0
     - 14.72% / 14.72%
   * - p12
     - one in four (21.6 um)
     - 1,357
     - 1,010
     - 0.6%
     - -1.7
     - -5.2
     - 2.52% / 2.96%

Diagnosis
---------

With no M6 over the macros (p11) the overflow halved, but the drop went to
14.7%, all of it at the SRAMs (0.597 V at every tail macro). Their M4 rails
then reached M6 and M7 only through the M5 straps, up to 47 um of 0.12 um
M5, instead of through the via stacks every 5.4 um.

Fix
---

Every fourth M6 strap stays over the macros (p12), so that the M5 runs are
at most 21.6 um. That keeps most of the routing gain and brings the drop
back under 3%. The setup slack of -1.7 ps is within the noise of placement.

Unchecked
---------

The drop is an estimate (cells at an input activity of 0.1, typical
corner, the specification's SRAM power) with only 0.04 points of margin
on VSS. Sign-off's figure at the workload's activity decides. If it fails,
the next step is wider M5 straps over the macros, not more M6.
