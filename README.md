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
(release 1.4) has eight byte lanes in each slice's round unit. The 16-lane
derivative (release 2.1) has sixteen and takes a partial write about every
100 cycles instead of 200, with the same ports, pin sides, macros, clocks,
modes and targets in a wider die.

<img src="runs/img/r29_top_route_x16.png" width="420" alt="Routed top of release 2.1">

*The routed top of release 2.1 (run R29, drawn again byte for byte in
run R30) as a density map: eight slices in two rows either side of the
spine, the west column with the fabric ports, the TAP and the reset, and
the port bands along the north and south edges.*

## Parts

| Part | Release | Lanes | IDCODE | Slice outline | Die | Release commit | Release build |
|---|---|---|---|---|---|---|---|
| 8-lane | 1.4 | 8 | 32'h4D5A0001 (part 16'hD5A0, version 4) | 162.432 x 172.800 um | 716.256 x 413.910 um | 49e8ccf | R30 |
| 16-lane | 2.1 | 16 | 32'h2D5A1001 (part 16'hD5A1, version 2) | 169.776 x 172.800 um | 747.360 x 413.910 um | 49e8ccf | R30 |

Releases 1.4 and 2.1 take the TAP's MBIST start command and instruction on
the falling edge of `tck` in Update-DR and Update-IR, as IEEE 1149.1
updates a register, so that a start given while `rst_n` is low is dropped
as the interface states, and they time `scan_en` against its budget in
shift mode. Both tops are laid out anew from the RTL; both slices come out
byte for byte as those of releases 1.3 and 2.0. The derivative's top
stops each tap's delay buffers at the slices' registers at either corner
(`CLOCK_TAP_SLOW`), which keeps its skew at SS within its aim.

The derivative builds from `rtl/x16/mrg_pkg.sv` (LANES = 16 and its
IDCODE) and `rtl/x16/mrg_mac_ctrl.sv` (its hash unit lets a waiting check
take turns with the MACs, which gives its writes a wait bound) in place of
the shared files; `rtl/x16/differences.diff` lists every difference.
Every other file of `rtl/` is shared. Earlier releases, the changes
between them and how to rebuild each are in the integration notes
(`doc/integration.rst`, section Releases). The rules, scripts and patches
of release 1.3's metal-only ECO (`eco/`, `scripts/eco_*.py`,
`flow/eco/`, `scripts/gds_layers.py`) stay in the tree outside the build
and CI; they run at commit 2fa3ec3.

## Status

Both parts are **signed off** under the release bars by one `make
release` call (run R30) on a fresh clone of commit 49e8ccf with an empty
build folder. It built both parts' slices and tops to GDS, gave SIGNOFF
PASS at all four levels, and passed both hand-off packages, the netlist
benches and every own check.

Release 1.4, the 8-lane part: `mrg_slice` (**SIGNOFF PASS**, 29 passed)
and `mrg_top` (**SIGNOFF PASS**, 30 passed), with `levels` (at the
top), `goals` and `record` judged; the TAP reads 32'h4D5A0001 from the
final netlist. Its GDS are those of runs R25, R27 and R28 byte for byte.

Release 2.1, the 16-lane derivative: `mrg_slice_x16` (**SIGNOFF PASS**,
28 passed) and `mrg_top_x16` (**SIGNOFF PASS**, 29 passed), with
`levels` (at the top), `goals` and `record` judged; the TAP reads 32'h2D5A1001 from
the final netlist. In these two runs the `lock` item was not applicable,
since the specification's locked limits were not beside the checkout when
they started; `signoff run --only lock` at both levels then passed on the
same checkout, and run R29 (`make PART=x16 signoff` at commit fb67fa3,
whose layouts R30 rebuilt byte for byte) passed both levels with the lock
compared. Its slice is release 2.0's byte for byte and its top a new
layout, whose skew at SS reads 40.2 ps against the derivative's aim of
50 ps.

Commits after 49e8ccf change only documents and run records.

## Targets

Each figure is run R30's, the release call from a clean checkout; every
one equals run R28's (8-lane part) and run R29's (16-lane part).

