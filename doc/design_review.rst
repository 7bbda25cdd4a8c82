Design review
=============

The plan was read against the requirements before any design work in
three independent readings, each hunting one kind of fault (ordinary
operation, then limits, errors and mode changes, then budgets), with only
the requirements and the plan as input, and a second set of cases was
worked through the plan later. Each row below is a fault that was shown with a
concrete case. The fix is in the specification. The last column names the
test or run that covers the row, and says where that test does not pass
yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full block that waits in the SRAM queue under W back-pressure has
       lost its own address, because its link word now holds the next
       index and the block fills both queue macros.
     - function
     - Every queue entry carries a 29-bit tag (kind, index) in flops
       beside the SRAM.
     - ``random`` and ``recovery`` runs: every written address and block
       is checked against the model under AW and W back-pressure.
       Passing.
   * - R2
     - A single-port queue passes at most half a block a cycle once it is
       used, and the four lists of one footprint fill in the same cycle
       every five primitives, so the banks stall to 62 to 83% of the rate.
     - throughput
     - Out register in each bank, one flush bus for each row of four
       banks, new blocks bypass the queue to the write master, and the
       queue is read only in cycles without a new block.
     - ``workload`` run (982.5 primitives and 982.5 entries a lane per
       thousand cycles in the release run s09b) and ``recovery`` run.
       Passing.
   * - R3
     - One pass over the screen in 2x2 footprints is about 4,100
       primitives, too few for a steady window of 8,192 cycles, and three
       and five lanes had no footprint.
     - target not measurable
     - At least 14,000 triangles, 32 on each footprint, a footprint for
       each lane count, and a window that leaves out start, end and sweep.
     - ``workload`` run: 20,480 triangles, a window of 18,688 cycles,
       FIGURE lines. Passing.
   * - R4
     - The head table was sized as 16 KiB in 256 blocks, but 512 words of
       32 bits are 2 KiB in 32 blocks, so the sweep waited for responses
       that never came.
     - function
     - 2 KiB in 32 blocks at ``HEAD_BASE``, block k holding macro-tiles
       16k to 16k+15.
     - Every run checks the 32 head blocks and waits for every B
       response; ``errors`` checks an empty frame's 32 head
       writes. Passing.
   * - R5
     - At 11,500 cells a lane only ripple comparators fit, which take
       about 1.1 ns at SS for 34 bits, while log-depth ones at full width
       give 140,000 to 160,000 cells, beyond one sign-off run. The SRAM
       inputs' 50 ps of hold would cost about 15,000 delay cells.
     - sign-off
     - Per-axis tile terms, a conservative tile test at reduced width
       (21 to 23 bits), log-depth compares, the lane and setup synthesized
       alone first, and SRAM clock pins tapped early.
     - Synthesis records in runs/ (lane and setup alone, then the whole
       design at two to five lanes). The routed layout holds 2,811 delay
       cells for hold (runs/c02 and f06), against 10,091 with the stock
       tree. At medium effort synthesis built the compares as ripple
       carries that missed by 10 ps after routing. At high effort with a
       10% late derate the routed layout meets setup (runs/s04).
   * - R6
     - With M8 gone, M6 is the only horizontal layer over the bank array,
       and eight 512-bit flush buses need 165% of its tracks over the east
       column.
     - sign-off
     - One flush bus for each row of four banks, chained through the
       channels, with an M6 budget for each row in the floorplan.
     - Global route of the placed runs (runs/ p05 to p12) and of the
       routed ones (runs/r01). Global route ends 35 gcell edges over
       its reserved capacity and none over the tracks, and the router
       ends with no violation.
   * - R7
     - Broadcasting 3 x 64 tile offsets of 34 bits to the lanes is 6,528
       wires, over twice the vertical tracks of the west strip.
     - sign-off
     - Setup broadcasts 16 terms of 20 bits for each edge (960 wires) and
       the lanes form the sums.
     - Global route of the placed runs shows no overflow in the west
       strip (runs/ p05). Routing itself has not run yet.
   * - R8
     - With ``AWREADY`` and ``WREADY`` registered, the master sends a beat
       only every other cycle, below the 0.76 a cycle that four lanes
       need.
     - throughput
     - The ready inputs drive only the enables of their output register
       slices.
     - ``workload`` and ``recovery`` rates. The paths from the ready
       inputs meet at the slow corner in the placed runs; timing
       of a routed layout has not run yet.
   * - R9
     - At the end of a frame the newest tail line of a bank is still in
       its merge register, so the sweep would write a stale SRAM line. A
       tail left empty after a full block was never written. A ``START``
       during the sweep cleared the valid flops.
     - function
     - The end-of-frame token passes through every bank, which writes
       back its merge register; every valid tail is written, empty ones
       too; ``START`` is taken only when idle.
     - ``limits`` run: end of frame after 30 and after 32 primitives on
       one footprint, ``START`` in ten phases of the sweep; bank
       pipeline model. Passing.
   * - R10
     - When the list region runs out, the stall backs up behind the
       end-of-frame token and the block deadlocks. Indices left in bank
       pools after a frame are handed out twice in the next.
     - function
     - ``LIST_LIMIT``; on exhaustion the list is closed, later entries are
       dropped and counted, ``OVERFLOW`` is raised and the frame drains.
       Allocation state is emptied at frame start and core reset.
     - ``overflow`` run: regions of 300, 7 and 0 blocks, full-rate
       overflow frames, and a clean frame afterwards that hands
       out every index again; ``random`` runs check that no index
       is handed out twice in a frame. Passing.
   * - R11
     - A ``START`` written while ``core_rst_n`` is low, or at its release,
       is lost after an OKAY response. ``reg_rst_n`` alone in mid-frame
       sets ``LIST_BASE`` to 0 under a running frame.
     - function
     - Frame parameters are copied at frame start, commands are held as
       levels until acknowledged, the core's reset is visible to the
       register side, each reset alone has a defined scope, and the
       minimum lengths include the handshake.
     - ``core_reset`` run (``START`` swept around a core reset) and
       ``reg_reset`` run (each reset alone in mid-frame, both
       together). Passing.
   * - R12
     - A synchronous reset does not reach a register behind a closed clock
       gate, so from a random start a merge register keeps a valid tag and
       count and corrupts the first list.
     - function, gate level
     - Clock gates are held open while their reset is asserted, and
       valid, tag and count flops are not gated.
     - Gate-level runs of the sign-off command from three random starts
       and from all ones passed on a synthesized netlist; the
       project's four-state check passes on the RTL and the
       synthesized netlist. The final netlist has not been
       simulated yet.
   * - R13
     - ``scan_in`` to the scan inputs and ``scan_out`` are timed in
       ``func`` but had delays only in ``shift``, and ``scan_en`` held
       constant in both modes is timed in neither.
     - sign-off
     - ``scan_en`` is held at 0 in ``func`` and free with a delay in
       ``shift``, and the scan ports have delays in both modes.
     - Early sign-off of the placed layout in both modes (sdc,
       constrained, exceptions). Passing.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Bank 0 holds macro-tiles (0,0) and (0,2) as lines 0 and 8. Entries
       on line 0, line 8 and line 0 arrive in consecutive cycles. The
       first line 0 moves to the out register while the line 8 entry is
       merged, and the second line 0 entry misses, reads the stale SRAM
       copy and loses the first entry.
     - function
     - Each entry is compared also with the line leaving the merge
       register and the line in the out register, and forwarded from it.
       The end-of-frame sweep waits likewise.
     - ``limits`` run: macro-tiles (0,0) and (0,2) in consecutive cycles;
       bank pipeline model, counterexample 1. Passing.
   * - S2
     - A ``START`` accepted just before a core reset stays pending through
       the reset, and the core then runs a frame on parameters that
       software is rewriting.
     - function
     - The register side clears a pending ``START`` when it sees the core
       in reset and reports ``ABORTED``; the minimum core reset covers
       that clear.
     - ``core_reset`` run: ``START`` in every cycle from 8 before to 30
       after a core reset; frame messages model, counterexample 5.
       Passing.
   * - S3
     - Primitives sent right after the end-of-frame token enter setup
       under the old screen size and are lost, or keep the core busy so
       that ``START`` is refused for ever.
     - function
     - After the token the input unit passes nothing until the next frame
       start, and primitives held there do not count against idle.
     - ``limits`` run: primitives sent right behind the token wait and
       are binned in the next frame. Passing.
   * - S4
     - With indices held in bank pools, one bank overflows while other
       pools hold unused indices, so the same frame passes or loses
       entries depending on back-pressure.
     - function
     - No index is stranded: overflow happens only when every index of
       the region has been handed out.
     - ``overflow`` run: one macro-tile's list runs the region out while
       other banks hold no index; frame messages model,
       counterexample 4. Passing.

