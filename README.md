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

The picture is the floorplan of the final layout of release 1.2 without
its wiring (`make doc-picture`). The eight tail-cache banks stand in two
rows, each with its low and high halves in one column (T0 low, T0 high).
The head macros (H) and the merge slices sit in the channels between the
banks of each pair, and the crossbar runs in the gap between the rows.
The front end lies to the west, the block queue (Q) and the write master
to the east. Registers are coloured by the unit in their names, and every
other cell by the unit that most of its neighbours belong to. The rings
mark the 93 clusters of spare cells, filled where the ECO of release 1.2
wired them.

## Release 1.2

Release 1.2 makes a refused `START` an interrupt event: `IRQ_STATUS`
bit 4 `REFUSED` is set by every write of `START` that is answered with
SLVERR, `IRQ_ENABLE` bit 4 enables it, and `ID` reads version 0x02
(interface specification, sections Registers and Interrupt). Nothing else
changes. It is a metal-only ECO on the base layers of release 1.1
(runs/s11):

- The 1.1 sources and layout scripts stay as they were, so `make final`
  rebuilds the 1.1 database exactly. The change is kept as patches in
  `eco/`: `rtl.patch` (the register block, 12 lines) and `bench.patch`
  (the testbench), which `make eco-src` applies to a copy in
  `build/eco/src`.
- `eco/patch.tcl` puts the change on 19 spare cells of the 1.1 final
  database: 13 of the register block's cluster and 6 of the two nearest
  clusters, 31 um away, with four pins of 1.1 cells moved to new nets.
  `make eco-equiv` proves the patched netlist equal to the resynthesised
  netlist of the patched RTL before any layout work.
- `make eco-layout` routes again only the 38 nets that the patch
  touches, on M2 to M4, with every other wire held but for the signal
  nets beside the used spares, two of which moved; no cell is added,
  removed, moved or resized, and the fill stays. The masks that change are M2 to M7 and
  V1 to V6; M5 to M7 and V4 to V6 change only where five reconnected 1.1
  nets lose their upper wires (`make check-masks`).
- The two new registers are spare flops on `reg_clk`'s tree and are not
  scanned. The 32 scan chains are as at 1.1 and still shift.

