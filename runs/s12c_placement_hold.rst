s12c1: hold cells from the placement stage
==========================================

Release 1.2's final layout holds 2,726 hold delay cells, 663 of them on
SRAM inputs. We rebuilt the 1.2 sources at ``NUM_CORES=6`` (run s12c0)
and counted the cells named ``hold<N>`` after each stage, split by what
they feed as ``make clock-taps`` splits them. The placement stage already
held 430 of them, 429 on SRAM inputs:

::

    [INFO RSZ-0046] Found 429 endpoints with hold violations.
         0 |  0 |  0 |  0 | +0.0% | -11.689 | -3214.312 | u_bank_gen\[4\].u_bank.g_half\[1\].u_tail.u_ram/wd_in[7]
    [INFO RSZ-0032] Inserted 430 hold buffers.

Cause
-----

The setup repair of the placement stage (``flow/place.tcl``) pads the hold
misses that it sees, also with ``-setup`` alone and with the negative hold
margin that the script gave it. Under ideal clocks the SRAMs' 50 ps of
input hold misses at every write pin. The tree stage then taps each
macro's clock about 45 ps ahead of its writing flops, which meets that
hold, but the cells stayed. With all hold cells taken out of the tree
stage's database, only 17 SRAM inputs missed hold at the fast corner.

Fix
---

After the setup repair, the placement hook takes out the cells that the
repair named ``hold<N>``, before the detailed placement. The tree stage
pads hold with the clock that it built.

.. list-table::
   :header-rows: 1

   * - figure (global route, flow's estimate)
     - s12c0 (1.2 sources)
     - s12c1
   * - hold cells, SRAM / SI / D / other
     - 475 / 424 / 667 / 82
     - 3 / 436 / 568 / 58
   * - hold cells in all
     - 1,632
     - 1,046
   * - setup, hold (ps)
     - +7.1, +2.3
     - +8.3, +2.3
   * - gcell edges over the adjusted capacity
     - 28
     - 24
   * - core_clk latency at SS, tree stage (ps)
     - 265.8 to 290.7
     - 262.7 to 290.5

The D-pin count fell too, because the tree stage's repair no longer works
around the placement's cells. The SRAM taps' leads at the tree stage are
unchanged (35 to 78 ps). Run s12c1 includes the spare-flop change of run
s12c4, which adds two flops to one cluster and changed no figure here.

Not run: routing and sign-off on this change alone. The figures are the
flow's own at global route.
