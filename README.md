# Newquay-BIN

Newquay-BIN is the two-level macro-tile binner of a mobile tile-based GPU.
It takes screen-space triangles on a 256-bit stream, tests each covered
128x128-pixel macro-tile and its 8x8 grid of 16x16 tiles against the three
edge equations, and appends one entry (primitive ID, 64-bit tile mask) per
touched macro-tile to that macro-tile's list in memory, through an
eight-bank tail cache and a 512-bit AXI4 write master. Software runs frames
over an AXI4-Lite slave at half the core clock. The block is built on ASAP7
with the metal stack cut to M7, at 1.45 GHz, with 26 SRAM macros.

![Floorplan of the final layout](doc/layout.png)

The picture is the floorplan of the final layout without its wiring
(`make doc-picture`). The eight tail-cache banks stand in two rows, each
with its low and high halves in one column (T0 low, T0 high). The head
macros (H) and the merge slices sit in the channels between the banks of
each pair, and the crossbar runs in the gap between the rows. The front
end lies to the west, the block queue (Q) and the write master to the
east. Registers are coloured by the unit in their names, and every other
cell by the unit that most of its neighbours belong to.

## Status

The design is **not signed off**. The last full sign-off run (s08b, on
the layout of commit `c8c1374`) passed 28 checks, DRC, LVS, timing in both
modes at every corner, the static drop, gate-level simulation and mutants
among them. It ended in SIGNOFF FAIL on one item only: the record, because
eight figures that the command writes had no row in `runs/signoff.csv`.
Those rows were then written with `signoff run --record` on the same
layout and are committed, but no full run has been made since, so
SIGNOFF PASS has not been seen. Every project check of `make
signoff-steps` passed in that run. There is no `signoff/pending` file,
because no check of the design fails. DRC ran on the command's sample of
177 of the die's 884 windows. The RTL is frozen at commit `ea14844`, and
the outline with it. Layout figures come from the layout of `c8c1374`.

| target | required | measured | source |
|---|---|---|---|
| core clock | 1.45 GHz | met: setup +9.3 ps at SS with extracted wires, 5% OCV and the SDC's uncertainty | sign-off run s08b |
| register clock | 725 MHz | met (in the figure above) | sign-off run s08b |
| hold | met at SS, TT and FF | met: +2.2 ps at FF, +6.1 ps at TT, +10.7 ps at SS, both modes | sign-off run s08b |
| insertion delay | 380 ps core, 450 ps register | core_clk 328.6 ps, reg_clk 323.8 ps at SS, both modes (less at TT and FF) | `make check-insertion` on sign-off's parasitics, s08b |
| hold buffers | as few as the SRAM taps allow | 2,467 delay cells in the final layout (10,091 with the stock tree) | runs c02, t01, s08 |
| primitives per 1,000 cycles | 950 | 982.5 | testbench `workload` run |
| entries per lane per 1,000 cycles | 950 | 982.5 (1,964.9 at two lanes) | testbench `workload` run |
| lane count | 2 to 5, nearest 80,000 cells | 2 | runs s02, specification section Size |
| size | about 80,000 cells planned | 117,351 synthesized cells (planned size corrected to 117,000) | `make synth`, run s04 |
| outline | 1.3:1, 58% starting utilization, fixed at RTL freeze | die 333.234 x 257.310 um, core 329.022 x 252.990 um (1.3005:1), 58.01% | `make check-floorplan` |
| SLVT share | at most 28% of cells | 18.05% of 134,927 cells | `make check-vt` on the final DEF, s08b |
| power straps | M7 25%, M5 and M6 15% of tracks | M5 8.81%, M6 9.13%, M7 12.96% | `make check-stack` on the GDS |
| static IR drop | at most 3% per rail | 2.23% VDD, 2.12% VSS | sign-off run s08b |
| stack | no shape on M8, M9, V7, V8 | none, nor on V9 or Pad | `make check-stack` on the GDS |
| routing | no overflow, no DRC | router: 0 violations; global route ends 33 gcell edges over its reserved capacity, none over the physical tracks | runs s07, s08, `make check-route` |
| DRC, LVS | no class of error beyond a stock block's | both pass (92,140 markers in 14 rules that stock blocks break too, on 177 sampled windows) | sign-off run s08b |
| scan | 32 balanced chains, one clock each | 31 chains of 868 or 869 flops on core_clk, one of 497 on reg_clk; every chain shifts on the routed netlist | `make check-scan` |
| testbench | BENCH PASS | 11 of 11 runs pass | `signoff run --only design,bench` |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off run s08b |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off run s08b |
| equivalence | proved | routed netlist proved equal to the RTL | `make equiv` |