Run s11d is the release run of 1.2: a clean checkout of commit `72df0d8`,
placed beside the lock, built with one `make signoff
SIGNOFF_FLAGS=--release` at `NUM_CORES=8`. It rebuilt the 1.1 database
exactly (every stage's DEF identical to run s10c's) and then the ECO,
identical to run s11c's. All 21 of the project's own steps passed while
the sign-off command ran, and the command's checks passed one after
another. The command ended in SIGNOFF PASS under the release bars: 30
checks passed, none open, antenna, rebuilt, levels and faults not
applicable, `[frozen]` passed with the base layers kept and record 27 of
27 against release 1.1's figures. The target ended with `signoff: 0 of
22 steps failed` and exit 0, in one invocation. The block is signed off
as release 1.2. The commits after `72df0d8` change only documents and
records.

Every figure below comes from run s11d unless the source names another
run.

| target | required | measured | source |
|---|---|---|---|
| core clock | 1.45 GHz | met: setup +20.4 ps at SS with extracted wires, 5% OCV and the SDC's uncertainty | sign-off |
| register clock | 725 MHz | met (in the figure above) | sign-off |
| hold | met at SS, TT and FF | met: +6.4 ps at FF, +11.5 ps at TT, +14.9 ps at SS, both modes | sign-off |
| insertion delay | 380 ps core, 450 ps register | core_clk 323.0 ps, reg_clk 272.9 ps at SS in func (less at TT and FF), as at 1.1 | `make check-insertion` on sign-off's parasitics |
| SRAM clock taps | about 45 ps ahead of the flops that write the macros | 26.3 to 71.9 ps, 44.9 ps on average, as at 1.1 | `make clock-taps` |
| hold buffers | as few as the SRAM taps allow | 2,726 delay cells, as at 1.1: 663 on SRAM inputs, 1,003 on scan inputs, 887 on D pins, 178 other | `make clock-taps` |
| primitives per 1,000 cycles | 950 | 982.5 | testbench `workload` run |
| entries per lane per 1,000 cycles | 950 | 982.5 (1,964.9 at two lanes) | testbench `workload` run |
| lane count | 2 to 5, nearest 80,000 cells | 2 | runs s02, specification section Size |
| size | about 80,000 cells planned | 115,845 cells in the resynthesised 1.2 netlist by sign-off's count (115,871 by synthesis), 117,351 in the 1.1 netlist that the layout holds (planned size corrected to 117,000) | sign-off size, `make eco-synth`, `make synth` |
| outline | 1.3:1, 58% starting utilization, fixed at RTL freeze | die 333.234 x 257.310 um (85,744 um2, limit 85,745), core 329.022 x 252.990 um (1.3005:1), 58.01% | `make check-floorplan-stages`, sign-off goals |
| metal-only change | no cell added, removed, moved or resized; base layers, tree, ports, pins and outline kept | sign-off's `[frozen]`: base layers, clock tree, ports, pins and outline unchanged; it counts 1 cell added while its base-layer item finds no change, and 0 removed, resized or moved, with 40 nets rerouted | sign-off |
| masks changed | those that the patch's nets need | M2 to M4 and V1 to V3 for the new wiring; M5 to M7 and V4 to V6 only where five reconnected nets lost their upper wires; none of the base layers or M1 | `make check-masks` |
| SLVT share | at most 28% of cells | 17.00% of 136,855 cells | `make check-vt` on the final DEF |
| power straps | M7 25%, M5 and M6 15% of tracks | M5 8.81%, M6 9.13%, M7 12.96% | `make check-stack` on the GDS |
| static IR drop | at most 3% per rail | 2.23% VDD, 2.12% VSS (estimate, SRAM power counted twice) | sign-off |
| stack | no shape on M8, M9, V7, V8 | none, nor on V9 or Pad | `make check-stack` on the GDS |
| routing | no overflow, no DRC | router: 0 violations after the ECO, which routed 38 nets on M2 to M4 | flow logs, sign-off routing |
| DRC, LVS | no class of error beyond a stock block's | both pass (87,704 markers in 15 rules that stock blocks break too, on 177 sampled windows, as at 1.1) | sign-off |
| scan | 32 balanced chains, one clock each | 31 chains of 868 or 869 flops on core_clk, one of 497 on reg_clk, as at 1.1; every chain shifts on the routed 1.2 netlist; the 186 spare flops, the two that hold `REFUSED` and its enable among them, are in no chain | `make check-scan` |
| testbench | BENCH PASS | 12 of 12 runs pass (16 of 16 items), with the 1.2 checks | sign-off |
| coverage | 90% lines and branches | 100% lines, 99.7% branches (one branch of `nqb_frame_ctrl` missed) | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the two survivors are release 1.1's | sign-off |
| equivalence | proved | the patched 1.1 netlist equal to the resynthesised 1.2 netlist (`make eco-equiv`); the final netlist equal to it (sign-off equiv) and to the 1.2 RTL (sign-off rtl) | sign-off, `make equiv` |
| power | none set | 260.8 mW on the workload at TT (estimate, SRAM power counted twice), as at 1.1 | sign-off |

All SRAM figures rest on the macros' typical-only Liberty and abstract
views, so they are estimates. Sign-off adds the specification's SRAM
power (4 mW for each 64x256, 0.8 mW for each 64x28) to the 4.03 mW that
each macro's Liberty view gives, so power and drop are overestimates.

## Release 1.1

Release 1.1 is the base-layer update of release 1.0 before the chip's
floorplan closed: the same RTL (frozen at commit `ea14844`), outline,
pins, modes and constraints, with SLVT buffers on the SRAM clock taps, a
hold ECO stage on sign-off's parasitics (`make eco`, `flow/eco_hold.tcl`)
and 1,302 spare cells in 93 clusters (runs/s10, runs/sp01). It was signed
off in run s10c: a clean checkout of commit `61e87dd` built with `make
signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS under the release
bars (29 checks passed, record 27 of 27), with setup +20.4 ps at SS and
hold +6.4 ps at FF, and all 19 of the project's own steps passed on the
same build. Release 1.1 is rebuilt from a checkout of that commit, and
its base layers are those of 1.2, since the 1.2 checkout builds the same
1.1 database first. Its table of targets is in runs/s10.

## Release 1.0

