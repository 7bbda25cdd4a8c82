p05 and p06: M6 over the bank array
===================================

Run p05 placed the two-lane netlist (120,018 cells) in an outline sized
from the netlist (329.0 x 253.0 um core, 58.0% at the start). Global
routing of the placement gave:

::

    Layer   Resource   Demand   Usage   Overflow
    M4      1487036    488983   32.88%     267
    M6      1403904    564928   40.24%    2549
    Total   9733652   2885937   29.65%    3871
    Tightest area (204.1, 83.2) (206.3, 85.5) um: 133%; 2.5% of the die above 100%

Diagnosis
---------

Two thirds of the overflow was horizontal, in a strip at x = 200 to 220 um
from y = 60 to 180 um. That is the pin edge of banks 2 and 6, where channel
1 begins. Over the array M6 is the only horizontal layer, and at that edge
it carries the row's flush bus from channel 0, the crossbar's entries for
banks 2, 3, 6 and 7, and the escape of bank 2's and 6's own pins. The gap
between the rows, 10 um with 2 um keep-outs, gave those routes too little
room below M6.

Fix
---

The rows moved 20 um apart, so that routes east can leave M6 and cross the
array between the macros on M2 to M4.

.. list-table::
   :header-rows: 1

   * - run
     - row gap (um)
     - overflow
     - M6 overflow
     - die above 100%
     - WNS (ps)
     - TNS (ns)
   * - p05
     - 10
     - 3,871
     - 2,549
     - 2.5%
     - -94
     - -4.4
   * - p06
     - 20
     - 2,260
     - 1,461
     - 2.0%
     - -130
     - -50.5

The overflow fell by 42%. Timing got worse in p06, all of it in bank 5's
merge slice (362 endpoints, from ``m_count`` to ``o_slots``), with input
slews up to 209 ps on short nets. Setup repair had reached -41 ps before
legalisation, and the detailed placer then moved cells up to 39.9 um in the
crowded channel. Run p07 repairs on the legal placement instead.

The remaining overflow is still over the limit for detailed routing. The
next steps are a wider gap between the two pairs of a row, which is where
the through traffic meets bank 2's and 6's pins, and fewer M6 straps over
the array if the drop allows it.