All SRAM figures rest on the macros' typical-only Liberty and abstract
views, so they are estimates.

## RTL freeze

The RTL was frozen at commit `ea14844`, after the first full pass. The
outline was fixed with it in `flow/config.mk`: die 333.234 x 257.310 um,
core 329.022 x 252.990 um, where the frozen netlist's cells, taps and
macros take 58.01% as the floorplan check measures it. Later RTL changes
need a reason from a report, a review or a failing test.

## Open items

- A full `signoff run` with the recorded figures, to see SIGNOFF PASS
  (the run takes about two hours at `-j 2`, alone on the machine).
- Hold at the fast corner rests on margins: the router's extraction reads
  up to 10 ps more hold than sign-off's on paths into reg_clk and 7 ps
  elsewhere, so the routed repair aims at 8 and 12 ps
  (`flow/route_margins.tcl`, runs/s08).
- The SRAM clock taps reach 0 to 62 ps ahead of the flops that write the
  macros, 22 ps on average, against the plan's 45 ps, because the nearby
  nets of the tree are not early enough. Hold repair covers the rest.
- Global route ends 33 gcell edges over its reserved capacity (none over
  the physical tracks), and the router closes them.
- Metal fill is not inserted: the kit's deck has no density rule and the
  platform no fill rules. Filler and decap cells fill the rows.
- The block is 47% over its planned size (117,351 cells against 80,000).
  A trial of setup and the walker saved 8,200 cells with every output
  unchanged in simulation, and is not in the frozen RTL (runs/s05).
