# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

<img src="runs/img/r10_top_route.png" width="420" alt="Routed top">

*The routed top (run R10) as a density map: eight slices in two rows
either side of the spine, the west column with the fabric ports, the TAP
and the reset, and the port bands along the north and south edges.*

## Status

Release 1.0 (commit 357f133, run R11, tag `v1.0`) is signed off:
`signoff run --release` passed at `mrg_slice` and `mrg_top`.

Release 1.1 (commit f78e281, run R16, tag `v1.1`) is signed off. It is an
ECO on the routed 1.0 layouts. Its release build, run R16 (`make release`
on a fresh clone of commit f78e281, `runs/r16_release.rst`), rebuilt
release 1.0 to the GDS of R11 byte for byte, applied the ECO at both levels
and gave:

- `mrg_slice-eco`: **SIGNOFF PASS** under the release bars, with `frozen`,
  `goals` and `record` judged. The ECO added 5,425 cells and removed,
  resized or moved none (14,450 nets rerouted).
- `mrg_top-eco`: **SIGNOFF PASS** under the release bars, with `frozen`,
  `levels`, `goals` and `record` judged. The top's own ECO added 4 cells
  beside the TAP for the new IDCODE and removed, resized or moved none
  (19 nets rerouted).
- The hand-off package built from the ECO databases and the netlist
  benches passed. Of the own checks, all passed but the slice's
  utilization, which is 56.48% against 53% within 2 points, because the ECO
  adds cells inside the frozen outline (the row in `signoff/pending`).

Release 1.1 changes two things in the slice and one at the top (see the
specification, section Release 1.1 as an ECO, and the interface
specification, sections on the entry picks, write latency and the TAP):

- Every pick of an entry number (line processor, old-line read, MAC check,
  new MAC, write-back, completion) rotates, so that each waits for at most
  15 others, and a partial write completes within the bound B1 (22,728
  cycles at the reference latencies, no older write of its line) or B2
  (206,013) of the interface specification.
- An entry gets no line processor before its packet's second beat is in the
  merge buffer. Release 1.0 merged the buffer's old bytes, with a valid MAC,
  when the fabric paused more than three cycles between the two beats
  (review case E1), so users of 1.0 must keep that gap to three cycles.
- The IDCODE reads 32'h2D5A0001 (version 2), so that the TAP tells release
  1.1 from 1.0 (version 1).

The frozen RTL, testbench and scripts of 1.0 stay as they are; the RTL and
testbench changes are the patches in `eco/`, which make applies to a copy.
The testbench asserts the wait bound in every run. Its test `starve` fails
on the 1.0 RTL (25,608 cycles against a bound of 22,793) and `late_beat`
fails there too, and both pass on the patched RTL. After run R14 the 1.1
testbench gained a check of every slice's completion order and the tests
`completion_order`, `key_reads`, `writeback_order` and `mac_order`, which
catch the two top mutants that survived R14 and show that the write-back
and new-MAC picks rotate. Run R15 (commit 0a3ddba, bench, coverage and
mutants only) gives their figures below.

The figures below are release 1.1's, from run R16 at commit f78e281,
unless the row names another run. Release 1.0's are in the run record of
R16, beside them.

