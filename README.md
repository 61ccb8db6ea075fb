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

Release 1.0 (commit 357f133, run R11) is signed off: `signoff run --release`
passed at `mrg_slice` and `mrg_top`. One `make signoff` on a fresh clone of
commit 7a2ea2b had built both levels from the RTL to GDS and given SIGNOFF
PASS at each (run R10, `runs/r10_closure.rst`), with the hand-off package,
the netlist benches and the project's own checks passing.

Release 1.1 is built as an ECO on the routed 1.0 layouts. Its slice is
signed off; its top and its release build are not yet. It changes two things in the slice (see the
specification, section Release 1.1 as an ECO, and the interface
specification, sections on the entry picks and write latency):

- every pick of an entry number (line processor, old-line read, MAC check,
  new MAC, write-back, completion) rotates, so that each waits for at most
  15 others, and a partial write completes within the bound B1 (22,728
  cycles at the reference latencies, no older write of its line) or B2
  (206,013) of the interface specification;
- an entry gets no line processor before its packet's second beat is in the
  merge buffer. Release 1.0 merged the buffer's old bytes, with a valid MAC,
  when the fabric paused more than three cycles between the two beats
  (review case E1), so users of 1.0 must keep that gap to three cycles.

The frozen RTL, testbench and scripts of 1.0 stay as they are; the RTL and
testbench changes are the patches in `eco/`, which make applies to a copy.
Make still rebuilds release 1.0 byte for byte (run R12 rebuilt the slice's
GDS identical to R11's). The testbench asserts the wait bound in every run;
its new tests `starve` and `late_beat` fail on the 1.0 RTL and pass on the
patched RTL.

Run R12 (`runs/r12_eco.rst`, commit cf0e2b5), the first whole run of 1.1,
built and routed the slice ECO, but sign-off's equivalence checks failed on
four new flops that the layout script had clocked from leaves behind a
clock gate. With that fixed, run R13 (`runs/r13_eco.rst`, fresh clone of
commit 4f7ebca) rebuilt release 1.0 to the same GDS and gave **SIGNOFF PASS
at `mrg_slice-eco`** (recording run): 5,425 cells added and none removed,
resized or moved, setup +24.9 ps at SS and hold +18.8 ps at FF in every
mode, skew 41 ps, IR 0.43%, equivalence with the patched RTL proved. The
top's merge with the new slice then failed on a missing log folder (fixed
in commit 601c748) and was finished by hand in the same build folder. The
top's sign-off passed every check it finished (equivalence, timing in every
mode, LVS, power, IR, gate-level simulation, coverage, mutants) except
`frozen`, which refuses to compare a layout that did not change; that item
stands in `signoff/pending` with a 'tool:' reason and `make eco-top-frozen`
in its place. DRC, levels and goals passed too: the verdict is SIGNOFF FAIL
with 29 passed and only `frozen` failed (`runs/excerpts/r13_top_signoff.txt`). The hand-off package
and the netlist benches of 1.1 passed. Flat timing of the die passed (setup
+20.0 ps, hold +3.3 ps), insertion delay is 588.4 ps against the limit of
590, and the slice's utilization, 56.48%, misses the 53% target by 1.5
points beyond its tolerance (pending). `make release` of 1.1 has not been
run, so release 1.1 is not signed off.

The figures below are release 1.0's, from run R10 at commit 7a2ea2b unless
the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice timing, every mode | WNS >= 0 at SS and FF | +33.7 ps setup (SS), +18.7 ps hold (FF) | R10, sign-off |
| Top timing, every mode, slices by their Liberty views | WNS >= 0 at SS and FF | +75.1 ps setup (SS), +12.3 ps hold (FF) | R10, sign-off |
| Flat timing of the die, every mode | WNS >= 0 at SS and FF | +27.3 ps setup (SS), +9.8 ps hold (FF) | R10, own check |
| Insertion delay from the corner pin | at most 590 ps | 576.4 ps (SS), 409.1 ps (FF) | R10, own check |
| Skew over every register and SRAM clock pin of the die | within 100 ps | 49.1 ps (SS), 33.9 ps (FF) | R10, own check |
| Write interval x LANES | at most 1,600 | 1,528 (191 cycles x 8 lanes) | R10, sign-off bench |
| Slice cells after synthesis | at most 1.5 x 54,000 | 49,759 | R10, sign-off |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,585 | R10, sign-off |
| Slice outline and utilization | rectangle, 53% | 162.432 x 172.800 um, 54.5% routed | R10, sign-off and own check |
| Die | from the slice outline | 716.256 x 413.910 um | R10, sign-off |
| Channels between slices | at most 12 um | 10.368 um | R10, own check |
| Routing layers | slice to M6, top to M7, M8 and M9 for power | as limited | R10, sign-off |
| Scan chains | at most 1,000 flops, balanced within a slice | slice 16 of 477 to 478, top 70 of 811 to 956 | R10, own check |
| SLVT share | at most 28% | slice 4.4%, top 10.3% | R10, own check |
| Hold buffers | under 8% of cell area | slice 2.5%, top 4.6% | R10, own check |
| Static IR drop, both levels | 3% at 1.25 x max(full load, shift) | VDD 2.40%, VSS 2.22% (top 1.51% and slice 0.42% at workload power) | R10, own check |
| Power at the workload | none | slice 34.86 mW, die 288.86 mW | R10, sign-off |
| Spare cells | about 1% of cell area | slice 440 (0.42%), top 420 (0.72%) | R10, flow |
| Hazard reply | 4 cycles | checked by assertion in every run | testbench |
| Coverage | 90% of lines and branches | slice 99.7% and 99.3%, top 99.8% and 99.4% | R10, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | slice 93% and 95%, top 100% and 95% | R10, sign-off |

