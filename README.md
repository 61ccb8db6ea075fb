# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

The block comes as two parts from one set of sources. The 8-lane part
(release 1.3) has eight byte lanes in each slice's round unit. The 16-lane
derivative (release 2.0) has sixteen and takes a partial write about every
100 cycles instead of 200, with the same ports, pin sides, macros, clocks,
modes and targets in a wider die.

<img src="runs/img/r23_top_route.png" width="420" alt="Routed top of release 2.0">

*The routed top of release 2.0 (runs R23 and R24, the same GDS) as a
density map: eight slices in two rows either side of the spine, the west
column with the fabric ports, the TAP and the reset, and the port bands
along the north and south edges.*

## Parts

| Part | Release | Lanes | IDCODE | Slice outline | Die | Release commit | Release build |
|---|---|---|---|---|---|---|---|
| 8-lane | 1.3 | 8 | 32'h3D5A0001 (part 16'hD5A0, version 3) | 162.432 x 172.800 um | 716.256 x 413.910 um | bd4f8de | R20 |
| 16-lane | 2.0 | 16 | 32'h1D5A1001 (part 16'hD5A1, version 1) | 169.776 x 172.800 um | 747.360 x 413.910 um | 19d5139 | R24 |

The derivative builds from `rtl/x16/mrg_pkg.sv` (LANES = 16 and its
IDCODE) and `rtl/x16/mrg_mac_ctrl.sv` (its hash unit lets a waiting check
take turns with the MACs, which gives its writes a wait bound) in place of
the shared files; `rtl/x16/differences.diff` lists every difference.
Every other file of `rtl/` is shared, and `rtl/mrg_*.sv` are exactly the
sources of release 1.3. Earlier releases, the changes between them and how
to rebuild each are in the integration notes (`doc/integration.rst`,
section Releases).

## Status

Release 2.0, the 16-lane derivative, is **closed**. Its release build,
run R24 (`make release` on a fresh clone of commit 19d5139, 101 minutes),
gave **SIGNOFF PASS** under the release bars at both of its levels,
`mrg_slice_x16` (29 passed) and `mrg_top_x16` (30 passed), with `levels`,
`goals` and `record` judged; its hand-off package, every netlist bench and
every own check passed, each own check against the derivative's aims, and
the command ended with `release: both parts passed`. R24 rebuilt the development build of run R23 byte for byte,
and the figures below are R24's (`runs/r23_x16_respin.rst`, `runs/r24_release.rst`).
An earlier build of release 2.0 (run R22, commit 8564bd3, a wider slice
and die) passed sign-off but missed the insertion delay limit, the flat
hold aim and CI's placement check; it was not released, and R23 mends all
three.

Release 1.3, the 8-lane part, stays signed off (run R20, commit bd4f8de).
In R24 its slice, 1.2 top and 1.3 top were built again, and the GDS,
final and synthesized netlists of all three equal R20's
(`signoff/x8_signed.sha256`, `x8-rebuild: every file equals the signed-off
build's`); its testbench passed at `mrg_slice` and `mrg_top-eco` with
R20's figures. Its sources (`rtl/mrg_*.sv`) are exactly R20's, so R20's
sign-off stands.

## Targets

Each figure names its run; R20 is the release build of 1.3 (commit
bd4f8de) and R24 the release build of 2.0 (commit 19d5139).

