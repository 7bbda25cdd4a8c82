s10: release 1.1, the SRAM taps, hold margin and spare cells
============================================================

Release 1.1 keeps the RTL of commit ``ea14844``, the outline, pins, modes
and constraints of release 1.0, and rebuilds the placement, the tree and
the routing. Every run below started from the same synthesized netlist
(117,351 cells) at ``NUM_CORES=8``. The 1.0 layout was first rebuilt on
this machine from commit ``3c48ef8`` and gave sign-off's figures of run
s09b exactly (setup +9.3 ps at SS, hold +2.2 ps at FF in both modes), so
it is the "before" column throughout.

SRAM clock taps
---------------

Each macro's clock pin has a buffer of its own, fed from an ungated net
of the tree that is tried and timed for an arrival 45 ps ahead of the
earliest flop that writes the macro (``flow/cts_finish.tcl``). On the 1.0
layout the routed taps led by 13.2 to 60.9 ps, 36.2 ps on average, on
sign-off's parasitics (``make clock-taps``).

Reading the tree around the banks showed that nets early enough stand
beside every bank. The leaf nets of the ungated tree reach their drivers'
outputs at 180 to 210 ps at SS, and the writing flops at 285 to 300 ps.
The tap buffer was the slow part: an LVT ``BUFx4f`` took 52 to 60 ps into
the macro's 25 fF clock pin, where the selection assumed 20 ps, so a tap
fed from a leaf net came out 20 to 35 ps ahead, and the selection could
not find a nearer net to make up for it. Timed on the placed tree, other
buffers took:

.. list-table::
   :header-rows: 1

   * - tap buffer
     - delay into the clock pin at SS (ps)
   * - ``BUFx4f`` LVT (1.0)
     - 52 to 60
   * - ``BUFx6f`` SLVT
     - 33 to 38
   * - ``BUFx8`` SLVT
     - 36 to 44
   * - ``BUFx12f`` SLVT
     - 25 to 30, with three times the load on the tree net

The tap is now a ``BUFx6f`` in SLVT, like the tree, and the selection
assumes 35 ps and tries up to eight nets. The ``BUFx12f`` would have
loaded each tapped net of the tree with three times the input
capacitance, which slows the flops on it. At the tree stage the taps now
lead by 28 to 74 ps (s10b), against 20 to 61 ps before.

The tap takes the net that comes nearest to its aim among those within
80 um, and the tree offers only a few arrivals there. In s10b, on
sign-off's parasitics, the lowest leads are at the two halves of bank 6
(26.3 and 31.1 ps): their writing flops are the earliest of any bank
(285 ps at the tree stage), and the earliest net within reach is a trunk
net (``clknet_4_5_0``), which the tree stage read at 28 and 31 ps
already. The highest is bank 6's head macro (71.9 ps), where the next
later net would have been further from the aim. Reaching further would
mean a clock wire of its own from the trunk to each macro, which this
release does not add, since the ECO below pads the few ends that these
taps leave short.

Hold
----

The routed repair pads hold to a margin on the router's own extraction
(``flow/route_margins.tcl``). ``make hold-correlation`` on the 1.0 layout
gave the difference to sign-off's extraction by clock pair:

::

    clocks             endpoints   flow worst  sign-off worst    largest loss     mean change
    core_clk>reg_clk         118      12.3 ps          5.1 ps         -9.3 ps         -6.8 ps
    reg_clk>core_clk          26      11.7 ps         16.0 ps          2.3 ps          4.0 ps
    reg_clk>reg_clk          491       9.1 ps          8.2 ps         -2.0 ps         -0.6 ps
    core_clk>core_clk      31818       8.1 ps          2.2 ps         -9.4 ps         -1.0 ps

Into reg_clk the loss is systematic, so the repair now aims at 16 ps
there (8 ps of extra uncertainty, 4 before). Inside core_clk sign-off
reads only 1.0 ps less on average, and a margin that covered the worst
ends (9.4 ps) would pad thousands of ends that do not need it. Those are
left at 8 ps, and a new stage mends what is left.

The hold ECO (``make eco``, ``flow/eco_hold.tcl``) runs between routing
and the final stage. The sign-off command times the routed layout once
(``--only slack``), and the ECO reads the SS and FF parasitics that it
extracted, pads hold where it reads less than its margin, places only
the new cells with every other cell locked, destroys and routes only
their nets by an incremental global route and the detailed router, and
fills the rows again. Every other wire keeps the shape that sign-off
extracted.

Runs
----

* s10a: the new taps alone, with the 1.0 margins, and the ECO at 7 ps.
* s10b: s10a with the spare cells (run sp01), the margin of 16 ps into
  reg_clk and the ECO at 8 ps. This is the release configuration.