| Target | Limit | Measured (release 1.1) | Run |
|---|---|---|---|
| Slice timing, every mode | WNS >= 0 at SS and FF | +24.9 ps setup (SS), +18.8 ps hold (FF) | R16, sign-off |
| Top timing, every mode, slices by their Liberty views | WNS >= 0 at SS and FF | +66.5 ps setup (SS), +8.0 ps hold (FF) | R16, sign-off |
| Flat timing of the die, every mode | WNS >= 0 at SS and FF | +20.0 ps setup (SS), +3.3 ps hold (FF) | R16, own check |
| Insertion delay from the corner pin | at most 590 ps | 588.5 ps (SS), 421.2 ps (FF) | R16, own check |
| Skew over every register and SRAM clock pin of the die | within 100 ps | 61.2 ps (SS), 46.0 ps (FF) | R16, own check |
| Write interval x LANES | at most 1,600 | 1,528 (191 cycles x 8 lanes) | R16, sign-off bench |
| Worst wait of a partial write held to the bound, any run | B1 22,744 and B2 206,273 cycles for the testbench's channel | 3,740 and 4,011 cycles | R16, sign-off bench |
| Slice cells after synthesis | at most 1.5 x 54,000 | 50,145 | R16, sign-off |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,076 (the patched top) | R16, sign-off |
| Slice outline and utilization | rectangle, 53% | 162.432 x 172.800 um, 56.48% routed (missed; 1.0: 54.5%) | R16, sign-off and own check |
| Die | from the slice outline | 716.256 x 413.910 um | R16, sign-off |
| Channels between slices | at most 12 um | 10.368 um | R16, own check |
| Routing layers | slice to M6, top to M7, M8 and M9 for power | as limited | R16, sign-off |
| Scan chains | at most 1,000 flops, balanced within a slice | slice 16 of 478 to 479, top 70 of 811 to 958 | R16, own check |
| SLVT share | at most 28% | slice 7.6%, top 10.3% | R16, own check |
| Hold buffers | under 8% of cell area | slice 2.5%, top 4.6% | R16, own check |
| Static IR drop, both levels | 3% at 1.25 x max(full load, shift) | VDD 2.44%, VSS 2.23% (top 1.52% and slice 0.43% at workload power) | R16, own check |
| Power at the workload | none | slice 35.19 mW, die 291.56 mW | R16, sign-off |
| Spare cells | about 1% of cell area | slice 440 (20 tie cells of them hold inputs of the patch), top 420 | R16, flow |
| IDCODE | IEEE 1149.1 | 32'h2D5A0001, version 2 (1.0: 32'h1D5A0001) | R16, hand-off TAP bench and netlist MBIST bench |
| Hazard reply | 4 cycles | checked by assertion in every run | testbench |
| Coverage | 90% of lines and branches | slice 99.7% and 99.3%, top 99.8% and 99.5% | R16, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 95%, top 100% and 95% | R16, sign-off |

What is still open or only noted:

- The slice's utilization in release 1.1 is 56.48%, over the 53% target
  and its 2-point tolerance, since the ECO keeps the 1.0 outline and
  removes no dead 1.0 cell.
- Three mutants survive in release 1.1 (slice 22 and 99, top 105). No run
  can see them; the argument for each is in the specification, section
  Mutants that no run can catch. The checks that catch top mutants 9 and
  27 have limits, given there too.
- The insertion delay at SS has 1.5 ps to spare, and flat hold at FF
  3.3 ps, in release 1.1.
- Review case C5 stays as decided: the responses are not merged, and the
  spine is 58 um wide, which costs 28 um of die height (about 7% of the
  die).
- Paths and power that touch the SRAM rest on its typical-only timing
  view and are estimates.

The run records under `runs/`, `doc/design_review.rst` and the integration
notes (`doc/integration.rst`) give the details.

## Release 1.0

Release 1.0 contains both levels' GDS, LEF abstracts, Liberty at SS, FF
and TT, netlists, SPEF and constraints of every mode, the scan description
of every chain, the TAP description in BSDL and JSON, and the documents
under `doc/`. `make handoff` writes the package (see `doc/handoff.rst`); it
is built, never committed.

`make release`, from a clean checkout with an empty build folder, rebuilds
both levels and runs `signoff run --release` at each, then the hand-off
package, the netlist benches and the own checks. Release 1.0 is commit
357f133: its release build (run R11, `runs/r11_release.rst`) gave SIGNOFF
PASS under `--release` at `mrg_slice` and at `mrg_top`, with the record
check judged at both, and every other step passed. It rebuilt both GDS
files byte for byte as run R10 had, so R10's figures hold for the release
(`runs/r10_closure.rst`, and beside 1.1's in `runs/r14_release.rst`). The tag `v1.0` marks it, and later commits leave its sources,
constraints' effect and scripts as they were (the top's dropped false path
gives the same GDS). `make signoff-base` signs off release 1.0 from the
current tree.

## Release 1.1