Testbench findings
------------------

These cases came up while answering the survivors of the sign-off mutant
check. The fix is in the specification or the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The walker sends no group for a primitive that no macro-tile passes
       at the first level, but the specification gave no cost for such a
       primitive and no run sent one while the banks stalled. A mutant
       that holds ``w2_eof`` high in the walker's group valid, so that
       empty groups take crossbar cycles, survived. On a stream with a new
       line every ten footprints and an empty primitive after every two it
       gives 937.4 primitives a thousand cycles against 1,000.0.
     - throughput
     - The specification gives the cost of a primitive that covers no
       macro-tile (no lane, crossbar or bank cycle) and a bound of 990 on
       that stream.
     - ``line_change`` run (1,000.0). Passing. The mutant, applied by hand
       to a scratch copy of the RTL, fails it.
   * - V2
     - The specification quoted about 660 and 790 primitives a thousand
       cycles for streams that move to new lines every five and every ten
       primitives, and the notes on the allocator-recall survivor rested on
       36 streams, all from a testbench that was never committed, so none
       of these figures could be repeated.
     - verification
     - The streams are committed in the ``line_change`` run, which prints
       FIGURE lines, checks every list against the model, and fails below
       the bounds of 620 and 760. The specification now gives its figures,
       625.0 and 769.2, and a frame of that run checks a line-changing
       stream under AXI back-pressure.
     - ``line_change`` run, with the ``random`` and ``recovery`` runs for
       other streams under back-pressure. Passing.