What is still open or only noted:

- Four mutants survive (slice 21, 27 and 99, top 105). No run can see
  them; the argument for each is in the specification, section
  Verification.
- Review case C5 stays as decided: the responses are not merged, and the
  spine is 58 um wide, which costs 28 um of die height (about 7% of the
  die).
- Release 1.0: on a slice whose line is polled while writes keep chaining
  to it, a write to another line waited up to 4,130 cycles in the test
  `poll_chain`, and a pause of more than three cycles between a packet's
  two beats corrupts the line (review case E1). Release 1.1 removes both;
  it is not signed off yet.
- Release 1.1: not signed off (see Status). CI now takes 22 minutes
  48 seconds (measured on a loaded machine), over the 20-minute aim. A
  mutant of the completion pointer's update (top 9) survives, and no test
  starves the write-back or new-MAC pick.
- The insertion delay at SS has 13.6 ps to spare, and flat hold at FF
  9.8 ps.
- Release 1.0's top constraints hold a false path from the slices'
  `scan_out` pins that matches no start point of the slice's timing model
  and gives 128 warnings in each at-speed mode. It has no effect. The
  constraints now leave it out, the top rebuilt with them from run R11's
  slice views gives R11's GDS byte for byte, and the hand-off read-back
  fails on such a line.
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
files byte for byte as run R10 had, so the figures above hold for the
release. The tag `v1.0` marks it, and later commits leave its sources,
constraints' effect and scripts as they were (the top's dropped false path
gives the same GDS). `make signoff-base` signs off release 1.0 from the
current tree.

## Release 1.1

`make signoff` now rebuilds release 1.0, applies the ECO (`make eco`: the
patched sources, their synthesis, the functional patch, the slice's layout
ECO and the top merged again with the new slice) and signs off the ECO
levels with `signoff/mrg_slice_eco.toml` and `signoff/mrg_top_eco.toml`
(names `mrg_slice-eco` and `mrg_top-eco`). Their `[frozen]` tables hold the
slice's ports, pins, pin order, outline and the place of every 1.0 cell,
and at the top everything of its own, wires included. `make release` does
the same under the release bars. Neither has passed yet (see Status).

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
| 1 | bench, coverage and mutants of the 1.0 top | `bench-top` | 1,178 s |
| 2 | patched sources, then bench, coverage and mutants of the 1.1 top | `eco-src`, `bench-top-eco` | 1,357 s |
| 3 | reference-model tests, slice flow to placement, checks, equivalence, views, top synthesis, early runs | `test` ... `early-top` | 1,322 s in all |
| 4 | bench, coverage and mutants of the 1.0 and 1.1 slice | `bench-slice`, `bench-slice-eco` | 764 s and 604 s |

The times come from one run of `.ci/run` on a fresh clone of commit 598501c
(the CI layout of this tree, before the testbench patch landed), with an empty build folder and an empty home folder.
It took 22 minutes 48 seconds, over the 20-minute aim. The machine was
shared with place-and-route and sign-off runs at the time; a run on a
machine of its own has not been measured.

`make model` runs the protocol models. `make signoff-base` rebuilds both
levels of release 1.0 from the RTL to GDS, runs `signoff` on each, writes the hand-off views
(`make handoff`), and runs the netlist benches and the project's own checks
(`make own-checks`), which `doc/checks.rst` describes. It runs outside CI
and took 108 minutes in run R10 with eight threads for sign-off and six
beside it. `make signoff` does the same for release 1.1 (see Release 1.1),
and `make release` adds the release bars, from an empty build folder and a
clean checkout.
