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

<img src="runs/img/r21_top_route.png" width="420" alt="Routed top of release 2.0">

*The routed top of release 2.0 (runs R21 and R22, the same GDS) as a
density map: eight slices in two rows either side of the spine, the west
column with the fabric ports, the TAP and the reset, and the port bands
along the north and south edges.*

## Parts

| Part | Release | Lanes | IDCODE | Slice outline | Die | Release commit | Release build |
|---|---|---|---|---|---|---|---|
| 8-lane | 1.3 | 8 | 32'h3D5A0001 (part 16'hD5A0, version 3) | 162.432 x 172.800 um | 716.256 x 413.910 um | bd4f8de | R20 |
| 16-lane | 2.0 | 16 | 32'h1D5A1001 (part 16'hD5A1, version 1) | 172.800 x 172.800 um | 757.728 x 413.910 um | 8564bd3 | R22 |

The derivative builds from `rtl/x16/mrg_pkg.sv` (LANES = 16 and its
IDCODE) and `rtl/x16/mrg_mac_ctrl.sv` (its hash unit lets a waiting check
take turns with the MACs, which gives its writes a wait bound) in place of
the shared files; `rtl/x16/differences.diff` lists every difference.
Every other file of `rtl/` is shared, and `rtl/mrg_*.sv` are exactly the
sources of release 1.3. Earlier releases, the changes between them and how
to rebuild each are in the integration notes (`doc/integration.rst`,
section Releases).

## Status

Release 2.0, the 16-lane derivative, is **not closed**. Its release
build, run R22 (`make release` on a fresh clone of commit 8564bd3, 82
minutes), gave **SIGNOFF PASS** under the release bars at both of its
levels, `mrg_slice_x16` (29 passed) and `mrg_top_x16` (30 passed), with
`levels`, `goals` and `record` judged, and its hand-off package and every
netlist bench passed. Two of the project's own targets fail, so the
release target ended with failed steps: the die's clock insertion delay at
SS is 632.2 ps against the 590 ps limit, and flat hold at FF is 2.9 ps
against the derivative's 10 ps aim (every other own check passed). R22
rebuilt the development build of run R21 byte for byte, and the figures
below are R22's (`runs/r21_x16_dev.rst`, `runs/r22_release.rst`).

