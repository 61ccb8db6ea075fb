# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

<img src="runs/img/r08_top_route.png" width="420" alt="Routed top">

*The routed top (run R08) as a density map: eight slices in two rows
either side of the spine, the west column with the fabric ports, the TAP
and the reset, and the port bands along the north and south edges.*

## Status

The slice (`mrg_slice`) is signed off: its whole `signoff` run gives
SIGNOFF PASS (run R07). The top (`mrg_top`) is routed to GDS, and its whole
`signoff` run (run R08) ends in SIGNOFF FAIL on two items of bookkeeping,
with every other check passed. `ir` failed only because the pending list
still held a row for a VSS drop that the final power grid no longer has; a
run of `power` and `ir` alone, with the row removed, passes. `levels`
failed because the slice's GDS was streamed again after the slice's own
run, with the same DEF but a new date in its header, so that run no longer
names this GDS. The block is therefore not yet signed off: both levels
need one more whole run. The project's own checks (flat timing of the die,
insertion delay and skew, layout targets, IR drop of both levels) and the
netlist benches pass.

The RTL is frozen (see the specification, section RTL freeze). The figures
below come from runs R07 (slice) and R08 (top and the project's own checks)
at commit a92b5b2 (the layout sources; later commits change documents only); each record under `runs/` names its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice timing, every mode | WNS >= 0 at SS and FF | +37.1 ps setup (SS), +14.6 ps hold (FF) | R07, sign-off |
| Top timing, every mode, slices by their Liberty views | WNS >= 0 at SS and FF | +36.4 ps setup (SS), +10.7 ps hold (FF) | R08, sign-off |
| Flat timing of the die, every mode | WNS >= 0 at SS and FF | +30.9 ps setup (SS), +3.1 ps hold (FF) | R08, own check |
| Insertion delay from the corner pin | at most 590 ps | 562.7 ps (SS), 401.9 ps (FF) | R08, own check |
| Skew over every register of the die | within 100 ps | 42.7 ps (SS), 28.1 ps (FF) | R08, own check |
| Write interval x LANES | at most 1,600 | 1,528 (191 cycles x 8 lanes) | testbench workload |
| Slice cells after synthesis | at most 1.5 x 54,000 | 49,727 | R07, sign-off |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,601 | R08, sign-off |
| Slice outline and utilization | rectangle, 53% | 162.432 x 172.800 um, 54.2% routed | R07, sign-off |
| Die | from the slice outline | 716.256 x 413.910 um | R08 |
| Channels between slices | at most 12 um | 10.368 um | R08, own check |
| Routing layers | slice to M6, top to M7, M8 and M9 for power | as limited | R07, R08, sign-off |
| Scan chains | at most 1,000 flops, balanced within a slice | slice 16 of 477 to 478, top 70 of at most 956 | R08, own check |
| SLVT share | at most 28% | slice 3.9%, top 9.7% | R08, own check |
| Hold buffers | under 8% of cell area | slice 1.9%, top 4.0% | R08, own check |
| Static IR drop, both levels | 3% at 1.25 x max(full load, shift) | VDD 2.40%, VSS 2.15% (top 1.51% and slice 0.41% at workload power) | R08, own check |
| Hazard reply | 4 cycles | checked by assertion in every run | testbench |
| Coverage | 90% of lines and branches | slice 99.7% and 99.3%, top 99.8% and 99.4% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | slice 93% and 95%, top 100% and 95% | sign-off |

What is open is listed in `signoff/pending`, in the run records under
`runs/`, and in `doc/design_review.rst`.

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
a loaded machine.

`make model` runs the protocol models. `make signoff` rebuilds both levels
from the RTL to GDS, runs `signoff` on each, writes the hand-off views
(`make handoff`), and runs the netlist benches and the project's own checks
(`make own-checks`), which `doc/checks.rst` describes. It runs outside CI
and takes about two hours on 10 threads.
