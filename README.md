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

The picture is the floorplan of the final layout of run s13b (commit
`2ed1dcf`), without its wiring (`make doc-picture`). The eight tail-cache
banks stand in two rows, each with its low and high halves in one column
(T0 low, T0 high). The head macros (H) and the merge slices sit in the
channels between the banks of each pair, and the crossbar runs in the gap
between the rows. The front end lies to the west, the block queue (Q)
and the write master to the east. Registers are coloured by the unit in
their names, and every other cell by the unit that most of its
neighbours belong to. The rings mark the 93 clusters of spare cells.

## Release 2.0 on main (not signed off)

Main holds release 2.0: release 1.2's function, outline, pins, modes and
constraints on new base layers, with area and power recovered
(specification, section Release 2.0; runs/s12), and three mends laid out
again in run s13b (runs/s13):

- Full blocks leave a row of banks fast enough at every lane count. Each
  row's flush grant is decided a cycle ahead, so a bank reloads its out
  register in the cycle in which its block leaves. The queue takes first
  the row with more blocks waiting and can drain both rows in one cycle,
  and a bank writes a partial line back from its merge register when the
  out register is busy. Four banks of one row at `LANES` = 4 went from
  909.0 to 1,000.0 primitives a thousand cycles, and the `LANES` = 5
  workload from 791.1 to 966.0 (`make bench-lanes`).
- `m_axi_awvalid`, `m_axi_wvalid`, `s_axil_bvalid`, `s_axil_rvalid` and
  `irq` take their reset port, so they are low from the first cycle after
  the edge that first samples the reset low, as AXI's reset rule asks.
- The route check judges the router's DRC on the database that the final
  stage takes, and the hold ECO stops on any violation. The first layout
  of the mend (s13a) left two violations after the routed repair, which
  the ECO now clears by moving the cell beside them.

The testbench gained tests for each fault and for what the review of the
mends found (design review, rows W1 to W6). The sign-off command gave
SIGNOFF PASS on the s13b layout (29 checks passed; antenna, rebuilt,
levels and faults not applicable; the run wrote runs/signoff.csv with
`--record`). It was run on the built layout, after a first run beside a
CI run had been killed for memory, and the project's own steps were
taken from that layout and from a CI rehearsal of the same build
(runs/s13), so this is not the release run: `make signoff` from a clean
checkout has not been made on 2.0, and release 2.0 is not signed off.

Every figure below comes from run s13b unless the source says otherwise.

| target | required | run s13b | source |
|---|---|---|---|
| core clock | 1.45 GHz | met: setup +11.1 ps at SS with extracted wires, 5% OCV and the SDC's uncertainty (release 2.0 aimed at +10) | sign-off |
| hold | met at SS, TT and FF, both modes | met: +8.1 ps at FF, +14.3 ps at TT, +16.1 ps at SS, both modes (release 2.0: +6 at FF) | sign-off |
| insertion delay | 380 ps core, 450 ps register | core_clk 317.2 ps, reg_clk 331.7 ps at SS (1.2: 323.0, 272.9) | `make check-insertion` on sign-off's parasitics |
| SRAM clock taps | about 45 ps ahead of the flops that write the macros | 16.0 to 49.8 ps, 36.2 ps on average | `make clock-taps` |
| hold delay cells | release 2.0: at most 1,500 | 1,115: 3 on SRAM inputs, 124 on scan inputs, 875 on D pins, 123 other (1.2: 2,726); 594 lockup latches beside them | `make clock-taps` |
| primitives per 1,000 cycles | 950 at each lane count | 982.5 at `LANES` = 2 (985.6, 981.6 and 966.0 at 3, 4 and 5) | testbench `workload`, `make bench-lanes` |
| entries per lane per 1,000 cycles | 950 | 982.5 (1,964.9 at two lanes) | testbench `workload` run |
| lane count | 2 to 5, nearest 80,000 cells | 2 | runs s02, specification section Size |
| size | about 80,000 cells planned; release 2.0: at most 108,500 | 112,978 cells after synthesis (113,635 at commit `7dffe2e`), missed; 130,679 in the final layout | `make synth`, `make check-vt` |
| outline | 1.3:1, 58% starting utilization, fixed at RTL freeze | die 333.234 x 257.310 um, core 329.022 x 252.990 um (1.3005:1), kept from 1.2; 57.12% at the floorplan | `make check-floorplan-stages` |
| SLVT share | at most 28% of cells | 18.34% of 130,679 cells | `make check-vt` |
| power straps | M7 25%, M5 and M6 15% of tracks | M5 8.81%, M6 9.13%, M7 12.96% | `make check-stack` on the GDS |
| stack | no shape on M8, M9, V7, V8 | none, nor on V9 or Pad | `make check-stack` on the GDS |
| static IR drop | at most 3% per rail | 2.23% VDD, 2.12% VSS (estimate, SRAM power counted twice) | sign-off |
| routing | no overflow, no DRC | 28 tracks over the router's adjusted capacity on 28 gcell edges, none short of tracks; 0 router violations in the final database | flow logs, `make check-route` |
| DRC, LVS | no class of error beyond a stock block's | both pass (91,642 markers in 14 rules that stock blocks break too, on 177 sampled windows) | sign-off |
| scan | 32 balanced chains, one clock each | 31 chains of 816 or 817 flops on core_clk, one of 499 on reg_clk; every chain shifts on the routed netlist | `make check-scan` (CI rehearsal, same layout) |
| testbench | BENCH PASS | 12 of 12 runs pass (16 of 16 items) on s13b; the same on commit `663c7cf` with the tests added after it | sign-off |
| coverage, mutants | 90% lines and branches; 85% of mutants, 70% in control | 100% lines, 99.5% branches; mutants 26 of 30 and 18 of 20 on s13b, 28 of 30 and 19 of 20 on commit `663c7cf` with the tests that answer three survivors | sign-off |
| equivalence | proved | the final netlist equal to the synthesized one (sign-off equiv) and to the RTL (`make equiv`, CI rehearsal on the same layout); sign-off's RTL check passes with 580 of 83,260 compare points on 20,000 random cycles | sign-off, `make equiv` |
| power | logic at most 70.0 mW at the workload (release 2.0) | 241.0 mW for the block at TT (estimate, SRAM power counted twice); logic 57.9 mW: clock network 10.3, registers 23.6, other logic 24.0 (1.2: 77.7) | sign-off's power per instance, summed as in the integration notes |

