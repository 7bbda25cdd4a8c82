p15: scan chains stitched by location
=====================================

The scan flops were swapped in at the floorplan, but each SI read its own
flop's QN and ``scan_out`` was tied low. We stitched the 32 chains in a
placement hook, ``flow/scan_chains.tcl``, and placed the scan ports above
the chain ends. The flop counts set the split: 26,927 flops on
``core_clk`` and 497 on ``reg_clk`` give 31 chains of 868 or 869 flops
and one of 497. The constraints time chains 0 to 30 on ``core_clk`` and
chain 31 on ``reg_clk`` to match.

Where to stitch
---------------

We first stitched on the placement without pins, before the pin placer,
so that it would put the scan ports at the chain ends. Global placement
then started again from the centre and moved the median flop 29 um, so
the order no longer fitted the placement. The chains took 96 mm of the
wire and the global route overflowed on 3,834 tracks, most of them on M6.
Stitching on the final global placement, with the ports then placed above
the ends, brought the overflow back to within 22 tracks of p14.

.. list-table::
   :header-rows: 1

   * - run
     - stitched on
     - WNS (ps)
     - TNS (ps)
     - scan links (mm)
     - links over 50 um
     - route wirelength (mm)
     - overflow
   * - p14
     - not stitched
     - +0.1
     - 0
     - none
     - none
     - 1,849
     - 531
   * - p15a
     - placement without pins
     - -11.6
     - -167
     - 96
     - 142
     - 1,981
     - 3,834
   * - p15
     - global placement
     - -0.3
     - -0.3
     - 67
     - 40
     - 1,936
     - 553

Scan links are measured between cell origins on the placed layout. Repair
gave ``scan_en`` a tree of 731 buffers and inverters in 18 levels, with
at most 68 loads on a net, and it reaches every SE pin of the 27,424 flops
and 80 clock gates.

Shift simulation
----------------

``make check-scan`` traces each chain in the placed netlist and shifts
1,124 random words through all of them. In its first run 22 chains came
out up to 37 cycles short. A gated clock is derived a simulation step after
its root, so a flop behind a gate took the bit that the ungated flop
before it had just taken. The cell model copies now give the flop output
a 1 ns delay, and every chain returned the pattern after exactly its
length, inverted for the 20 chains of odd length. The simulation keeps the
29,115 cells that drive SI, SE, CLK and ``scan_out``. It took 758 s in CI,
most of it in compiling the model. The self-test broke chain 5 at its
middle flop, and 346 of the 691 cycles compared came out wrong.

Equivalence proved on the stitched layout in 40 s. The early sign-off
passed. Hold in shift mode is not yet repaired, because the flow runs the
functional constraints only, and the shift simulation has no delays.