Release 1.0 was signed off in run s09b: a clean checkout of commit
`95d8fb0` built with `make signoff SIGNOFF_FLAGS=--release` ended in
SIGNOFF PASS under the release bars (29 checks passed), with every
project check passing, setup +9.3 ps and hold +2.2 ps at FF. Release 1.0
is rebuilt from a checkout of that commit: its layout repeats exactly,
as runs s09a and s10 showed (the 1.0 layout rebuilt from commit `3c48ef8`
gave sign-off's timing figures of s09b to the last digit). Its records
are runs/s08 and runs/s09.

## Open items

None of these is a miss of a target.

- The block keeps 6.4 ps of hold at FF in both modes, on the one
  worst end of each mode; the next end reads 7.7 ps. The chip's
  flat run can read hold inside a block a few picoseconds worse than the
  block alone (integration notes, section Hold at the fast corner).
- DRC ran on the command's sample of 177 of the die's 884 windows.
- The SRAM taps lead by 26.3 to 71.9 ps, 44.9 ps on average. Each tap
  takes the net of the tree within 80 um that comes nearest to the 45 ps
  aim, and the
  tree offers few arrivals there: bank 6's two halves find nothing
  earlier than a trunk net, its head macro nothing later than a leaf
  that gives 72 ps (runs/s10).
- The final layout holds 2,726 hold delay cells, more than
  release 1.0's 2,467, and release 1.2 leaves them as they were. By what
  they feed (`make clock-taps`): 663 SRAM inputs, 1,003 scan inputs, 887
  flop D pins and 178 other pins, mostly the port input buffers; 5 cells
  feed two kinds and count under each. The new taps of 1.1 cut those on
  SRAM inputs by about a quarter, but most hold cells sit on scan inputs
  and D pins, set by the tree's skew between leaves, and the spare flops'
  184 extra sinks raised the tree stage's padding (runs/s10).
- The two registers of release 1.2 (`REFUSED` and its enable bit) are
  spare flops and are not scanned. Every spare flop counts in the mean
  clock arrival of the port budgets.
- Release 1.2 changes the masks of V4 to V6 and M5 to M7 as well as those
  that its wiring needs (M2 to M4, V1 to V3): five 1.1 nets that the patch
  reconnects lose their wires there and come back on M2 to M4. The router
  cannot keep part of a net's wires once its pins change (runs/s11).
- The resynthesised netlist of release 1.2, sign-off's `files.synth`,
  has 115,871 cells against 117,351 at 1.1, because synthesis draws the
  whole design anew after any change of the text; the proofs, not the
  structure, tie it to 1.1 outside the changed cones.
- The software of release 1.1 may have written ones to unlisted bits of
  `IRQ_ENABLE`; on 1.2 that enables `REFUSED`. The interface now requires
  zeros there (design review, row E1).
- `flow/spares.tcl` and `scripts/spare_list.tcl` each trace a flop's
  clock to its port with a similar procedure of about ten lines. They are
  kept apart so that the list's check does not share the generator's code.
- Metal fill is not inserted: the kit's deck has no density rule and the
  platform no fill rules. Filler and decap cells fill the rows.
- The block is 47% over its planned size (117,351 cells against 80,000).
  A trial of setup and the walker saved 8,200 cells with every output
  unchanged in simulation, and is not in the frozen RTL (runs/s05).
- Two mutants survive (28 of 30 caught, against a bar of
  26). Each was applied by hand to a scratch copy of the RTL, which is not
  kept, and run against the committed testbench runs, with a scratch
  monitor of the port handshakes that is not kept either.
  - The allocator's recall with `plenty` held low (`nqb_block_alloc.sv`
    line 76) leaves a bank one token instead of two, so a new list that
    starts in a bank in the cycle in which one of its blocks fills waits
    one cycle. The bank-pipeline model of the protocol notes allows every
    token to be recalled whenever the bank did not ask in the cycle
    before. In run `line_change` the mutant accepted 126 primitives one
    cycle later, all in the first pass over the 64 lines, and handed out
    indices in another order. Every list matched the model, every frame
    ended in the same cycle, and the steady rates stayed at 625.0, 769.2
    and 1,000.0 primitives a thousand cycles. In the other eleven runs
    every primitive handshake and every write (cycle and address) came
    out the same. The specification leaves the order of indices free and
    bounds no rate outside the steady window, so no run fails.
  - The clear of the dropped-entry sum (`nqb_frame_ctrl.sv` line 213) is
    redundant at the specified reset length. The banks' drop flags are
    cleared by the same reset, so the sum reloads zero one cycle later.
    Run `overflow` resets the core for the minimum of 16 cycles while
    entries are being dropped and passes on the mutant. Only a one-cycle
    core reset showed it, on a scratch copy of that run, and the design
    itself is not specified for resets that short.
- The walker's mutant that let empty groups take crossbar cycles is
  caught by run `line_change` (937.4 primitives a thousand cycles on the
  mutant against the specification's bound of 990; 1,000.0 on the
  design).

## Building and testing

The test command, which CI runs:

    make ci

It runs the testbench, coverage and mutants of release 1.2 (the patched
sources) through the sign-off command, the model's exactness test, the
four-state check of the 1.2 RTL, synthesis and the layout at full size
through detailed routing, the 1.1 hold ECO and final stage and the ECO of
1.2, the route check (unconstrained endpoints, constraints that match
nothing, macros, supplies, unrouted nets, router DRC, slack against
`signoff/pending`) in both modes, early sign-off in both modes, the
equivalence checks of the routed netlist and of the 1.2 patch, the SLVT
share, the layer rules, the scan shift simulation, the floorplan check,
and the self-tests of every own check, and ends with a count of passes
and failures. On a clean clone of commit `72df0d8` with an empty `HOME`
it passed all 13 checks in 68 minutes at `NUM_CORES=4`, beside the
release run s11d on the same machine. `.ci/run`
installs the Debian packages that the checks call where they are missing,
and stops with the names of the machine's tools that are absent.

