# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

<img src="runs/img/r18_top_route.png" width="420" alt="Routed top">

*The routed top of release 1.2 (run R18) as a density map: eight slices
in two rows either side of the spine, the west column with the fabric
ports, the TAP and the reset, and the port bands along the north and south
edges. Release 1.3 has the same cells and wires but for six nets of the
spine:*

<img src="runs/img/r19_top_eco.png" width="420" alt="ECO of release 1.3">

*The top of release 1.3 (runs R19 and R20, pixel for pixel): the spare
OAI21 that the ECO took, in red, and the six rerouted nets, in orange,
beside the TAP.*

## Status

Release 1.3 (commit bd4f8de, run R20) is signed off. It is release
1.2 with the TAP's IDCODE version field set to 3 (32'h3D5A0001), made by
a metal-only ECO on the routed 1.2 top. Its release build, run R20 (`make
release` on a fresh clone of commit bd4f8de, `runs/r20_release.rst`),
gave:

- `mrg_slice`: **SIGNOFF PASS** under the release bars, with `goals` and
  `record` judged.
- `mrg_top-eco`: **SIGNOFF PASS** under the release bars, with `frozen`,
  `levels`, `goals` and `record` judged. The frozen check against the
  signed-off 1.2 top: no cell added, removed, moved or resized, the base
  layers, placement, clock tree, ports, pins and outline unchanged, and
  every wire and via on M1 to M9 unchanged but those of the six nets that
  the ECO routes again.
- The hand-off package built from the 1.3 databases passed every read-back
  check, the netlist benches (scan load and unload of every chain,
  four-state reset, MBIST with faults, and the TAP reading 32'h3D5A0001
  from the final netlist) passed, 1.2's scan description loaded and
  unloaded every chain of the 1.3 netlist, and every own check passed.
  The pending list (`tb/pending`) is empty.

R20 rebuilt both 1.2 GDS files byte for byte as run R18 had, and the 1.3
top's GDS as the development build of run R19 had, from which
`runs/signoff.csv` was recorded for `mrg_top-eco`.

The figures below are release 1.3's, from run R20 at commit bd4f8de,
unless the row names another run. Every figure equals release 1.2's (run
R18) but where the table says otherwise.