All SRAM figures rest on the macros' typical-only Liberty and abstract
views, so they are estimates. Sign-off adds the specification's SRAM
power (4 mW for each 64x256, 0.8 mW for each 64x28) to the 4.03 mW that
each macro's Liberty view gives, so power and drop are overestimates.

## Release 1.2

Release 1.2 makes a refused `START` an interrupt event: `IRQ_STATUS`
bit 4 `REFUSED` is set by every write of `START` that is answered with
SLVERR, `IRQ_ENABLE` bit 4 enables it, and `ID` reads version 0x02
(interface specification, sections Registers and Interrupt). Nothing else
changes. It is a metal-only ECO on the base layers of release 1.1
(runs/s11), and is rebuilt and signed off from a checkout of commit
`72df0d8`, where the following holds:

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

Of release 2.0, on main (runs/s12 and s13):

- The block synthesizes to 112,978 cells, over the 108,500 of release
  2.0 and above the planned size of about 109,000 before the mends. The
  flush mend added about 550 cells to each merge bank, mostly the
  second source of its write-back data (runs/s13, design review row W3).
- The D-pin hold cells stay near 1.2's (875 against 887), and 594
  lockup latches stand beside the 1,115 hold cells (runs/s12c). The
  SRAM taps lead by 36.2 ps on average (16.0 to 49.8), short of the
  planned 45 ps, although only 3 hold cells sit on SRAM inputs.
- The proofs of setup, the walker and the whole block against release
  1.2 give no answer within 30 minutes, so those rest on the side-by-side
  comparisons of commit `90160d3`. The mended bank, queue, write master
  and register slave now differ from 1.2 by design in the cycles that
  the mends change, so their comparisons and proofs stand for that
  commit (specification, section Release 2.0).
- `make signoff` has not run from a clean checkout on release 2.0, and
  no release run has been made.
- The refused `START` of design review row W5 and the other new tests
  run at the built lane count in sign-off; `make bench-lanes` runs the
  rate tests and the direct write-back test at 3, 4 and 5 lanes.
- With a new line every 10 footprints and an empty primitive 6 to 9
  footprints after the move, the rate is 916.6 primitives a thousand
  cycles: empty primitives fill idle bank cycles only near a move. No
  bound covers that stream.

Of the design, since release 1.0:

- Two mutants of the whole design survive (28 of 30 caught, against a
  bar of 26), the same as at 1.2, and one of the control mutants (19 of
  20). The write master's AW skid register loaded while AWREADY is high
  (`nqb_axi_wr.sv`) changes `m_axi_awaddr` only while `m_axi_awvalid`
  is low in a core reset, which neither the specification nor AXI
  defines (runs/s13). The allocator's recall with `plenty` held low
  (`nqb_block_alloc.sv`) delays a new list by a cycle without failing
  any check, because the specification leaves the order of indices free
  and bounds no rate outside the steady window. The clear of the
  dropped-entry sum (`nqb_frame_ctrl.sv`) is redundant at the specified
  reset length. Run s10's README section at commit `72df0d8` gives the
  runs behind both.
- The software of release 1.1 may have written ones to unlisted bits of
  `IRQ_ENABLE`; from 1.2 on that enables `REFUSED`. The interface
  requires zeros there (design review, row E1).