Release 1.2
-----------

The change of release 1.2 (``REFUSED`` and ID version 0x02, made on spare
cells of the 1.1 layout) was read in the same three ways, from the
requirements, the plan and the interface specification alone, before the
patch was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A 1.1 driver writes ``IRQ_ENABLE`` = 0xFFFFFFFF, since unlisted bits
       were ignored, and clears only bits 3:0. On 1.2 a refused ``START``
       sets ``REFUSED``, bit 4 is enabled, and ``irq`` stays high.
     - software
     - The interface specification now requires zero in unlisted bits,
       and bit 4 only after ID version 0x02 is read. A metal-only change
       cannot mend it in hardware.
     - Interface specification, section Registers. Not testable in the
       block.
   * - E2
     - An accepted ``START`` followed by ``reg_rst_n`` alone ends with
       neither ``DONE`` nor ``ABORTED``, against the rule that every
       ``START`` ends in one of two ways.
     - specification
     - The rule names the register reset as its exception.
     - ``reg_reset`` run (the reset in mid-frame).
   * - E3
     - A read of ``IRQ_STATUS`` taken with a refused ``START`` returns
       ``REFUSED`` at zero, and no outcome was given.
     - verification
     - The interface table gives the outcome (the value from before the
       write) and tells software to wait for an event.
     - ``errors`` run: the status read taken in the write's cycle, and
       one cycle later, with the handshakes checked at the ports.
   * - E4
     - The row for ``REFUSED`` against ``reg_rst_n`` gave the wrong
       reason. The ready flops reset a stage before the status flops, so
       a master that held its valids into reset could have a ``START``
       taken with no response and ``REFUSED`` set for one cycle.
     - specification
     - The row now rests on the AXI4 rule that the master drops its
       valids in its own reset, which is also the slave's.
     - ``reg_reset`` run: the bench's master drops its valids from the
       reset's first cycle and its monitor fails any valid seen in reset,
       and a ``START`` is refused 1 to 4 cycles before the reset.
   * - E5
     - The register file sits about 120 um north of the AXI4-Lite slice,
       and the new read data bits reach the slice through nets of 120 to
       150 um. A spare x1 gate driving such a net reaches 261 to 275 ps of
       transition at the slow corner against 320 ps.
     - sign-off
     - The ``irq`` term joins ahead of the existing BUFx6f that drives the
       long net, and a spare BUFx2 drives each read data net. The plan
       and floorplan note say where the register file stands.
     - Sign-off electrical check on the 1.2 layout.
   * - E6
     - The two new registers are on no scan chain, so full scan no longer
       holds for them. A renamed spare flop would count as a plain flop in
       the floorplan check.
     - test
     - Both keep their spare names, which the floorplan check counts
       apart. The README lists the two unscanned flops.
     - ``check-floorplan-stages`` and the scan shift run on the 1.2
       layout.