## Sign-off and hand-off

`make signoff` builds the 1.1 layout to GDS, with the hold ECO (`make
eco`) between routing and the final stage, then the ECO of release 1.2
(`make eco-layout`) and the resynthesised netlist, and judges release
1.2. The sign-off command (`signoff run signoff/newquay_bin_eco.toml --out
build/signoff -j 2`) starts in the background, and the project's own steps
run one at a time beside it: the layout-only ones at once, and the views,
insertion delay, SRAM taps and hold correlation as soon as the command
has written the parasitics that they read (a step whose parasitics never
come fails). `SIGNOFF_FLAGS=--release` adds the release bars, and
`SIGNOFF_ONLY=slack` gives a trial of about half an hour. Every step
prints one PASS or FAIL line with its own results below it. The target
fails if any step fails, and the command counts as passed only with
SIGNOFF PASS. `make signoff-steps` does the same on a layout that is
already built and starts no layout stage. It runs outside CI. Only one
such run fits the machine's memory at a time. The times below are those of one machine each, and another
machine of the same kind took 5 hours 22 minutes for release 1.0's
build, 3 hours 56 minutes of it in the sign-off command (14,183 s).

| run | whole target | sign-off command | layout |
|---|---|---|---|
| s09b (1.0) | 3 h 7 min | 2 h 21 min (8,469 s) | about 8 min |
| s10c (1.1) | 4 h 35 min to the command's verdict | 4 h 0 min (14,400 s), beside other runs for its first hour | 35 min, 25 of them in the ECO's timing run |
| s11d (1.2) | 4 h 57 min in one invocation, its own steps beside the command | 4 h 20 min (15,583 s), beside a CI run for its first hour | 40 min, 25 of them in the 1.1 hold ECO's timing run; the ECO of 1.2 took 98 s |

The layout of 1.1 includes the hold ECO, whose timing run by the sign-off
command takes about 25 minutes at `-j 4`.

| view | file |
|---|---|
| GDS | `newquay_bin.gds` |
| netlist | `newquay_bin.v`, without physical cells |
| parasitics | `newquay_bin.spef`, sign-off's extraction, one set of rules on ASAP7 |
| abstract | `newquay_bin.lef`, every metal and cut layer up to M7 blocked, supply pins on M7 |
| timing | `newquay_bin_slow.lib`, `_typical.lib`, `_fast.lib`, func mode, one session a corner, without the SDC's driving cell |
| constraints | `newquay_bin_func.sdc`, `newquay_bin_shift.sdc`, as read on the final layout |

The views take the sign-off run's parasitics, so `make views` needs a
sign-off run first. The clock insertion delay is measured on the same
parasitics. The constraints set no clock-path transition limit, so clock
slew is left to sign-off's own clock check (60 ps at the typical corner,
40.9 ps measured). The integration notes (`doc/integration.rst`) give the
insertion delay, hold margins, pin map, power and drop for the chip.

## Other targets

Other targets: `make
synth`, `make place`, `make final`, `make views`, `make picture`, `make
doc-picture`, `make pin-map`, `make spare-list`, `make hold-correlation`, `make clock-taps`, `make eco`, `make
eco-src`, `make eco-synth`, `make eco-netlist`, `make eco-equiv`, `make eco-layout`, `make check-masks`, `make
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
| `rtl/` | the RTL of release 1.1, one module per file, package `nqb_pkg` |
| `eco/` | release 1.2: the patches of the RTL and testbench, the spare-cell patch and the design description of the patched sources |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the testbench, the reference model and the merge-bank probe |
| `tests/` | the model's exactness test, and cases for the project's checks |
| `model/` | Murphi models of the bank pipeline and the frame messages |
| `constraints/` | SDC for the `func` and `shift` modes |
| `platform/` | the script that derives the M7 technology from the kit |
| `flow/` | floorplan, macro, pin, power grid, scan, spare cell, placement, clock tree, routing, hold ECO and functional ECO scripts |
| `scripts/` | the project's own checks, the CI script and netlist utilities |
| `tools/` | the tools' make include, synthesis script, routed repair hook and notes |
| `signoff/` | sign-off configurations of 1.1 and 1.2 with their shared settings, and the locked limits; the pending misses when there are any |
| `doc/` | specification, interface, floorplan, technology, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