| Target | Limit | 8-lane, release 1.4 (R30) | 16-lane, release 2.1 (R30) |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS under `--release` | PASS, PASS | PASS, PASS |
| Slice timing, every mode (sign-off) | WNS >= 0 at SS and FF | +34.1 ps setup, +18.8 ps hold (layout as R20) | +26.3 ps setup, +27.7 ps hold |
| Top timing, slices by their views (sign-off) | WNS >= 0 at SS and FF | +82.2 ps setup, +9.8 ps hold | +68.5 ps setup, +18.1 ps hold |
| Flat timing of the die, every mode (own check) | WNS >= 0; 2.1 aims +20 ps setup, +10 ps hold | +39.0 ps setup (SS), +6.0 ps hold (FF) | +33.5 ps setup (SS), +18.1 ps hold (FF) |
| Worst path from `scan_en`, shift mode, flat (own check) | WNS >= 0, input delay 5,000 ps of 10,000 | +3,542.7 ps setup (SS), +19.4 ps hold (FF) | +3,346.2 ps setup (SS), +22.3 ps hold (FF) |
| Insertion delay from the corner pin (own check) | at most 590 ps; 2.1 aim 580 ps | 575.9 ps SS, 420.8 ps FF | 562.1 ps SS, 411.9 ps FF |
| Skew over every register of the die (own check) | within 100 ps; 2.1 aim 50 ps | 41.4 ps SS, 40.0 ps FF | 40.2 ps SS, 31.5 ps FF |
| Write interval x LANES (sign-off bench, steady state) | at most 1,600 | 1,584 (198.0 x 8) | 1,590.4 (99.4 x 16) |
| Lanes reported by the bench | 16 for the derivative | 8 | 16 |
| Worst held wait, tier 1 / tier 2 (sign-off bench) | B1 / B2 for the bench's channel | 3,740 / 4,011 against 22,744 / 206,273 | 2,099 / 2,225 against 14,742 / 124,869 |
| Slice cells after synthesis | at most 1.5 x 54,000 | 50,145 | 52,166 |
| Top cells after synthesis | at most 1.5 x 24,000 | 17,600 | 17,596 |
| Slice outline and utilization, placed / routed | 53% within 2 points, aim 54.5% routed | 162.432 x 172.800 um, 53.2% / 54.60% (layout as R20) | 169.776 x 172.800 um, 51.8% / 54.33% |
| Die and channels | channels at most 12 um | 716.256 x 413.910 um, 10.368 um | 747.360 x 413.910 um, 10.800 um |
| Scan chains | at most 1,000 flops, within one flop in a slice | slice 16 of 478 to 479, top longest 958 | slice 16 of 479 to 480, top longest 960 |
| SLVT share | at most 28% | slice 6.94%, top 7.57% | slice 5.54%, top 8.03% |
| Hold buffers | under 8% of cell area | slice 2.93%, top 4.36% | slice 5.67%, top 7.15% |
| Static IR drop, both levels summed (own check) | 3% per rail at 1.25 x max(full load, shift) | VDD 2.39%, VSS 2.36% | VDD 2.37%, VSS 2.11% |
| Static IR drop at the workload, top / slice (sign-off) | 1.6% / 0.8% | VDD 1.55% / 0.36%, VSS 1.39% / 0.50% | VDD 1.24% / 0.66%, VSS 1.38% / 0.31% |
| Power at the workload (sign-off) | none | slice 35.83 mW, die 296.58 mW | slice 40.21 mW, die 332.60 mW |
| IDCODE | IEEE 1149.1 | 32'h4D5A0001 (final netlist) | 32'h2D5A1001 (final netlist) |
| Coverage, lines / branches | 90% | slice 99.7 / 99.3%, top 99.8 / 99.5% | slice 99.7 / 99.1%, top 99.8 / 99.3% |
| Mutants, all / control | 85% / 70% | slice 96.7 / 95%, top 100 / 95% | slice 96.7 / 95%, top 100 / 95% |

The power and IR figures of releases 1.4 and 2.1 are higher than those
of 1.3 and 2.0 because the workload's window now covers the steady state,
not the ramp (at the same slice layouts, 35.50 to 35.83 mW at 8 lanes and
38.60 to 40.21 mW at 16). The 8-lane top's IR drop on VDD leaves 0.05
points to its limit.

## Open items

- In run R30 the derivative's two sign-off runs did not compare the
  specification's locked limits (`lock` not applicable), since those were
  not beside the checkout when the runs started. They were compared by
  `signoff run --only lock` at both levels on the same checkout after the
  runs, and by both levels' sign-off runs in run R29 at fb67fa3, on the
  same layouts byte for byte; the 8-lane runs of R30 compared them.
- The write interval now reads the steady state, 1,584 at 8 lanes and
  1,590.4 at 16 lanes against 1,600: about 1% in hand at both parts.
- In run R30 sign-off's bench check at the 16-lane top noted that the
  testbench's runs took 41 s in all, above the 40 s that it asks for
  (gatesim and mutants repeat them); it gave no such note at the other
  three levels. The 8-lane top's runs took 43.3 s in run R28 and the
  16-lane top's 37.4 s in run R29: the figure moves with what else runs
  beside them and stays near 40 s.
- The derivative slice's own clock tree reaches its latest registers
  216 ps after its pin at SS, over the 210 ps budget of that stage. The
  top's tree brings the slice pins in at 339 to 346 ps (run R29), so the
  insertion delay keeps its aim; nine trials of the tree builder's
  settings came no more than 2.6 ps earlier (run R23).
- Thin margins: the 16-lane top's global route left 1,662 tracks of
  overflow (at most 5 on an edge), though detailed routing ended with no
  violations and sign-off's routing and DRC passed (run R29); the 8-lane
  die's flat hold reads +6.0 ps at FF, and the 16-lane top's hold buffers
  take 7.15% of its cell area against 8% (run R30).