- Three mutants survived sign-off run s08b (27 of 30 caught, against a
  bar of 26). Each was then applied by hand to a scratch copy of the RTL
  outside the repository, which is not kept, and run against the committed
  testbench runs beside the unchanged RTL, with a scratch monitor of the
  port handshakes for the comparison.
  - The allocator's recall with `plenty` held low (`nqb_block_alloc.sv`
    line 76) leaves a bank one token instead of two, so a new list that
    starts in a bank in the cycle in which one of its blocks fills waits
    one cycle. The bank-pipeline model of the protocol notes allows every
    token to be recalled whenever the bank did not ask in the cycle
    before. In run `line_change` the mutant accepted 126 primitives one
    cycle later, 63 in each stream without empty primitives and all in
    the first pass over the 64 lines, and handed out indices in another
    order. Every list matched the model, every frame ended in the same
    cycle, and the steady rates stayed at 625.0, 769.2 and 1,000.0
    primitives a thousand cycles. In its frame under AXI back-pressure only
    the order of indices changed. In the other eleven runs, the random
    frames under back-pressure among them, every primitive handshake and
    every write (cycle and address) came out the same. The specification
    leaves the order of indices free and bounds no rate outside the steady
    window, so no run fails.
  - The clear of the dropped-entry sum (`nqb_frame_ctrl.sv` line 213) is
    redundant at the specified reset length. The banks' drop flags are
    cleared by the same reset, so the sum reloads zero one cycle later,
    and at a frame start the core is idle and no bank drops. Run
    `overflow` resets the core for the minimum of 16 cycles while entries
    are being dropped, then reads `ENTRIES_DROPPED` as zero, and passes
    on the mutant. A scratch copy of that run with the reset cut to two
    cycles gave the same results on the mutant and the design, and only
    a one-cycle reset showed the mutant (`ENTRIES_DROPPED` read 1). Both
    lengths are below the specification's minimum and fail other checks
    of the run on the design too, so neither is committed.
  - The walker's group valid with `w2_eof` held high (`nqb_mt_walk.sv`
    line 375), which lets empty groups take crossbar cycles, is killed by
    run `line_change`. Its stream with a new line every ten footprints and
    an empty primitive after every two gave 937.4 primitives a thousand
    cycles on the mutant and 1,000.0 on the design, against the
    specification's bound of 990. The sign-off mutant check (`signoff run
    --only lock,design,bench,coverage,mutants`) on the bench with this run
    catches it in `line_change` and catches 28 of 30 mutants, 20 of 20 in
    control, with mutants 9 and 25 left.

## Building and testing

The test command, which CI runs:

    make ci

It runs the testbench, coverage and mutants through the sign-off command,
the model's exactness test, the four-state check, synthesis and the layout
at full size through detailed routing, the route check (unconstrained
endpoints, constraints that match nothing, macros, supplies, unrouted
nets, router DRC, slack against `signoff/pending`) in both modes, early
sign-off in both modes, the equivalence check of the routed netlist, the
SLVT share, the layer rules, the scan shift simulation, the floorplan
check, and the self-tests of every own check, and ends with a count of
passes and failures. It took 23 minutes on a clean checkout with 15 cores.

## Sign-off and hand-off

`make signoff` builds the layout to GDS, writes the hand-off views into
`build/views`, runs the sign-off command on the final layout (`signoff run
signoff/newquay_bin.toml --out build/signoff -j 2`) and then the project's
own checks. Every step runs and prints one PASS or FAIL line with its own
results below it. The target fails if any step fails, and the command
counts as passed only with SIGNOFF PASS. `make signoff-steps` does the
same on a layout that is already built and starts no layout stage;
`FLOW_DIR` names another layout folder. It runs outside CI and takes about
two and a half hours, most of it in the sign-off command. Only one such
run fits the machine's memory at a time.

| view | file |
|---|---|
| GDS | `newquay_bin.gds` |
| netlist | `newquay_bin.v`, without physical cells |
| parasitics | `newquay_bin.spef`, one set of extraction rules on ASAP7 |
| abstract | `newquay_bin.lef`, every layer up to M7 blocked, supply pins on M7 |
| timing | `newquay_bin_slow.lib`, `_typical.lib`, `_fast.lib`, func mode, one session a corner, without the SDC's driving cell |
| constraints | `newquay_bin_func.sdc`, `newquay_bin_shift.sdc`, as read on the final layout |

The clock insertion delay is measured on the parasitics that the sign-off
run extracts, so it rests on the same extraction as sign-off's timing. The
constraints set no clock-path transition limit, so clock slew is left to
sign-off's own clock check (60 ps at the typical corner).

## Other targets

Other targets: `make
synth`, `make place`, `make final`, `make views`, `make picture`, `make
check-floorplan`, `make model` (the protocol models, outside CI; needs
Debian's rumur), `make test-model`, `make equiv`, `make check-park-probe`.

The build folder is `build/`. A local checkout can link it to a folder
elsewhere; CI starts with an empty one.

## Requirements

- The `signoff` command, which is the project's sign-off.
- The team's synthesis, layout, simulation and equivalence tools, as listed
  in [tools/README.rst](tools/README.rst). Everything that names them is
  kept in `tools/`.
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
  OpenSTA, Verilator, Yosys, KLayout with its Python module and
  ImageMagick's `convert` for the picture.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, package `nqb_pkg` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the testbench, the reference model and the merge-bank probe |
| `tests/` | the model's exactness test, and cases for the project's checks |
| `model/` | Murphi models of the bank pipeline and the frame messages |
| `constraints/` | SDC for the `func` and `shift` modes |
| `platform/` | the script that derives the M7 technology from the kit |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks, the CI script and netlist utilities |
| `tools/` | the tools' make include, synthesis script, routed repair hook and notes |
| `signoff/` | sign-off configuration and locked limits; the pending misses when there are any |
| `doc/` | specification, interface, floorplan, technology, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