Release 2.0
-----------

The plan of release 2.0 (section Release 2.0 of the specification) was
read from the requirements, the plan, the RTL, the flow scripts and the
figures of release 1.2 alone, hunting faults across the change: gating
and reset, scan and mode changes, the hold of reordered chains, the
testbench's reach into rewritten units, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The merge banks' line valid and closed bits are cleared by
       ``rst || frame_start``. Behind a gate that opens only on a write
       and on reset, a START leaves frame 1's valid bit of macro-tile
       (0,0) set, so frame 2's first entry there reads frame 1's swept
       tail line and appends to a frame-1 block index.
     - function
     - A gated register's gate opens on every condition that writes it,
       its synchronous clears included, and on reset. The specification
       says so in place of "valid, tag and count flops are never gated".
     - ``random`` runs (frames back to back) and ``overflow`` followed by a
       frame: passing. The merge bank's comparison with 1.2 catches this
       gate without ``frame_start`` at cycle 259 (runs/s12d). Sign-off's
       gate-level runs from random starts: not run on 2.0 yet.
   * - V2
     - The scan ports are placed above the chain ends that the flow picks
       on each new placement, and the 2.0 layout must keep 1.2's pins.
       Any new placement moves them, and 61 of 1.2's 64 chain ends are
       flops that 2.0 gates.
     - sign-off
     - The scan ports stay at 1.2's places, read from the frozen start,
       and each chain ends on the ungated flop nearest its ports.
     - Every pin of the s12e placement equals 1.2's in layer, shape and
       place; ``check-scan`` passes. Sign-off ``[frozen]``: passes on 1.2's
       own layout, not run on 2.0 yet.
   * - V3
     - A lockup latch is a latch, which sign-off's structure check fails
       unless listed, and the scan trace and the reorder script know no
       latch output. A latch transparent at the launching edge, or one on
       the capturing clock, passes new data in the same cycle.
     - sign-off
     - A latch transparent while its clock is low (DLLx1), clocked from
       the launching flop's own leaf, listed in the configuration, and
       known to the scan trace, the reorder and the scan self-test.
     - ``check-scan`` through the latches, on the final database (s12c5).
       The configuration lists ``scan_lockup_*``. Sign-off structure and
       equiv on 2.0: not run yet.
   * - V4
     - Leaf order after the tree is already in 1.2, and 894 of the 1,003
       scan hold cells sit on 1,661 links between clock-gate groups. A
       latch on every crossing adds more cells than it saves, and with
       663 SRAM and 178 other cells kept the D pins would have to fall
       from 887 to about 550.
     - target
     - Within a chain, groups and leaves go in order of falling clock
       arrival, so that a link runs from a later to an earlier clock and
       needs no hold cell. Latches stand only where that order can't be
       kept, and are counted beside the hold cells.
     - ``make clock-taps``: 1,416 hold cells and 452 latches in s12e, with
       100 on scan inputs. Links were ordered by group and leaf, not by
       falling arrival; the D-pin cells (935) did not fall.
   * - V5
     - At 1.83 uW for each held flop, gating the queue's tags, the write
       master's outstanding addresses and the banks' enable registers
       saves about 5.9 mW, short of the 7.7 mW cut. Setup, walker and
       lane registers change every workload cycle and save nothing.
     - target
     - Each gate's grain is chosen from its enable fraction, the valid
       and closed bits are gated as V1 allows, and the tree's and the
       smaller logic's share is measured on a trial layout.
     - The project's power script: 7.8 mW less logic power on the
       synthesized netlists (runs/s12b). Sign-off's report on a 2.0
       layout: not run yet.
   * - V6
     - The only synthesis of the s05 rewrite gave 109,112 cells, above
       108,500, and the 1,480 cells between the 1.1 and 1.2 netlists come
       from synthesis drawing the design anew.
     - target
     - The budget is taken from ``make synth`` of the rewritten RTL with
       its gates, not from the difference.
     - ``make synth``: 109,239 cells, over the target (runs/s12).
   * - V7
     - The testbench never drives coordinates at the ends of the accepted
       range (-2^21, 2^21-1, 2^21), areas from 1 to 255, an edge with
       ``A`` exactly -2048 * 2^s, or a screen of width or height 0. A
       fault of a rewritten setup there passes every run.
     - function
     - The side-by-side comparison drives random inputs over the full
       24-bit coordinates, those directed cases, random ready patterns,
       resets and frame starts in any cycle, and compares valid and ready
       in every cycle and the payload whenever valid.
     - ``make compare UNIT=nqb_edge_setup``: every case reached, 2^21
       48,538 times in 20 M cycles (runs/s12d).
   * - V8
     - Sign-off's power check reads the one ``workload`` run. The bench
       has no idle run and sign-off gives no enable fraction.
     - test
     - The project's power script runs its own idle stimulus, kept in
       ``tests/``, and counts each gate's enable over the workload run.
     - ``make power-idle`` and ``make power-gates`` (runs/s12b).
   * - V9
     - The spare script gives every cluster two flops, and the register
       block has one cluster, so it gets two ``reg_clk`` flops, not four.
     - target
     - The register block's region gets a second cluster or a larger
       flop count.
     - ``make spare-list``: four flops on ``reg_clk`` in ``spare_c092``
       (runs/s12c).