Release 1.3, the 8-lane part, stays signed off (run R20, commit bd4f8de).
In R22 its slice, 1.2 top and 1.3 top were built again, and the GDS, final
and synthesized netlists of all three equal R20's (`signoff/x8_signed.sha256`),
but R22's own comparison step failed on a path fault before it compared;
`sha256sum -c` on R22's build found all nine equal, and `make PART=x8
x8-rebuild` on a fresh clone of commit 92c5198, which mends that step,
found every file equal and passed every step. Its
testbench passed at `mrg_slice` and `mrg_top-eco` with R20's figures. Its
sources (`rtl/mrg_*.sv`) are exactly R20's, so R20's sign-off stands.

## Targets

Each figure names its run; R20 is the release build of 1.3 (commit
bd4f8de) and R22 the release build of 2.0 (commit 8564bd3).

| Target | Limit | 8-lane, release 1.3 (R20) | 16-lane, release 2.0 (R22) |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS under `--release` | PASS, PASS | PASS, PASS |
| Slice timing, every mode (sign-off) | WNS >= 0 at SS and FF | +34.1 ps setup, +18.8 ps hold | +24.8 ps setup, +25.5 ps hold |
| Top timing, slices by their views (sign-off) | WNS >= 0 at SS and FF | +101.7 ps setup, +11.1 ps hold | +47.5 ps setup, +6.0 ps hold |
| Flat timing of the die, every mode (own check) | WNS >= 0; 2.0 aims +20 ps setup at SS, +10 ps hold at FF | +39.0 ps setup, +7.7 ps hold | +44.7 ps setup, **+2.9 ps hold (aim missed)** |
| Insertion delay from the corner pin (own check) | at most 590 ps; 2.0 aim 580 ps | 549.0 ps SS, 399.1 ps FF | **632.2 ps SS (limit missed)**, 472.6 ps FF |
| Skew over every register of the die (own check) | within 100 ps; 2.0 aim 50 ps | 43.4 / 44.7 ps | 49.0 / 46.4 ps |
| Write interval x LANES (sign-off bench) | at most 1,600 | 1,528 (191 x 8) | 1,520 (95 x 16) |
| Lanes reported by the bench | 16 for the derivative | 8 | 16 |
| Worst held wait, tier 1 / tier 2 (sign-off bench) | B1 / B2 for the bench's channel | 3,740 / 4,011 against 22,744 / 206,273 | 2,099 / 2,225 against 14,742 / 124,869 |
| Slice cells after synthesis | at most 1.5 x 54,000 | 50,145 | 52,166 |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,595 | 17,588 |
| Slice outline and routed utilization | 53% within 2 points, aim 54.5% | 162.432 x 172.800 um, 54.60% | 172.800 x 172.800 um, 53.29% |
| Die and channels | channels at most 12 um | 716.256 x 413.910 um, 10.368 um | 757.728 x 413.910 um, 10.368 um |
| Scan chains | at most 1,000 flops, within one flop in a slice | slice 16 of 478 to 479, top 70 of 811 to 958 | slice 16 of 479 to 480, top 70 of 811 to 960 |
| SLVT share | at most 28% | slice 6.94%, top 7.06% | slice 8.54%, top 10.39% |
| Hold buffers | under 8% of cell area | slice 2.93%, top 4.09% | slice 5.86%, top 3.69% |
| Static IR drop, both levels summed (own check) | 3% per rail at 1.25 x max(full load, shift) | VDD 2.37%, VSS 2.35% | VDD 2.22%, VSS 2.41% |
| Power at the workload (sign-off) | none | slice 35.50 mW, die 294.05 mW | slice 38.72 mW, die 320.63 mW |
| Spare cells | about 1% of cell area | slice 0.90%, top 1.10% | slice 0.95%, top 1.12% |
| IDCODE | IEEE 1149.1 | 32'h3D5A0001 | 32'h1D5A1001 |
| Coverage, lines / branches | 90% | slice 99.7 / 99.3%, top 99.8 / 99.5% | slice 99.7 / 99.1%, top 99.8 / 99.3% |
| Mutants, all / control | 85% / 70% | slice 96.7 / 95%, top 100 / 95% | slice 96.7 / 95%, top 100 / 95% |

Power by group, the IR maps and the area by class are in the run record of
R21 (`runs/r21_x16_dev.rst`).

## Open items

- Insertion delay of the derivative: 632.2 ps at SS, over the 590 ps
  limit. Sign-off's extraction times the derivative's 0.16 um tree with
  BUFx24 drivers about 64 ps slower to the slice clock pins than the
  flow's extraction did, when the choice of that tree was made on the
  flow's figures alone. The next layout should time the tree with
  sign-off's parasitics before it is chosen (run record R21).
- Flat hold of the derivative at FF: 2.9 ps (aim 10 ps), on a top scan
  input (`scan_in[69]` to the fabric request buffer); the top's hold
  margins are the 8-lane part's.
- The 16-lane wait bound rests on the hash unit's turn-taking pick, which
  no run catches: a copy of the RTL with MACs first passes every run. The
  bound's stage times S_want, S_lp, T_h and C_h come from state searches
  that are not in the repository. Both are listed in the specification,
  section The 16-lane derivative.
- The bench's write interval averages completions over 19 intervals and
  reads 95 cycles where the slot arithmetic gives 99; its margin to the
  1,600 target is about 1%, not 5%.
- The derivative's outline and die are held by goals of its own
  configurations, not by the locked limits, which leave them out.
- CI fails its derivative placement check (50.9% placed against 53% within
  2 points, see Test command).
- Mutants that survive: at 8 lanes slice 22 and 99 and top 105 (R20), at
  16 lanes slice 22 and 98 (the same two changes to the hash unit's clock
  enable) and top 105 (the same hazard-table condition) in R22; the
  argument for each is in the specification, section Mutants that no run
  can catch.
- Parts of release 1.2 read the IDCODE of release 1.1; the hand-off
  manifest tells them apart.
- Sign-off's DRC runs on a sample of windows, and paths and power that
  touch the SRAM rest on its typical-only timing view and are estimates.

## Building and signing off

Each part builds in a folder of its own, so both build side by side:

| Command | What it does |
|---|---|
| `make PART=x16 signoff` | the derivative: slice and top to GDS, `signoff run` at `mrg_slice_x16` and `mrg_top_x16`, the hand-off package, the netlist benches and the own checks, in `build/x16` |
| `make PART=x8 signoff` | the 8-lane part: the 1.2 slice and top to GDS, the metal-only ECO of 1.3, `signoff run` at `mrg_slice` and `mrg_top-eco`, its hand-off package, netlist benches and own checks, in `build/` |
| `make PART=x8 x8-rebuild` | the 8-lane part's layouts built again and compared with the checksums of its signed-off build (`signoff/x8_signed.sha256`, run R20), and its testbench run at `mrg_slice` and `mrg_top-eco` |
| `make release` | from an empty build folder and a clean checkout, the derivative's whole sign-off under the release bars beside the 8-lane part's rebuild |

Stages restart where their inputs' content changed. PART=x16 is needed on
every make call for the derivative (for example `make PART=x16
top-final`); without it make builds the 8-lane part. The release build
takes `THREADS` for each slice's layout and `SIDE_THREADS` for each top's,
and repeats exactly only at the same counts (8 and 6 in runs R20 to R22).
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
| 1 | bench, coverage and mutants of the derivative's top (`PART=x16 bench-top`) | 820 s |
| 2 | reference-model tests and the `rtl/x16` comparison, the derivative slice's flow to placement, its placement and scan checks, equivalence, views, top synthesis, both early runs | 792 s in all |
| 3 | bench, coverage and mutants of the derivative's slice, then the 8-lane part's lock, design and bench at `mrg_slice` and `mrg_top-eco` | 464, 79 and 67 s |

The times come from one run of `.ci/run` on a fresh clone of commit
92c5198, which builds from the same sources as the release commit 8564bd3
but for the 8-lane rebuild's checksum step, with an empty build folder and
an empty home folder, on a machine with no other run. It took 13 minutes
40 seconds, inside the 20-minute aim, and **failed one step**: the
derivative slice's placement check (`slice-check`) reads 50.9% of the core
at placement against 53% within 2 points. The outline is sized for 53%
once routed (53.29% in R22), and repair and hold buffers come after
placement, so the check's window, which the 8-lane slice met at
placement, does not fit the derivative's sizing. The check stays as it is
and the miss is open; every other step passed.

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3 with pytest, rumur for the protocol models,
`patch`, the z3 solver from PyPI (`pip install z3-solver`), and the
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