| Target | Limit | Measured (release 1.3) | Run |
|---|---|---|---|
| Slice timing, every mode | WNS >= 0 at SS and FF | +34.1 ps setup (SS), +18.8 ps hold (FF), the slice of 1.2 | R20, sign-off |
| Top timing, every mode, slices by their Liberty views | WNS >= 0 at SS and FF | +101.7 ps setup (SS), +11.1 ps hold (FF) | R20, sign-off |
| Flat timing of the die, every mode | WNS >= 0 at SS and FF (1.2 aims: +20 ps setup, +5 ps hold) | +39.0 ps setup (SS), +7.7 ps hold (FF) | R20, own check |
| Insertion delay from the corner pin | at most 590 ps (1.2 aim: 580 ps) | 549.0 ps (SS), 399.1 ps (FF) | R20, own check |
| Skew over every register clock pin of the die | within 100 ps (1.2 aim: 49.1 ps) | 43.4 ps (SS), 44.7 ps (FF) | R20, own check |
| Write interval x LANES | at most 1,600 | 1,528 (191 cycles x 8 lanes) | R20, sign-off bench |
| Worst wait of a partial write held to the bound, any run | B1 22,744 and B2 206,273 cycles for the testbench's channel | 3,740 and 4,011 cycles | R20, sign-off bench |
| Slice cells after synthesis | at most 1.5 x 54,000 | 50,145 | R20, sign-off |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,595 (the patched top's synthesis, against which equivalence is proved; 1.2: 17,081) | R20, sign-off |
| Slice outline and utilization | rectangle, 53% within 2 points (1.2 aim: 54.5%) | 162.432 x 172.800 um, 54.60% routed | R20, sign-off and own check |
| Die | from the slice outline | 716.256 x 413.910 um | R20, sign-off |
| Channels between slices | at most 12 um | 10.368 um | R20, own check |
| Routing layers | slice to M6, top to M7, M8 and M9 for power | as limited; the ECO's wires on M2 to M6 | R20, sign-off |
| Scan chains | at most 1,000 flops, balanced within a slice | slice 16 of 478 to 479, top 70 of 811 to 958, as 1.2 | R20, own check |
| SLVT share | at most 28% | slice 6.94%, top 7.06% | R20, own check |
| Hold buffers | under 8% of cell area | slice 2.93%, top 4.09% | R20, own check |
| Static IR drop, both levels | 3% at 1.25 x max(full load, shift) | VDD 2.37%, VSS 2.35% (top 1.53% and slice 0.50% at workload power) | R20, own check and sign-off |
| Power at the workload | none | slice 35.50 mW, die 294.05 mW | R20, sign-off |
| Spare cells | about 1% of cell area | slice 920 cells (0.90%), top 630 cells (1.10%); one top OAI21 used by the ECO, 503 spare gates left at the top | R20, flow |
| IDCODE | IEEE 1149.1 | 32'h3D5A0001, version 3 (1.0: 32'h1D5A0001; 1.1 and 1.2: 32'h2D5A0001) | R20, hand-off TAP bench and netlist MBIST bench |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, M8, M9 unchanged | 0, 0, 0, 0; 6 nets rerouted; mask layers changed: M2 to M6 and V1 to V5 (M1 only in its via cells, with the same geometry) | R20, sign-off frozen check and layer comparison |
| Hazard reply | 4 cycles | checked by assertion in every run | testbench |
| Coverage | 90% of lines and branches | slice 99.7% and 99.3%, top 99.8% and 99.5% | R20, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 95%, top 100% and 95% | R20, sign-off |

What is still open or only noted:

- The slice's utilization, 54.60%, is 0.1 points over the 54.5% of
  release 1.0, within the target's tolerance. The area table of R18 names
  the classes that hold it there: the spares raised to about 1% (+39 um2),
  the hold buffers (+39 um2) and the synthesized logic (+60 um2, about
  33 um2 of it the folded RTL's own), against 138 um2 less of setup
  repair.
- Flat hold at FF has 7.7 ps, inside the 1.2 aim of 5 ps but under
  1.0's 9.8 ps. The hold margins of the flow are those of 1.0.
- The testbench's runs take 43 to 46 s at each level, which the sign-off
  command notes as over its 40 s.
- Parts of release 1.2 read the IDCODE of release 1.1, so the TAP can't
  tell those two apart; the hand-off manifest can. Release 1.3 reads its
  own version. The scan chains of 1.2 and 1.3 are the same, and 1.1's
  test patterns apply to neither.
- The version bits are not on ties of their own: a later version change
  is a spare-gate ECO for each bit that goes from 0 to 1 and a rewire for
  each that goes from 1 to 0. A spare group holds no flop, so a change
  that needs a register is an ECO on the base layers.
- Sign-off's DRC runs on a sample of windows (605 of 3,024 at the top).
  In runs R19 and R20 six of them covered the ECO's nets (together x 237.6 to
  274.5 um, y 175.5 to 197.7 um, read from the windows' GDS), and the
  rest of the die's wires are those of 1.2; the other windows of 1.2 are
  not all checked either.
- Three mutants survive (slice 22 and 99, top 105). No run can see them;
  the argument for each is in the specification, section Mutants that no
  run can catch. The checks that catch top mutants 9 and 27 have limits,
  given there too.
- Review case C5 stays as decided: the responses are not merged, and the
  spine is 58 um wide, which costs 28 um of die height (about 7% of the
  die).
- Paths and power that touch the SRAM rest on its typical-only timing
  view and are estimates.

The run records under `runs/`, `doc/design_review.rst` and the integration
notes (`doc/integration.rst`) give the details.

## Release 1.3

Release 1.3 replaces release 1.2 with the same ports, pins, outline, die,
cells, clock tree and function but for the IDCODE's version field:

- `eco/rtl_idcode.patch` sets the IDCODE to 32'h3D5A0001 and
  `eco/tb_idcode.patch` the testbench's expected value, in a copy of the
  RTL and testbench (`build/eco/src`). `rtl/` and `tb/` stay release
  1.2's, so `make` still builds 1.2 byte for byte.
- `scripts/eco_patch.py` finds the one register input whose function
  changes, and `scripts/eco_spares.py` makes the new function from one
  spare OAI21 placed in 1.2, 19.9 um from the register, and proves it
  equal to the patched RTL's synthesis (specification, section
  Release 1.3).
- `flow/eco/top_spares.tcl` rewires the gate on the routed 1.2 top and
  routes only the six nets whose pins changed, holding every other wire.
- Sign-off level `mrg_top-eco` (`signoff/mrg_top_eco.toml`) includes the
  locked top limits and freezes everything but those six nets against the
  signed-off 1.2 top; `scripts/gds_layers.py` compares the two top GDS
  files layer by layer.

`make signoff` builds the slice and the top of 1.2, applies the ECO,
signs off `mrg_slice` and `mrg_top-eco`, writes the hand-off package of
1.3 (`make handoff`, see `doc/handoff.rst`) and runs the netlist benches
and the project's own checks (`make own-checks`, see `doc/checks.rst`) on
the 1.3 top. `make release` does the same from an empty build folder and
a clean checkout, under the release bars. `make handoff
HANDOFF_LEVELS=base` builds the package of 1.2. The package is built,
never committed.

## Earlier releases

Releases are named by commit. To rebuild one, check out its commit into a
fresh clone and run `make release` there:

| Release | Commit | Release build | What it is |
|---|---|---|---|
| 1.0 | 357f133 | R11 (`runs/r11_release.rst`) | the first layout of both levels |
| 1.1 | f78e281 | R16 (`runs/r16_release.rst`) | a functional ECO on the routed 1.0 layouts, IDCODE version 2 |
| 1.2 | 40571ff | R18 (`runs/r18_release.rst`) | 1.1's function laid out again from its RTL |
| 1.3 | bd4f8de | R20 (`runs/r20_release.rst`) | 1.2 with IDCODE version 3, by a metal-only ECO on the routed 1.2 top |

At 1.1's commit, `make release` rebuilds release 1.0 first and then applies
the ECO, and `make signoff-base` signs off release 1.0 alone. At 1.3's,
`make release` rebuilds release 1.2 first and then applies the metal-only
ECO; the 1.2 layouts come out byte for byte as at 1.2's commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macro and the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench, as the specification's lock holds it, and the pending list |
| `tests/` | reference-model tests, unit and smoke benches, `cases/` (own vectors) and `fixtures/` |
| `refmodel/` | Python reference model |
| `protocol/` | Murphi models of the hazard protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration, hand-off and check notes |
| `runs/` | run table, run records, area tables and the recorded sign-off figures |

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3 with pytest, rumur for the protocol models,
and the machine's `signoff` command, which is the project's sign-off. Only
a run of `signoff` that ends in SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools and their versions are
named in `tools/README.rst`. The release build also needs `patch`, which
applies the ECO's patches, and the z3 solver from PyPI (`pip install
z3-solver`), with which the ECO's steps prove their results.

## Test command

    make ci

It runs the reference-model tests, `signoff run --only
lock,design,bench,coverage,mutants` at the slice and at the top of
release 1.3 (`mrg_top-eco`, on the patched copy of the RTL and testbench
that `make eco-src` writes), the slice's flow
through placement with its placement and scan checks, the equivalence
check of the placed slice against the RTL, and `signoff run --early` on
the placed slice and on the top's synthesized netlist. The top is
synthesized against the views of the routed slice, so CI also takes the
slice through routing.

The steps run in three lanes: the patched top's bench run with five threads, the
flow lane and the slice's bench run with four each. Each step writes its
own log in `build/ci/`. A step that fails, or that can't run because the
step that builds its input failed, fails CI, and its log is printed at
the end. The other steps still run. You can run any step alone through its
make target, for example `make bench-top`.

| Lane | Step | Make target | Time |
|---|---|---|---|
| 1 | bench, coverage and mutants of the top of release 1.3 | `bench-top` | 827 s |
| 2 | reference-model tests, slice flow to placement, checks, equivalence, views, top synthesis, early runs | `test` ... `early-top` | 725 s in all |
| 3 | bench, coverage and mutants of the slice | `bench-slice` | 481 s |

The times come from one run of `.ci/run` on a fresh clone of commit
6741b72, which builds from the same sources as the release commit bd4f8de,
with an empty build folder and an empty home folder, on a machine with no
other run. It passed every step and took 13 minutes 47 seconds, inside the
20-minute aim. The top's bench lane is the longest.

`make model` runs the protocol models, outside CI. `make signoff` and
`make release` (see Release 1.3) run outside CI too; the release build of
1.3 took 94 minutes in run R20, with eight threads for the slice's layout,
six for the top's layout and ECO, and twelve for sign-off.
