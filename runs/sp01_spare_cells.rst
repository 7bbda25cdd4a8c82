sp01: spare cells in the base layers
====================================

Release 1.1 rebuilds the base layers with spare cells for a later
metal-only ECO. ``flow/spares.tcl`` makes them at the start of the
placement stage's repair hook, on the legal placement, and the detailed
placement after the repair fits them in. The RTL, outline, pins and
constraints are those of release 1.0.

The script counts 127,974 cells for the units (registers by name, every
other cell with the register or SRAM that its output reaches through the
fewest gates) and 1,919 cells for none, mostly the scan enable's buffer
tree and the output port buffers. It made 93 clusters of 14 cells:

.. list-table::
   :header-rows: 1

   * - units
     - cells
     - clusters
   * - ``u_setup``
     - 18,953
     - 14
   * - ``u_queue``
     - 16,029
     - 12
   * - ``u_walk``
     - 15,072
     - 11
   * - ``u_bank_gen[0]`` to ``[7]``
     - 5,886 to 6,357 each
     - 4 or 5 each, 34 in all
   * - ``u_lane_gen[0]``, ``[1]``
     - 7,172 and 6,818
     - 5 each
   * - ``u_axi``
     - 7,192
     - 5
   * - ``u_xbar``
     - 3,303
     - 3
   * - ``u_frame``, ``u_regs``, ``u_prim_in``, ``u_alloc``
     - 1,563, 1,676, 1,112, 867
     - 1 each

On a scratch copy of the placement the clusters moved 0.7 um on average
and 1.6 um at most in legalisation. A first version stood each cluster on
the cell nearest to the mean of its share, which put the register
block's cluster beside the queue's upper macro, about 20 um south of its
registers.
Each cluster now stands in the densest 10 um square of its share.

The spare flops added 184 sinks to ``core_clk`` (27,111) and 2 to
``reg_clk`` (499) in the tree builder's report. The layout ran from
synthesis to GDS in 9 minutes 54 seconds at ``NUM_CORES=4``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (s09b)
     - with spares (sp01)
   * - setup after placement
     - +14.9 ps (this session, without spares)
     - +9.5 ps
   * - setup, hold after routing (flow's extraction)
     - +1.3 ps, +4.0 ps (s08, the same layout)
     - +6.5 ps, +8.1 ps
   * - global route overflow
     - 33 gcell edges
     - 26 gcell edges
   * - router DRC
     - 0
     - 0
   * - cells without taps, fill and decap
     - 134,927
     - 137,518 (1,302 spares)
   * - cell area (sign-off's placement check)
     - 20,471 um2
     - 20,768 um2
   * - SLVT share
     - 18.05%
     - 15.35%
   * - insertion at SS, ``core_clk``, ``reg_clk``
     - 328.6 ps, 323.8 ps
     - 317.0 ps, 276.6 ps
   * - skew at the port registers at SS, ``core_clk``, ``reg_clk``
     - 13.2 ps, 4.2 ps
     - 21.4 ps, 2.1 ps

The spares are 0.95% of the final cells and 1.11% of the 117,351
synthesized cells.

The insertion delay and port skew come from ``make check-insertion`` on
the parasitics of a sign-off ``--only parasitics`` run, in ``func`` at the
slow and fast corners (fast: 215.8 and 183.8 ps). The spare flops count
among the registers of the mean arrival. The tree is a new build, so the
integration notes' clock table, which gives release 1.0's figures, must
be measured again for release 1.1. The larger skew at the core clock's
port registers is at ``u_prim_in.out_data[8]``, 21.4 ps early.

These passed on the final layout: ``make check-floorplan-stages``,
``check-vt``, ``check-stack``, ``check-layers``, ``check-floorplan-test``,
``check-scan`` (32 chains, every scan flop, 1,125 cycles),
``check-scan-selftest``, ``check-selftest``, ``equiv`` (the routed
netlist against the RTL in 71 s), ``spare-list``, ``views`` and
``check-views``, and the sign-off command's ``equiv``, ``structure``,
``design`` and ``placement`` checks, each run alone.

The floorplan check failed at first on the spare flops, because its scan
rule took every plain flop for one left out of the chains. It now counts
flops named ``spare_c*_dff_*`` of cell ``DFFHQNx1`` apart, and two new
cases hold it: a spare flop passes, and a plain flop or a flop with a
spare's name and another cell fails.

The ``--only parasitics`` run (4,123 s at ``-j 1``) passed, and its
timer sessions wrote reports in every mode and corner. Their worst paths
read setup +15.2 ps at SS and hold +2.6 ps at FF in ``func`` (release 1.0:
+9.3 and +2.2 ps), and the same hold in ``shift``. These are read from
the reports, not a verdict of the slack check.

Not run: the full sign-off command (slack, clocks, electrical, DRC, LVS,
IR and the benches on the netlist), the insertion check in ``shift``, and
CI's route check. Slack therefore rests on the flow's own figures above.