Flush path and AXI reset mends
------------------------------

The mends of runs/s13 (sections Merge bank, Row buses and block queue,
Throughput workload and Resets of the specification) were read from the
requirements, the specification and the interface specification alone,
working entries, blocks, resets and budgets through them cycle by cycle.
The reading found no lost, duplicated or misaddressed block.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``core_rst_n`` now reaches the write master's AW and W valid flops
       at the east edge, about 400 um from its pin, unregistered. With
       345 ps of input delay the path keeps about 268 ps, and repeated
       LVT wire on M4 and M5 takes about 300 ps.
     - sign-off
     - The path is timed as any other input path and repaired by the
       flow; it is reported on its own.
     - Run s13b, timed with the func constraints on sign-off's SS
       parasitics: +79.1 ps from ``core_rst_n`` to the AW and W valid
       flops, +357.1 ps from ``reg_rst_n`` to the B and R valids and
       +393.7 ps to ``irq`` (runs/s13).
   * - W2
     - At most 32 writes are outstanding, so a slave that answers B 40
       cycles after AW caps the ``LANES`` = 5 workload below 800 primitives
       a thousand cycles. The workload did not state its B latency.
     - throughput
     - The workload states that B follows one cycle after the write,
       and the specification gives the response latency that the rates
       allow.
     - Specification, section Throughput workload; the testbench's
       ``workload`` runs at every lane count (``make bench-lanes``), and
       with B delayed at 2 and 5 lanes (runs/s14).
   * - W3
     - The mend synthesizes to 113,635 cells, above release 2.0's
       108,500 and above the one-level fit of about 110,000, and the
       specification called the other units unchanged since 1.1.
     - target
     - The size is stated with its cause (the banks' second write-back
       source, about 550 cells a bank), and the sign-off run shows
       whether the machine still fits the block.
     - ``make synth``: 112,978 cells on s13b (runs/s13). Sign-off passed
       on s13b alone at ``-j 6``; beside a CI run it was killed for
       memory.
   * - W4
     - Release 2.0 promised 1.2's function, checked by cycle-exact
       comparison, but the valids now fall at the first reset edge and
       the banks reload the out register where 1.2 stalled.
     - plan
     - The specification names both mends as the only changes of what
       the ports see, the comparisons stand for commit ``90160d3``, and
       the testbench judges the mended units by their transactions.
     - Specification, section Release 2.0; testbench (all runs).
   * - W5
     - A refused ``START`` whose handshake completes just before
       ``reg_rst_n`` sets ``REFUSED`` and can raise ``irq`` although its
       SLVERR response is never raised, which the interface called a
       case that cannot occur.
     - minor
     - The ``irq`` flop takes ``reg_rst_n`` unregistered, like the
       valids, so ``irq`` stays low; the interface states that the bit is
       set and cleared by the reset.
     - Test ``reset_refused``: fails before the mend (``irq`` high from
       R1 to R3), passes after it.
   * - W6
     - Counterexample 7 of the bank pipeline model (a direct write-back
       meeting a stage-1 read) had no testbench test.
     - test
     - Test ``direct_writeback``.
     - Testbench: passes at ``LANES`` 2 to 5, fails on a copy without
       the guard (runs/s13).
