p01: first placement at full size
=================================

The first placement took the four-lane netlist of run s02 (155,647 cells,
33,011 flops swapped to scan flops) through floorplan, macro placement,
power grid and placement at a density of 0.55. The floorplan check passed
on the outline (344.5 x 265.1 um core, 58.77% at the start), keep-outs,
pin sides and orientation.

Worst setup slack at the slow corner, placement wires, ideal clocks:

::

    u_bank_gen[2].u_bank.s2_eof -> u_bank_gen[2].u_bank.o_index[4]      -271.0
    u_bank_gen[2].u_bank.s1_line[1] -> u_bank_gen[2]...u_tail.u_ram/ce_in -251.5

Diagnosis
---------

The path had 14 stages and went back and forth between y = 102 and y =
260 um, although bank 2's macros end at y = 130. Bank 2's slice had spilled
out of its channel into the north row's channel and the north margin. Each
channel then held two slices of about 1,000 um2 in 30 um of rows, which
at a target density of 0.55 could take only about 1,500 um2. The drivers
of the tail macros' inputs sat above and below the macro column instead
of in the channel.

Fix
---

The placement density went to 0.68, so that a channel holds both of its
slices, and the floorplan step got the list of barred cells before it
resizes (it had put in 17,931 INVxp33 cells, which the platform bars).

.. list-table::
   :header-rows: 1

   * - run
     - density
     - WNS (ps)
     - TNS (ns)
     - worst endpoints
   * - p01
     - 0.55
     - -271
     - -115.8
     - bank 2 slice, spread over 150 um
   * - p02
     - 0.68
     - -139
     - -47.9
     - lane ``entry_valid``, crossbar, write master

Unchecked: no global route was run on p01 and p02.