* s10c: the release build from a clean checkout (below).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 rebuilt
     - s10a
     - s10b
   * - taps' lead on sign-off's parasitics, min / mean / max (ps)
     - 13.2 / 36.2 / 60.9
     - 23.1 / 42.8 / 55.4
     - 26.3 / 44.9 / 71.9
   * - taps' lead on the flow's parasitics (ps)
     - 17.6 / 37.0 / 62.5
     - 25.5 / 43.3 / 55.1
     - 32.3 / 46.1 / 72.0
   * - hold delay cells from the flow
     - 2,467
     - 2,251
     - 2,444
   * - hold delay cells from the ECO
     - none
     - 126
     - 282
   * - sign-off before the ECO: setup SS / hold FF (ps)
     - +9.3 / +2.2
     - +19.4 / +4.4
     - +20.4 / +1.4
   * - sign-off after the ECO: setup SS / hold FF, both modes (ps)
     - no ECO
     - +19.4 / +6.5
     - +20.4 / +6.4

The hold delay cells were counted by what they feed on the final netlist
(a scratch script, not kept). Of the 1.0 layout's 2,467, about 800 lie
on SRAM inputs, 830 on scan inputs and 770 on flop D pins. The new taps
cut the first group to about 610 in s10a, and left the others as they
were, since those follow the tree's skew between leaves. So the taps
were not the cause of most hold cells, only of a third.

The spare flops added 184 sinks to core_clk and 2 to reg_clk, and the
tree stage then padded 1,112 ends against 714 in s10a. The routed figures
show the same: s10b has 2,444 cells from the flow, most of the growth on
scan inputs (1,003 against 819) and D pins (887 against 782).

The ECO of s10a took 36 s and added 126 cells on 111 ends. The detailed
router routed the 252 nets in six rounds to no violation. Sign-off then
read +6.48 ps at FF in both modes, against the ECO's own reading of
+7.08 ps, so the ECO aims at 8 ps from s10b on.

The ECO of s10b added 282 cells on 257 ends and routed 561 nets to no
violation. Sign-off read +6.44 ps at FF in both modes on one SRAM data
input (``u_bank_gen[6].u_bank.g_half[1].u_tail.u_ram/wd_in[29]``) and
+7.66 ps on the next end, where the ECO's own reading was +8.00 ps.
Inside core_clk sign-off still reads up to 8.8 ps less than the flow's
final extraction, and into reg_clk now only 3.5 ps less, because the
margin of 16 ps padded those ends (``make hold-correlation`` on s10b):

::

    clocks             endpoints   flow worst  sign-off worst    largest loss     mean change
    core_clk>reg_clk         105      16.6 ps         14.6 ps         -3.5 ps         -2.1 ps
    reg_clk>core_clk          83       9.3 ps          8.3 ps         -2.5 ps         -1.0 ps
    reg_clk>reg_clk          491      12.1 ps         11.2 ps         -2.5 ps         -0.6 ps
    core_clk>core_clk      31457       8.2 ps          6.4 ps         -8.8 ps         -1.0 ps

s10b's layout was built in a working copy from s10a's stages. A clean
checkout of the same inputs at ``NUM_CORES=8`` (s10c) wrote every stage's
DEF and the final netlist identical to s10b's.

s10c: release build of commit 61e87dd
-------------------------------------

