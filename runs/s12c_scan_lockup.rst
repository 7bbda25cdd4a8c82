s12c2: scan order by clock group, with lockup latches
=====================================================

After s12c1 the tree stage still padded 344 scan inputs, and global route
436. We took every hold cell out of the tree stage's database and listed
the ends that then missed the 2 ps margin at the fast corner, with the
leaf net and clock group of both flops (a group is the flops behind one
clock gate, or the ungated flops of one clock):

.. list-table::
   :header-rows: 1

   * - shift link
     - ends under 2 ps
   * - from one group to another
     - 240
   * - between two leaves of one group
     - 9
   * - from a ``scan_in`` port
     - 32

A typical one, 1.5 um long, from a lane's output stage into its skid
stage, where the two leaves share four levels of the tree:

::

    scan -22.4 u_lane_gen[1].u_lane.entry[19]/QN -> u_lane_gen[1].u_lane.skid[19]/SI
         launch clknet_leaf_3__032311_ (u_out_gate)  192.1 ps
         capture clknet_leaf_6__032315_ (u_skid_gate) 208.7 ps

Cause
-----

The reorder after the tree (``flow/scan_reorder.tcl``) took the leaves in
the order that the stitched chain first met them, so a chain stepped from
group to group at every leaf whose neighbour hung below another gate.
Gated branches end up to 25 ps apart at the fast corner, and with the 5%
derates on the uncommon part of the tree most such links missed hold.

Fix
---

Each chain keeps its flops, ends and ports. Its flops are taken group by
group in the order that the chain first meets the groups, and inside a
group leaf by leaf. A link that leaves its group goes through a lockup
latch, ``DLLx1_ASAP7_75t_L`` named ``scan_lockup_<N>``, on the launching
flop's own leaf net. DLLx1 is open while its clock is low (its Liberty
gives ``enable : "!CLK"``), so it takes the launched bit at the falling
edge and the next flop reads it at the following rising edge: the link
gains half a period against any skew. On the inverted clock the latch
would be open at the launching edge and pass the new bit at once, so it is
not used that way. The latch is not a shift stage, and chain lengths stay
as they were.

``scripts/check_scan.py`` traces chains through the latches, and the shift
simulation on the global-route netlist passed: 31 chains of 868 or 869
flops on ``core_clk``, one of 499 on ``reg_clk``, every chain returned its
pattern after exactly its length, 1,125 cycles (952 s).

.. list-table::
   :header-rows: 1

   * - figure (global route, flow's estimate)
     - s12c1
     - s12c2
   * - hold cells, SRAM / SI / D / other
     - 3 / 436 / 568 / 58
     - 3 / 79 / 608 / 31
   * - hold cells in all
     - 1,046
     - 703
   * - lockup latches
     - none
     - 527
   * - scan links moved after the tree
     - 14,537
     - 15,235
   * - setup, hold (ps)
     - +8.3, +2.3
     - +7.4, +2.5
   * - gcell edges over the adjusted capacity
     - 24
     - 16

Of the 79 cells left on scan inputs, 68 sit between a ``scan_in`` port
and its chain's first flop. In ``func`` those ports are timed from the
mean clock arrival with a minimum delay of 0, and the first flop's clock
is derated late, the same as for the primitive inputs (run s12c3). The
other 11 lie on links between leaves of one group.

The latches add 527 cells of 0.22 um2 each, and the D-pin count rose by
40 because the tree stage's repair pads in another order. The sign-off
command's structure check fails on a latch unless it is listed under
``[[allow]]``; the configuration needs::

    [[allow]]
    what = "latch"
    names = ["scan_lockup_*"]
    reason = "lockup latches between the clock groups of a scan chain, open while the launching clock is low"

Not run: the sign-off command's structure, equiv and gatesim checks on a
layout with the latches, and a self-test case of the shift check with a
latch in the wrong place.