`make signoff` now rebuilds release 1.0, applies the ECO (`make eco`: the
patched sources, their synthesis at both levels, the functional patches,
the slice's layout ECO and the top's, and the top merged again with the new
slice) and signs off the ECO levels with `signoff/mrg_slice_eco.toml` and
`signoff/mrg_top_eco.toml` (names `mrg_slice-eco` and `mrg_top-eco`).
Their `[frozen]` tables hold the ports, pins, pin order, outline and the
place of every 1.0 cell at both levels, and the clock tree at the top.
`make release` does the same under the release bars.

The release build of 1.1 is commit f78e281 (run R16), tagged `v1.1`.
Against release 1.0 it changes the slice's RTL (rotating entry picks and
the hold for the second beat) and the IDCODE's version field, adds 5,425
cells to the slice's layout and 24 scan flops to its chains, and 4 cells to
the top's layout beside the TAP. The slice's ports, pins and outline and
the top's pins, outline, clock tree and cell places stay as they were. The
hand-off package of 1.1 takes the ECO layouts' GDS, views and netlists and
a TAP description with the new IDCODE, and its integration notes state the
write-latency bound (`doc/integration.rst`). Both ECO levels passed the
release bars (see Status).

What was not run for the release: dynamic IR drop and electromigration,
timing of the SRAM from anything but its typical view, an independent
BSDL parser, and any check on silicon.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macro and the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `tests/` | reference-model tests, unit and smoke benches, `cases/` (own vectors) and `fixtures/` |
| `refmodel/` | Python reference model |
| `protocol/` | Murphi models of the hazard protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3 with pytest, `patch`, the z3 solver from PyPI
(`pip install z3-solver`, used only by the ECO's functional patch), rumur
for the protocol models,
and the machine's `signoff` command, which is the project's sign-off. Only
a run of `signoff` that ends in SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools and their versions are
named in `tools/README.rst`.

## Test command

    make ci

It runs the reference-model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels of release 1.0 and of
release 1.1 (the patched RTL and testbench, after `make eco-src`), the
slice's flow through placement with its placement and scan checks, the
equivalence check of the placed slice against the RTL, and `signoff run
--early` on the placed slice and on the top's synthesized netlist. The top
is synthesized against the views of the routed slice, so CI also takes the
slice through routing.

The steps run in four lanes: the two top bench runs with five threads
each, the flow lane and the two slice bench runs with four each. Each step
writes its own log in `build/ci/`. A step that fails, or that can't run
because the step that builds its input failed, fails CI, and its log is
printed at the end. The other steps still run. You can run any step alone
through its make target, for example `make bench-top-eco`.

| Lane | Step | Make target | Time |
|---|---|---|---|
| 1 | bench, coverage and mutants of the 1.0 top | `bench-top` | 929 s |
| 2 | patched sources, then bench, coverage and mutants of the 1.1 top | `eco-src`, `bench-top-eco` | 975 s |
| 3 | reference-model tests, slice flow to placement, checks, equivalence, views, top synthesis, early runs | `test` ... `early-top` | 1,165 s in all |
| 4 | bench, coverage and mutants of the 1.0 and 1.1 slice | `bench-slice`, `bench-slice-eco` | 565 s and 621 s |

The times come from one run of `.ci/run` on a fresh clone of commit
309bc43, with an empty build folder and an empty home folder, on a machine
with no other load. It passed every step and took 19 minutes 46 seconds,
14 seconds inside the 20-minute aim. The flow lane is now the longest.

`make model` runs the protocol models. `make signoff-base` rebuilds both
levels of release 1.0 from the RTL to GDS, runs `signoff` on each, writes the hand-off views
(`make handoff`), and runs the netlist benches and the project's own checks
(`make own-checks`), which `doc/checks.rst` describes. It runs outside CI
and took 108 minutes in run R10 with eight threads for sign-off and six
beside it. `make signoff` does the same for release 1.1 (see Release 1.1),
and `make release` adds the release bars, from an empty build folder and a
clean checkout; for release 1.1 it took 147 minutes in run R14.
