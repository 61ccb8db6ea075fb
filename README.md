# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

<img src="runs/img/r04_slice_route.png" width="260" alt="Routed slice">

*The routed slice (run R04) as a density map: merge-buffer SRAMs on the
west edge, key-table SRAMs on the east edge, logic between them.*

## Status

The slice (`mrg_slice`) is signed off: its whole `signoff` run gives
SIGNOFF PASS (run R05). The block as a whole is not signed off. The top
(`mrg_top`) is placed and meets timing at placement in every mode, but it
has no clock tree, routing, GDS or whole `signoff` run yet, so the die's
insertion delay, skew, flat timing and IR drop are not measured. The RTL is
not frozen. Slice figures come from runs R04 and R05 and top figures from
run R03; each record under `runs/` names its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, routed, every mode | WNS >= 0 at SS and FF | +49.3 ps setup (SS), +8.2 ps hold (FF) | R05, sign-off |
| Core clock at SS, top, placed | WNS >= 0 in every mode | +81.0 ps (ideal clocks) | R03 |
| Write interval x LANES | at most 1,600 | 1,528 (191 cycles x 8 lanes) | testbench workload |
| Slice cells | at most 1.5 x 54,000 after synthesis | 46,839 | R04, sign-off |
| Top cells | at most 1.5 x 24,000 after synthesis | 17,073 | CI synthesis |
| Slice utilization | 53% | 54.4% routed | R04, sign-off |
| Slice insertion delay, skew | 210 ps planned, 100 ps | 180 ps, 24 ps | R04, sign-off |
| Die insertion delay | at most 590 ps | not measured (top has no tree) | |
| Scan chains | at most 1,000 flops, balanced | slice 488 to 489, top 811 to 812 | R02, R03 |
| SLVT share | at most 28% | 5.4% (slice) | R04 |
| Hold buffers | under 8% of cell area | 2.0% (slice) | R04 |
| Static IR drop | 0.8% slice, 1.6% top at workload power | 0.44% (slice) | R04, sign-off |
| Channels between slices | at most 12 um | 10.4 um | R03 |
| Hazard reply | 4 cycles | checked by assertion in every run | testbench |
| Mutants | 85% of 30, 70% of 20 in control | slice 97% and 95%, top 100% and 95% | sign-off |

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
Verilator, Python 3 with pytest, rumur for the protocol models, and the
machine's `signoff` command, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools and their versions are
named in `tools/README.rst`.

## Test command

    make ci

It runs the reference-model tests, `signoff run --only lock,design,bench`
at both levels, the slice's flow through placement with its placement and
scan checks, the equivalence check of the placed slice against the RTL, and
`signoff run --early` at both levels. `make model` runs the protocol models
and `make signoff` the whole sign-off (outside CI).
