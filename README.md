# Newquay-BIN

Newquay-BIN is the two-level macro-tile binner of a mobile tile-based GPU.
It takes screen-space triangles on a 256-bit stream, tests each covered
128x128-pixel macro-tile and its 8x8 grid of 16x16 tiles against the three
edge equations, and appends one entry (primitive ID, 64-bit tile mask) per
touched macro-tile to that macro-tile's list in memory, through an
eight-bank tail cache and a 512-bit AXI4 write master. Software runs frames
over an AXI4-Lite slave at half the core clock. The block is built on ASAP7
with the metal stack cut to M7, at 1.45 GHz, with 26 SRAM macros.

![Placed layout, run p15](doc/layout.png)

The picture is the placed layout of run p15 (`make doc-picture`): the eight
tail-cache banks in two rows with their merge slices and head macros in
the channels, the front end to the west, the block queue and write master
to the east, and the scan ports spread along the north edge above the chain ends.

## Status

The design is **not signed off**. It is synthesized and placed at full size,
with its 32 scan chains stitched and setup met at placement. The clock
tree, routing, GDS and the full sign-off run have not been done yet. The
layout figures come from commit `9c0fdb9` (run p15) unless a row names
another run.

| target | required | measured | source |
|---|---|---|---|
| core clock | 1.45 GHz | placed WNS -0.3 ps, TNS -0.3 ps at SS with 5% OCV and the SDC's uncertainty (target at placement: -35 ps or better) | run p15 (runs/) |
| register clock | 725 MHz | met at placement (included in the WNS above) | run p15 |
| hold | met | -10.7 ps at placement with ideal clocks, to be repaired after the clock tree | run p15, `make place-paths` |
| primitives per 1,000 cycles | 950 | 982.5 | testbench `workload` run |
| entries per lane per 1,000 cycles | 950 | 982.5 (1,964.9 at two lanes) | testbench `workload` run |
| lane count | 2 to 5, nearest 80,000 cells | 2 | runs s02, specification section Size |
| size | about 80,000 cells planned | 120,200 synthesized cells (planned size corrected to 121,000) | `make synth` |
| outline | 1.3:1, 58% starting utilization | 333.8 x 257.9 um die, 1.300:1 core, 58.00% (58.9% placed) | `make check-floorplan` |
| SLVT share | at most 28% of cells | 18.1% of placed cells | `make check-vt` on the placed DEF in CI |
| power straps | M7 25%, M5 and M6 15% of tracks | M5 8.6%, M6 9.0%, M7 12.9% | share part of `scripts/check_stack.py` on run p14's placed DEF |
| static IR drop | at most 3% per rail | 2.46% VDD, 2.16% VSS, an estimate at activity 0.1 | `make ir-estimate`, run p14 |
| insertion delay | 380 ps core, 450 ps register | not measured; an exploratory stock tree gave 306 to 374 ps and 386 ps | run t01 |
| global route overflow | none | 553 | run p15 |
| scan | 32 balanced chains, one clock each | 31 chains of 868 or 869 flops on core_clk, one of 497 on reg_clk; every chain shifts in simulation | `make check-scan`, run p15 |
| routing, DRC, LVS, GDS, stack checks on GDS | pass | not run | |
| testbench | BENCH PASS | 10 of 10 runs pass | `signoff run --only design,bench` |
| coverage | 90% lines and branches | pass | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| equivalence | proved | placed netlist proved equal to the RTL | `make equiv` |
| early sign-off | pass | PARTIAL (every check it makes passes), both modes | `signoff run --early` on the placed DEF |

All SRAM figures rest on the macros' typical-only Liberty and abstract
views, so they are estimates.

## Open items

- The block is 50% over its planned size, which is close to what one
  sign-off run fits on the machine. The specification, section Size, says
  where the cells go.
- Global route still overflows by 553 tracks at bank 1's pin edge, so
  routing has not been tried.
- Hold in shift mode is not repaired yet, since the flow uses the
  functional constraints only.
- The clock tree, with SRAM clock pins tapped early for their hold, is not
  built, and placement repair still adds hold buffers at the SRAM inputs.
- Four placed paths pass only with repair's small cells: the flush bus into
  the queue, the SRAM read into the next address, the lane compare and
  setup's products. They are in runs/p04_setup_repair.rst.

## Building and testing

The test command, which CI runs:

    make ci

It runs the testbench, coverage and mutants through the sign-off command,
the model's exactness test, the four-state check, synthesis, floorplan and
placement at full size, early sign-off of the placed layout in both modes,
the equivalence check, the scan shift simulation, and the project's own
checks with their self-tests, and ends with a count of passes and failures.
It took 23 minutes on a clean checkout with 15 cores.

Other targets: `make synth`, `make place`, `make picture`, `make
check-floorplan`, `make model` (the protocol models, outside CI; needs
Debian's rumur), `make test-model`, `make equiv`.

The build folder is `build/`. A local checkout can link it to a folder
elsewhere; CI starts with an empty one.

## Requirements

- The `signoff` command, which is the project's sign-off.
- The team's synthesis, layout, simulation and equivalence tools, as listed
  in [tools/README.rst](tools/README.rst). Everything that names them is
  kept in `tools/`.
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
  OpenSTA, Verilator, Yosys, KLayout's Python module and ImageMagick's
  `convert` for the picture.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, package `nqb_pkg` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the testbench and the reference model |
| `tests/` | the model's exactness test, and cases for the project's checks |
| `model/` | Murphi models of the bank pipeline and the frame messages |
| `constraints/` | SDC for the `func` and `shift` modes |
| `platform/` | the script that derives the M7 technology from the kit |
| `flow/` | floorplan, macro, pin, power grid, scan and placement scripts |
| `scripts/` | the project's own checks, the CI script and netlist utilities |
| `tools/` | the tools' make include, synthesis script and notes |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, floorplan, technology, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
