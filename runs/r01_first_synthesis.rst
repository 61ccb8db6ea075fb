==========================================
R01. First synthesis of the slice and LANES
==========================================

Run: synthesis of ``mrg_slice`` at ASAP7 SS (RVT first, LVT and SLVT
allowed), 1.0 GHz, commit 22a52ab with ``LANES`` at 16 and then at 8.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SLVT share
     - Write interval (smoke bench)
     - Interval x LANES
   * - 16
     - 48,593
     - 7,334
     - 5.3%
     - 99 cycles
     - 1,584
   * - 8
     - 46,589
     - 7,327
     - 3.4%
     - 195 cycles
     - 1,560

Both counts are far above the plan's estimate of 27,000 cells a slice.
The flops explain most of it. The hazard table has 1,327 of them, each line
processor 794 and the round unit 753, and every ASAP7 scan flop has only an
inverted output, which brings an inverter behind most of the 7,300 flops.
Halving the lanes removes only the eight extra composite-field inverters
and their linear layers, about 4% of the cells.

Decision: ``LANES`` is 8, because that count comes nearer the 27,000-cell
estimate, as the plan's sizing rule asks. The throughput limit scales with
the lanes, and 195 x 8 = 1,560 stays under 1,600.

The chain count follows from the flops. With 12 chains each slice chain held
611 or 612 flops, so a top chain through two slices would have held about
1,223, over the 1,000 limit. ``SLICE_CHAINS`` is now 15, which gives 488 or
489 flops a chain. The top's own logic has 4,867 flops, so it takes six
chains of its own (at most 812 flops each).

The size check allows 1.5 times the 54,000 cells of the limits, so neither
count is near that bar.