- Sign-off's extraction rules hold one width for each layer, so a wide
  wire is priced at the least width's resistance, and the flow's own
  extraction disagrees with sign-off's there. Trees are timed with
  sign-off's parasitics before they are chosen.
- The check_turns test tells the derivative's hash turns from MACs first
  by 5 to 9 writes a burst; with slower line processors a MAC-first copy
  could pass. The check wait W(c) and the MAC wait under the turns are
  counted from the RTL and not searched, the stage-time searches model
  only the line processor and the hash unit, and `make stage-times` runs
  outside CI.
- The tests of the MBIST start against `rst_n` (`mbist_rst_n` in the
  sign-off bench, and `mbist_rst_window`, which places the update at every
  edge from r - 4 to r + 4, through `make mbist-rst-window` in CI) run in
  RTL simulation without delays, at two phases of `tck` against `clk` and
  one seed. In that window both parts drop the command up to r + 0 and run
  it once from r + 1. Which edge decides in silicon depends on the
  synchronizers' timing, which no timed netlist simulation has probed.
- The derivative's outline and die are held by goals of its own
  configurations, not by the locked limits, which leave them out.
- Mutants that survive: at 8 lanes slice 22 and 99 and top 105 (R20), at
  16 lanes slice 22 and 98 (the same two changes to the hash unit's clock
  enable) and top 105 (the same hazard-table condition); the argument for
  each is in the specification, section Mutants that no run can catch.
- Parts of release 1.2 read the IDCODE of release 1.1; the hand-off
  manifest tells them apart. Parts of releases 1.0 to 1.3 and 2.0 can run
  an MBIST start given while `rst_n` is low after the reset.
- Sign-off's DRC runs on a sample of windows, and paths and power that
  touch the SRAM rest on its typical-only timing view and are estimates.

## Building and signing off

Each part builds in a folder of its own, so both build side by side:

| Command | What it does |
|---|---|
| `make PART=x16 signoff` | the derivative: slice and top to GDS, `signoff run` at `mrg_slice_x16` and `mrg_top_x16`, the hand-off package, the netlist benches and the own checks, in `build/x16` |
| `make PART=x8 signoff` | the 8-lane part: the same at `mrg_slice` and `mrg_top`, in `build/` |
| `make release` | from an empty build folder and a clean checkout, both parts' whole sign-off under the release bars, one sign-off run at a time, with the 8-lane layouts built beside the derivative's runs |
| `make mbist-rst-window` | the MBIST start against the rise of `rst_n` on the part's top, the `mbist_rst_n` and `mbist_rst_window` tests at two `tck` phases, in the simulator |
| `make stage-times` | the state searches of the wait bounds' stage times for both parts (`protocol/stage_times`), held to the specification's figures; `make stage-times-self-test` shows them failing on bad inputs |

Stages restart where their inputs' content changed. PART=x16 is needed on
every make call for the derivative (for example `make PART=x16
top-final`); without it make builds the 8-lane part. Each slice's layout
takes `THREADS` and each top's `SIDE_THREADS`, and a layout repeats
exactly only at the same counts (8 and 6 in runs R20 to R30). The
hand-off package is described in `doc/handoff.rst` and the own checks in
`doc/checks.rst`.

## Test command

    make ci

It runs, at the derivative, `signoff run --only
lock,design,bench,coverage,mutants` at the slice and at the top, the
reference-model tests and the comparison of `rtl/x16` with its listed
differences (with its bad input), the slice's flow through placement with
its placement and scan checks, the equivalence check of the placed slice
against the RTL, and `signoff run --early` on the placed slice and on the
top's synthesized netlist; and, at the 8-lane part, `signoff run --only
lock,design,bench` at `mrg_slice` and `mrg_top`; and, at both parts,
`make mbist-rst-window`. The top is synthesized against the views of the routed slice, so CI also takes
the derivative's slice through routing.

The steps run in three lanes: the derivative top's bench run with five
threads and then both parts' runs against the rise of `rst_n`, the flow lane and the slice bench runs with four each. Each step
writes its own log in `build/ci/`. A step that fails, or that can't run
because the step that builds its input failed, fails CI, and its log is
printed at the end. The other steps still run. You can run any step alone
through its make target, for example `make PART=x16 bench-top`.

The last run of `.ci/run` was on a fresh clone of commit 49e8ccf, with an
empty build folder and an environment holding only `PATH` and an empty
home folder, beside run R30: every one of the 14 steps passed, in 931 s.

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
| `eco/` | release 1.3's metal-only ECO (patches, make rules, sign-off configuration), outside the build; it runs at commit 2fa3ec3 |
| `tests/` | reference-model tests, unit and smoke benches, `cases/` (own vectors) and `fixtures/` |
| `refmodel/` | Python reference model |
| `protocol/` | Murphi models of the hazard protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both parts and the specification's limits |
| `doc/` | specification, interface, design review, integration, hand-off and check notes |
| `runs/` | run table, run records, area tables and the recorded sign-off figures |
