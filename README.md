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

Both levels are signed off, and release 1.0 (commit 357f133, run R11)
passed `signoff run --release` at both. One `make signoff` on a fresh clone of commit
7a2ea2b, with an empty build folder, built the slice and the top from the
RTL to GDS and ran the machine's `signoff` on each: SIGNOFF PASS at
`mrg_slice` and at `mrg_top` (run R10, `runs/r10_closure.rst`). In the same
command the hand-off package, the netlist benches (scan load and unload of
every chain, four-state reset check, MBIST with a fault) and the project's
own checks passed. The pending list (`signoff/pending`) is empty.

The RTL was frozen at run R08 and changed once after freeze, for review
case C11 (see the specification, section RTL freeze). The figures below
come from run R10 at commit 7a2ea2b unless the row says otherwise.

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
- On a slice whose line is polled while writes keep chaining to it, a write
  to another line waited up to 4,130 cycles in the test `poll_chain`,
  because waiting entries get a line processor lowest entry number first.
  The specification sets no bound on this.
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
release. Later commits change documents only.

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
KLayout, Verilator, Python 3 with pytest, rumur for the protocol models,
and the machine's `signoff` command, which is the project's sign-off. Only
a run of `signoff` that ends in SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools and their versions are
named in `tools/README.rst`.

## Test command

    make ci

It runs the reference-model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice's flow through
placement with its placement and scan checks, the equivalence check of the
placed slice against the RTL, and `signoff run --early` on the placed slice
and on the top's synthesized netlist. The top is synthesized against the
views of the routed slice, so CI also takes the slice through routing.

The steps run in two lanes of four threads each, eight threads in all. Each
step writes its own log in `build/ci/`. A step that fails, or that can't run
because the step that builds its input failed, fails CI, and its log is
printed at the end. The other steps still run. You can run any step alone
through its make target, for example `make bench-top` or `make early-slice`.

| Lane | Step | Make target | Time |
|---|---|---|---|
| 1 | bench, coverage and mutants of the top | `bench-top` | 866 s |
| 1 | early run of the top | `early-top` | 172 s |
| 2 | reference-model tests | `test` | 3 s |
| 2 | slice synthesis, floorplan and placement | `slice-place` | 86 s |
| 2 | placement and scan checks | `slice-check` | 3 s |
| 2 | equivalence of the placed slice | `slice-equiv` | 17 s |
| 2 | slice clock tree, routing and views | `slice-views` | 156 s |
| 2 | top synthesis | `top-synth` | 2 s |
| 2 | early run of the slice | `early-slice` | 325 s |
| 2 | bench, coverage and mutants of the slice | `bench-slice` | 436 s |

The times come from one run of `.ci/run` on a fresh clone at commit b3f5758,
with an empty build folder and an empty home folder. It took 17 minutes
21 seconds (1,041 s), within the 20-minute aim. The machine has 15 cores and
was shared with other work: its 1-minute load was 7.2 before the run and
4.7 after it, and reached 14.4 during it, CI's own eight threads included.
Run in sequence with eight threads, the same checks had taken 25 minutes on
a loaded machine. The testbench has gained the runs `poll_chain` and
`entry_reuse` since; at commit e6d1377, `make bench-top` alone took
13 minutes 22 seconds (801 s, four threads, beside a sign-off run on eight
threads), against 866 s in the measured CI run, so the lanes are expected to
stay within the aim.

`make model` runs the protocol models. `make signoff` rebuilds both levels
from the RTL to GDS, runs `signoff` on each, writes the hand-off views
(`make handoff`), and runs the netlist benches and the project's own checks
(`make own-checks`), which `doc/checks.rst` describes. It runs outside CI
and took 108 minutes in run R10 with eight threads for sign-off and six
beside it. `make release` does the same under the release bars, from an
empty build folder and a clean checkout.