- `flow/spares.tcl` and `scripts/spare_list.tcl` each trace a flop's
  clock to its port with a similar procedure of about ten lines. They are
  kept apart so that the list's check does not share the generator's code.
- Metal fill is not inserted: the kit's deck has no density rule and the
  platform no fill rules. Filler and decap cells fill the rows.
- DRC runs on the command's sample of the die's windows.

## Building and testing

The test command, which CI runs:

    make ci

It runs the testbench, coverage and mutants through the sign-off command
(with the lock, which holds the testbench byte for byte), the model's
exactness test, the four-state check of the RTL, the park probe,
synthesis and the layout at full size through detailed routing, the
routed hold ECO and the final stage, the route check (unconstrained
endpoints, constraints that match nothing, macros, supplies, unrouted
nets, the router's DRC check of the database that the final stage takes,
slack against `signoff/pending`) in both modes, early
sign-off in both modes, the equivalence check of the routed netlist, the
SLVT share, the layer rules, the scan shift simulation, the floorplan
check, and the self-tests of every own check, the spare-cell patch's
proof among them, and ends with a count of passes and failures.
It also runs the throughput, row-burst and direct write-back tests at
3, 4 and 5 lanes (`make bench-lanes`). A clean clone of commit `36c5186`
with an empty `HOME` at `NUM_CORES=4` passed all 14 checks in about 65
minutes, beside a sign-off run; the commits after it add tests and
documents and change the hold ECO's report reading (which gives the same
database on s13b).
`.ci/run` installs the Debian packages that the checks call where they
are missing, and stops with the names of the machine's tools that are
absent.

## Sign-off and hand-off

`make signoff` builds the layout of main to GDS, with the hold ECO
(`make eco`) between routing and the final stage, and judges it. The ECO
stops without writing its database when the router's report of its
routing lists a violation or is missing, and the route check
(`make check-route`) runs the router's DRC check on the database that
the final stage takes, in CI and as one of the steps below. The sign-off
command (`signoff run signoff/newquay_bin.toml --out
build/signoff -j 2`) starts in the background, and the project's own
steps run one at a time beside it: the layout-only ones at once, and the
views, insertion delay, SRAM taps and hold correlation as soon as the
command has written the parasitics that they read (a step whose
parasitics never come fails). `SIGNOFF_FLAGS=--release` adds the release
bars, and `SIGNOFF_ONLY=slack` gives a trial of about half an hour. Every
step prints one PASS or FAIL line with its own results below it. The
target fails if any step fails, and the command counts as passed only
with SIGNOFF PASS. `make signoff-steps` does the same on a layout that is
already built and starts no layout stage, provided that it gets the
`NUM_CORES` that built the layout: the stages' stamps hold the thread
count, so another one starts the layout again (run s13b). It runs outside CI. Only one
such run fits the machine's memory at a time, and nothing heavy beside
it: at `-j 6` beside a CI run the command was killed for memory (run
s13b). Releases 1.0, 1.1 and 1.2
are signed off from their own commits (`95d8fb0`, `61e87dd`, `72df0d8`)
with the same command. The times below are those of one machine each, and another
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

Other targets: `make synth`, `make place`, `make final`, `make views`,
`make picture`, `make doc-picture`, `make pin-map`, `make spare-list`,
`make hold-correlation`, `make clock-taps`, `make eco`, `make compare
UNIT=...` and `make compare-selftest UNIT=...` (side-by-side comparison
with the 1.2 units, which the flush and reset mends now differ from),
`make change-equiv [UNIT=...]` (proof against the 1.2 RTL), `make power-workload`, `make power-idle`, `make power-gates`,
`make frozen-start`, `make eco-netlist ECO_PATCH=...`, `make eco-equiv`,
`make eco-equiv-selftest`, `make check-masks MASKS_NEW=...`, `make
check-floorplan`, `make bench-lanes LANES="3 4 5" TESTS=...` (the
testbench at other lane counts), `make model` (the protocol models, outside CI; needs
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
| `rtl/` | the RTL of release 2.0, one module per file, package `nqb_pkg` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the testbench, the reference model and the merge-bank probe |
| `tests/` | the model's exactness test, the side-by-side comparisons with the 1.2 units, the power runs, and cases for the project's checks |
| `model/` | Murphi models of the bank pipeline and the frame messages |
| `constraints/` | SDC for the `func` and `shift` modes |
| `platform/` | the script that derives the M7 technology from the kit |
| `flow/` | floorplan, macro, pin, power grid, scan, spare cell, placement, clock tree, routing, hold ECO and spare-cell patch scripts |
| `scripts/` | the project's own checks, the CI script and netlist utilities |
| `tools/` | the tools' make include, synthesis script, routed repair hook and notes |
| `signoff/` | the sign-off configuration with its shared settings, release 1.2's die and pins for the frozen check, and the locked limits; the pending misses when there are any |
| `doc/` | specification, interface, floorplan, technology, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