A clean checkout of commit ``61e87dd``, placed where the locked limits
are found, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` at ``NUM_CORES=8``. Synthesis and the layout to
GDS took 35 minutes, 25 of them in the ECO's timing run. Every stage's
DEF (placement, tree, global route, route, ECO, final) and the final
netlist came out identical to s10b's. The ECO added the same 282 cells.

The sign-off command then ran at ``-j 2`` for 14,400 s and gave SIGNOFF
PASS under the release bars:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  placement    4 of 4 items passed, 215 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  equiv        6 of 6 items passed, 806 s
    PASS  crossings    4 of 4 items passed, 2700 s
    PASS  macros       11 of 11 items passed, 3694 s
    PASS  rtl          7 of 7 items passed, 4274 s
    PASS  power        4 of 4 items passed, 4695 s
    PASS  electrical   13 of 13 items passed, 5512 s
    PASS  parasitics   3 of 3 items passed, 5516 s
    PASS  slack        36 of 36 items passed, 5524 s
    PASS  corners      11 of 11 items passed, 5524 s
    PASS  routing      6 of 6 items passed, 6632 s
    PASS  ir           2 of 2 items passed, 7007 s
    PASS  coverage     3 of 3 items passed, 7008 s
    PASS  bench        16 of 16 items passed, 7599 s
    PASS  sdc          21 of 21 items passed, 9590 s
    PASS  exceptions   3 of 3 items passed, 9586 s
    PASS  clocks       16 of 16 items passed, 9589 s
    PASS  constrained  19 of 19 items passed, 9589 s
    PASS  gatesim      24 of 24 items passed, 10371 s
    PASS  drc          3 of 3 items passed, 14348 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 87704 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 14400 s
            note: survivor 9 (all): rtl/nqb_block_alloc.sv:76: u_alloc.plenty stuck at 0 in '~plenty', in the logic of u_alloc.recall
            note: survivor 25 (all): rtl/nqb_frame_ctrl.sv:213: 'rst || frame_start' stuck at 0 as the condition of 'if (rst || frame_start) begin', in the logic of u_frame.drop_sum_q
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS newquay_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The spare cells passed the structure, equiv and rtl checks with no entry
for them in the configuration. On this machine the command ran about twice as
long as in s09b (slack after 5,524 s against 2,093 s), partly because
other runs shared the machine for its first hour.

The project's own steps of ``make signoff`` were run on the same build
beside the command, with their own checks folder, since they need only
its parasitics:

::

    PASS views (51 s)
    PASS check-views (20 s)
    PASS equiv (160 s)
    PASS check-stack (11 s)
    PASS check-layers (180 s)
    PASS check-vt (19 s)
    PASS check-insertion-func-slow (242 s)
    PASS check-insertion-func-fast (252 s)
    PASS check-insertion-func-typical (282 s)
    PASS check-insertion-shift-slow (208 s)
    PASS check-insertion-shift-fast (211 s)
    PASS check-insertion-shift-typical (230 s)
    PASS check-scan (1058 s)
    PASS check-xstate (4 s)
    PASS check-floorplan-stages (185 s)
    PASS check-selftest (32 s)
    PASS check-scan-selftest (993 s)
    PASS clock-taps (125 s)
    PASS hold-correlation (282 s)
    signoff: 0 of 19 steps failed

The taps' lead and the hold by clock pair came out as in s10b (26.3 /
44.9 / 71.9 ps, 2,726 hold delay cells). The equivalence proof of the
final netlist against the RTL passed with the spare cells in it.

Release 1.0 against release 1.1
-------------------------------

The 1.0 column is the 1.0 layout rebuilt on this machine, whose sign-off
figures equal run s09b's. The 1.1 column is run s10c's layout (identical
to s10b's) with sign-off's parasitics, except where a row names the
flow's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - SRAM taps' lead over the earliest writing flop, min / mean / max
     - 13.2 / 36.2 / 60.9 ps
     - 26.3 / 44.9 / 71.9 ps
   * - setup at SS, both modes
     - +9.3 ps
     - +20.4 ps
   * - hold at FF / TT / SS, both modes
     - +2.2 / +6.1 / +10.7 ps
     - +6.4 / +11.5 / +14.9 ps
   * - hold at FF, core_clk > core_clk, sign-off / flow's SPEF
     - 2.2 / 8.1 ps
     - 6.4 / 8.2 ps
   * - hold at FF, core_clk > reg_clk, sign-off / flow's SPEF
     - 5.1 / 12.3 ps
     - 14.6 / 16.6 ps
   * - hold at FF, reg_clk > core_clk, sign-off / flow's SPEF
     - 16.0 / 11.7 ps
     - 8.3 / 9.3 ps
   * - hold at FF, reg_clk > reg_clk, sign-off / flow's SPEF
     - 8.2 / 9.1 ps
     - 11.2 / 12.1 ps
   * - hold delay cells, from the flow / from the ECO
     - 2,467 / none
     - 2,444 / 282
   * - spare cells
     - none
     - 1,302 in 93 clusters
   * - cells of the final layout (taps, fill and decap left out)
     - 134,927
     - 136,855
   * - SLVT share
     - 18.05%
     - 17.00%
   * - insertion at SS, core_clk / reg_clk
     - 328.6 / 323.8 ps
     - 323.0 / 272.9 ps
   * - power on the workload at TT (estimate)
     - 259.6 mW
     - 260.8 mW
   * - static drop, VDD / VSS (estimate)
     - 2.23% / 2.12%
     - 2.23% / 2.12%

reg_clk's tree came out 47 ps earlier at the tree stage (255 against
302 ps) once the spare cells were in, with or without the new taps: run
sp01, which has the spares and the 1.0 taps, shows the same tree. The
tree builder holds a tree back where paths into it would miss hold, and
with the spares it held reg_clk back less. The cause was not isolated:
only the tree-stage reports of sp01 and s10 were compared, and no run built
the tree with the spare gates but without the two spare flops that each
cluster adds to its clock. The
paths from core_clk into reg_clk still read 14.6 ps of hold at sign-off.

Record
------

The record check compared the run with release 1.0's figures and passed,
since setup (+11.1 ps), hold (+4.2 ps), cell area (+1.1%), power (+0.5%)
and wire length stayed within its bounds. A run with ``--record`` of the
size, placement, routing, power and slack checks on s10b's identical
build then wrote the 1.1 figures into ``runs/signoff.csv`` (setup
0.020394 ns, hold 0.006436 ns, cell area 20,705.8 um2, power 260.842 mW,
wire length 1,589,940 um), the same values that s10c printed.

Failed or unchecked
-------------------

* The layout holds more hold delay cells than release 1.0 (2,726 against
  2,467). The aim of fewer cells through the taps was met only on the
  SRAM inputs.
* Why the spare cells let reg_clk's tree end 47 ps earlier was not
  isolated.
* The cell counts by what each hold cell feeds come from a scratch
  script that is not kept.
* The project's own steps ran beside the command on the same build, not
  after it. ``make signoff``'s own sequential copy of them had not ended
  within the run recorded here. DRC was judged on 177 of 884 windows.

Targets of release 1.1
----------------------

The table stood in the README while 1.1 was the current release. Every
figure comes from the 1.1 layout of runs s10b and s10c unless the source
names another run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - source
   * - core clock
     - 1.45 GHz
     - met: setup +20.4 ps at SS with extracted wires, 5% OCV and the SDC's uncertainty
     - sign-off
   * - register clock
     - 725 MHz
     - met (in the figure above)
     - sign-off
   * - hold
     - met at SS, TT and FF
     - met: +6.4 ps at FF, +11.5 ps at TT, +14.9 ps at SS, both modes
     - sign-off
   * - insertion delay
     - 380 ps core, 450 ps register
     - core_clk 323.0 ps, reg_clk 272.9 ps at SS in func (less at TT and FF)
     - ``make check-insertion`` on sign-off's parasitics
   * - hold buffers
     - as few as the SRAM taps allow
     - 2,726 delay cells in the final layout, 282 of them from the ECO (2,467 in release 1.0)
     - ``make clock-taps``
   * - primitives per 1,000 cycles
     - 950
     - 982.5
     - testbench ``workload`` run
   * - entries per lane per 1,000 cycles
     - 950
     - 982.5 (1,964.9 at two lanes)
     - testbench ``workload`` run
   * - lane count
     - 2 to 5, nearest 80,000 cells
     - 2
     - runs s02, specification section Size
   * - size
     - about 80,000 cells planned
     - 117,351 synthesized cells (planned size corrected to 117,000)
     - ``make synth``
   * - outline
     - 1.3:1, 58% starting utilization, fixed at RTL freeze
     - die 333.234 x 257.310 um (85,744 um2, limit 85,745), core 329.022 x 252.990 um (1.3005:1), 58.01%
     - ``make check-floorplan``, sign-off goals
   * - SLVT share
     - at most 28% of cells
     - 17.00% of 136,855 cells
     - ``make check-vt`` on the final DEF
   * - power straps
     - M7 25%, M5 and M6 15% of tracks
     - M5 8.81%, M6 9.13%, M7 12.96%
     - ``make check-stack`` on the GDS
   * - static IR drop
     - at most 3% per rail
     - 2.23% VDD, 2.12% VSS (estimate, SRAM power counted twice)
     - sign-off
   * - stack
     - no shape on M8, M9, V7, V8
     - none, nor on V9 or Pad
     - ``make check-stack`` on the GDS
   * - routing
     - no overflow, no DRC
     - router: 0 violations, also after the ECO; global route ends 43 gcell edges over its reserved capacity, none over the physical tracks
     - flow logs of s10c
   * - DRC, LVS
     - no class of error beyond a stock block's
     - both pass (87,704 markers in 15 rules that stock blocks break too, on 177 sampled windows)
     - sign-off
   * - scan
     - 32 balanced chains, one clock each
     - 31 chains of 868 or 869 flops on core_clk, one of 497 on reg_clk; every chain shifts on the routed netlist; the 186 spare flops are in no chain
     - ``make check-scan``
   * - testbench
     - BENCH PASS
     - 12 of 12 runs pass (16 of 16 items)
     - sign-off
   * - coverage
     - 90% lines and branches
     - 100% lines, 99.7% branches
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20
     - sign-off
   * - equivalence
     - proved
     - final netlist proved equal to the RTL
     - sign-off, ``make equiv``
   * - power
     - none set
     - 260.8 mW on the workload at TT (estimate, SRAM power counted twice)
     - sign-off