| Target | Limit | 8-lane, release 1.3 (R20) | 16-lane, release 2.0 (R24) |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS under `--release` | PASS, PASS | PASS, PASS |
| Slice timing, every mode (sign-off) | WNS >= 0 at SS and FF | +34.1 ps setup, +18.8 ps hold | +26.3 ps setup, +27.7 ps hold |
| Top timing, slices by their views (sign-off) | WNS >= 0 at SS and FF | +101.7 ps setup, +11.1 ps hold | +63.5 ps setup, +18.6 ps hold |
| Flat timing of the die, every mode (own check) | WNS >= 0; 2.0 aims +20 ps setup at SS, +10 ps hold at FF | +39.0 ps setup, +7.7 ps hold | +33.5 ps setup, +18.6 ps hold |
| Insertion delay from the corner pin (own check) | at most 590 ps; 2.0 aim 580 ps | 549.0 ps SS, 399.1 ps FF | 556.3 ps SS, 403.5 ps FF |
| Skew over every register of the die (own check) | within 100 ps; 2.0 aim 50 ps | 43.4 / 44.7 ps | 39.4 / 28.3 ps |
| Write interval x LANES (sign-off bench) | at most 1,600 | 1,528 (191 x 8) | 1,520 (95 x 16) |
| Lanes reported by the bench | 16 for the derivative | 8 | 16 |
| Worst held wait, tier 1 / tier 2 (sign-off bench) | B1 / B2 for the bench's channel | 3,740 / 4,011 against 22,744 / 206,273 | 2,099 / 2,225 against 14,742 / 124,869 |
| Slice cells after synthesis | at most 1.5 x 54,000 | 50,145 | 52,166 |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,595 | 17,609 |
| Slice outline and utilization, placed / routed | 53% within 2 points, aim 54.5% routed | 162.432 x 172.800 um, 53.2% / 54.60% | 169.776 x 172.800 um, 51.8% / 54.33% |
| Die and channels | channels at most 12 um | 716.256 x 413.910 um, 10.368 um | 747.360 x 413.910 um, 10.800 um |
| Scan chains | at most 1,000 flops, within one flop in a slice | slice 16 of 478 to 479, top 70 of 811 to 958 | slice 16 of 479 to 480, top 70 of 811 to 960 |
| SLVT share | at most 28% | slice 6.94%, top 7.06% | slice 5.54%, top 9.10% |
| Hold buffers | under 8% of cell area | slice 2.93%, top 4.09% | slice 5.67%, top 6.46% |
| Static IR drop, both levels summed (own check) | 3% per rail at 1.25 x max(full load, shift) | VDD 2.37%, VSS 2.35% | VDD 2.29%, VSS 2.04% |
| Static IR drop at the workload, top / slice (sign-off) | 1.6% / 0.8% | 1.53% / 0.50% (worst rail) | VDD 1.19% / 0.65%, VSS 1.32% / 0.31% |
| Power at the workload (sign-off) | none | slice 35.50 mW, die 294.05 mW | slice 38.60 mW, die 319.60 mW |
| Spare cells | about 1% of cell area | slice 0.90%, top 1.10% | slice 0.88%, top 1.11% |
| IDCODE | IEEE 1149.1 | 32'h3D5A0001 | 32'h1D5A1001 |
| Coverage, lines / branches | 90% | slice 99.7 / 99.3%, top 99.8 / 99.5% | slice 99.7 / 99.1%, top 99.8 / 99.3% |
| Mutants, all / control | 85% / 70% | slice 96.7 / 95%, top 100 / 95% | slice 96.7 / 95%, top 100 / 95% |

Power by group, the IR maps and the area by class of the first derivative
layout are in the run record of R21 (`runs/r21_x16_dev.rst`); R23's record
has the IR maps of the derivative's new mesh.

## Open items

- The slice's own clock tree reaches its latest registers 216 ps after
  its pin at SS, over the 210 ps budget of that stage. The top's tree
  brings the slice pins in at 329 to 339 ps, so the insertion delay
  (556.3 ps) keeps its limit; nine trials of the tree builder's settings
  came no more than 2.6 ps earlier (run R23).
- Sign-off's extraction rules hold one width for each layer, so a wide
  wire is priced at the least width's resistance, and the flow's own
  extraction disagrees with sign-off's there. The derivative's first tree
  was chosen on the flow's figures and missed the insertion limit (R22);
  trees are now timed with sign-off's parasitics before they are chosen.
- The check_turns test tells the derivative's hash turns from MACs first
  by 5 to 9 writes a burst; with slower line processors a MAC-first copy
  could pass. The check wait W(c) and the MAC wait under the turns are
  counted from the RTL and not searched, the stage-time searches model
  only the line processor and the hash unit, and `make stage-times` runs
  outside CI.
- The bench's write interval averages completions over 19 intervals and
  reads 95 cycles where the slot arithmetic gives 99; its margin to the
  1,600 target is about 1%, not 5%.
- The derivative's outline and die are held by goals of its own
  configurations, not by the locked limits, which leave them out.
- Mutants that survive: at 8 lanes slice 22 and 99 and top 105 (R20), at
  16 lanes slice 22 and 98 (the same two changes to the hash unit's clock
  enable) and top 105 (the same hazard-table condition); the argument for
  each is in the specification, section Mutants that no run can catch.
- Parts of release 1.2 read the IDCODE of release 1.1; the hand-off
  manifest tells them apart.
- Sign-off's DRC runs on a sample of windows (630 of the derivative top's
  3,150), and paths and power that touch the SRAM rest on its
  typical-only timing view and are estimates.

## Building and signing off

Each part builds in a folder of its own, so both build side by side:

| Command | What it does |
|---|---|
| `make PART=x16 signoff` | the derivative: slice and top to GDS, `signoff run` at `mrg_slice_x16` and `mrg_top_x16`, the hand-off package, the netlist benches and the own checks, in `build/x16` |
| `make PART=x8 signoff` | the 8-lane part: the 1.2 slice and top to GDS, the metal-only ECO of 1.3, `signoff run` at `mrg_slice` and `mrg_top-eco`, its hand-off package, netlist benches and own checks, in `build/` |
| `make PART=x8 x8-rebuild` | the 8-lane part's layouts built again and compared with the checksums of its signed-off build (`signoff/x8_signed.sha256`, run R20), and its testbench run at `mrg_slice` and `mrg_top-eco` |
| `make release` | from an empty build folder and a clean checkout, the derivative's whole sign-off under the release bars beside the 8-lane part's rebuild |
| `make stage-times` | the state searches of the wait bounds' stage times for both parts (`protocol/stage_times`), held to the specification's figures; `make stage-times-self-test` shows them failing on bad inputs |

Stages restart where their inputs' content changed. PART=x16 is needed on
every make call for the derivative (for example `make PART=x16
top-final`); without it make builds the 8-lane part. The release build
takes `THREADS` for each slice's layout and `SIDE_THREADS` for each top's,
and repeats exactly only at the same counts (8 and 6 in runs R20 to R24).
The hand-off package is described in `doc/handoff.rst` and the own checks
in `doc/checks.rst`.

## Test command

    make ci

It runs, at the derivative, `signoff run --only
lock,design,bench,coverage,mutants` at the slice and at the top, the
reference-model tests and the comparison of `rtl/x16` with its listed
differences (with its bad input), the slice's flow through placement with
its placement and scan checks, the equivalence check of the placed slice
against the RTL, and `signoff run --early` on the placed slice and on the
top's synthesized netlist; and, at the 8-lane part, `signoff run --only
lock,design,bench` at `mrg_slice` and at the top of release 1.3
(`mrg_top-eco`, on the patched copy that `make eco-src` writes). The top
is synthesized against the views of the routed slice, so CI also takes
the derivative's slice through routing.

The steps run in three lanes: the derivative top's bench run with five
threads, the flow lane and the slice bench runs with four each. Each step
writes its own log in `build/ci/`. A step that fails, or that can't run
because the step that builds its input failed, fails CI, and its log is
printed at the end. The other steps still run. You can run any step alone
through its make target, for example `make PART=x16 bench-top`.

| Lane | Steps | Time |
|---|---|---|
| 1 | bench, coverage and mutants of the derivative's top (`PART=x16 bench-top`) | 1,151 s |
| 2 | reference-model tests and the `rtl/x16` comparison, the derivative slice's flow to placement, its placement and scan checks, equivalence, views, top synthesis, both early runs | 1,133 s in all |
| 3 | bench, coverage and mutants of the derivative's slice, then the 8-lane part's lock, design and bench at `mrg_slice` and `mrg_top-eco` | 743, 86 and 75 s |

The times come from one run of `.ci/run` on a fresh clone of commit
e3c3aa8 (the release commit 19d5139 with `FLOW_HOME` exported to every
step) with an empty build folder, in a bare environment (`env -i` with
only `PATH` and an empty home folder). It ran beside the release build
of run R24, with a load of 14 to 30 on 15 cores, and took 19 minutes 11
seconds, inside the 20-minute aim; every one of the 12 steps passed. The
slice's placement check read 51.8% of the core against 53% within 2
points. An earlier run on an idle machine (commit 92c5198, before the
check_turns test and the new outline) took 13 minutes 40 seconds.

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3 with pytest, rumur for the protocol models,
`patch`, the z3 solver from PyPI (`pip install z3-solver`), Yosys with
`read_slang` and a C++ compiler for the stage-time searches, and the
machine's `signoff` command, which is the project's sign-off. Only a run of
`signoff` that ends in SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools and their versions are named in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/x16/` the derivative's own package and MAC control |
| `sim/` | simulation models of the SRAM macro and the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench of both parts, and the pending list |
| `eco/` | the patches of release 1.3's metal-only ECO |
| `tests/` | reference-model tests, unit and smoke benches, `cases/` (own vectors) and `fixtures/` |
| `refmodel/` | Python reference model |
| `protocol/` | Murphi models of the hazard protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both parts, the specification's limits and the 8-lane part's signed-off checksums |
| `doc/` | specification, interface, design review, integration, hand-off and check notes |
| `runs/` | run table, run records, area tables and the recorded sign-off figures |
