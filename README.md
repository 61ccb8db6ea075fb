# Partial-write merge block

This block takes the partial writes of an eight-channel inline
memory-encryption controller. For each write it reads the old line, checks
its MAC, decrypts it with AES-XTS-128, merges the new bytes, encrypts the
line again, computes a new MAC and writes it back. Eight copies of one
hardened slice (`mrg_slice`, one per DDR5 channel) sit under a top level
(`mrg_top`) that holds the request distributor, the key-write decoder, the
return arbiter and an IEEE 1149.1 TAP. The kit is ASAP7 and the core clock
is 1.0 GHz at SS (0.63 V, 100 C).

<img src="runs/img/r02_slice_place.png" width="260" alt="Placed slice">

*The placed slice (run R02): merge-buffer SRAMs on the west edge, key-table
SRAMs on the east edge, placement density between them.*

## Status

Not signed off. The design stands at placement of both levels. No level has
a clock tree, routing, GDS or a whole `signoff` run yet, and the RTL is not
frozen. Figures below come from commit 863fdd0 unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed slice | 1.0 GHz, WNS >= 0 | +30.4 ps (ideal clock) | run R02 |
| Write interval x LANES | at most 1,600 | 1,560 (195 cycles x 8) | slice smoke bench |
| Slice cells | 54,000 x 1.5 | 46,843 | run R02 |
| Slice utilization | 53% | 52.9% planned, 53% placed | run R02 |
| Scan chain length | at most 1,000 through two slices | 489 a slice chain | run R02 |
| SLVT share | at most 28% | 5.9% (slice, synthesis) | run R02 |
| Insertion delay, skew | 590 ps, 100 ps | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| Static IR drop | 3% in all | not measured | |
| Hazard reply | 4 cycles | checked by assertion in the bench | |

What is open is listed in `signoff/pending` and in the run records under
`runs/`.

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
