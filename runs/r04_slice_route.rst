=============================================
R04. Slice clock tree, routing and sign-off
=============================================

Run: ``make slice-final slice-views THREADS=8`` from a clean build folder on
the flow of the commit that adds this record, then
``signoff run signoff/mrg_slice.toml -j 8 --record``. The flow from
synthesis to the merged GDS took under three minutes (tree 23 s, global
route 11 s, detailed route 8 s, GDS merge 9 s), the three views 24 s and
the whole sign-off run 34 minutes.

.. image:: img/r04_slice_route.png
   :width: 360

The picture shows the routed slice as a density map, with the merge-buffer
macros on the west edge and the key-table macros on the east edge, each
pair now one halo apart.

Clock tree
----------

The first tree took the platform's first Vt and was built of RVT buffers.
It reached 265 to 281 ps at SS against the planned 210 ps. The tree now
takes SLVT buffers (``CTS_BUF_LIST``), and the same placement gave 184 to
192 ps with 8 ps of skew. The 219 clock buffers add under 0.5% to the SLVT
share of cells, which ends at 5.4%.

The SRAM clock pins were hung on the nearest leaf net. Each pin loads
25 fF, about fifty flop pins, so the leaf slowed down and the read-data
registers on it came up to 35 ps after the registers' mean (registers
spread from 180 to 222 ps). Each SRAM now has a buffer of its own. The POST_CTS hook tries six
tree nets and three buffer sizes for each, keeps the pair whose measured
arrival comes nearest 40 ps ahead of the registers' mean, and marks the
buffer dont_touch. Timing repair then runs on the constraints read again
with ``::clock_tree_built`` set.

Routing
-------

Detailed routing of the first layout ended with four markers, all at the
lowest data pin of an upper macro (``rd_out[0]`` sits 0.048 um above the
macro's edge), where the router could not reach it past the abutted macro
below::

    Violations left: 3 Metal Spacing on M4, 1 Short on M4.
      3 at ( 35.31 86.40 ) - ( 35.41 86.47 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 121.84 86.40 ) - ( 121.87 86.45 ): pins or wires hemmed in by obstructions or supply wires

The floorplan generator now stacks the two macros of each side one halo
(2.16 um) apart, and detailed routing closes with no marker.

Global routing leaves 61 to 87 gcell edges over the adjusted capacity by
one track each, nearly all in the first columns of gcells east of the
merge-buffer stack. In the final run 87 edges were over before the repairs
(59 on M3 and 22 on M5) and 77 after them. They carry the request data
from the inner edge and the old-line data from the outer edge to the
merge buffer's write port. Four changes were tried at global route, and
none cleared it:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over capacity after repair
   * - None (placement density 0.60)
     - 61
   * - Placement density 0.55
     - 54
   * - Placement density 0.50
     - 33
   * - One site of padding in global placement
     - 72
   * - A 3.24 um band free of cells beyond the merge-buffer halo
     - 173
   * - A reserve of 0.15 instead of 0.25 on M3 and M5
     - 15

The lower reserve was tried on the same placement and tree. The flow keeps
the platform's reserve and no placement change. The detailed router closes
the layout with no marker, so the overflow did not show as a fault, but the
criterion of no overflow before detailed routing is not met.

Hold margin
-----------

With a hold margin of 10 ps the first sign-off run read 8.5 ps at FF, and
routing took 5 to 7 ps of the margin at the worst endpoints. The margin is
now 20 ps, which leaves at least 18.7 ps on every register-to-register path
at FF (a check of the routed database with the functional constraints), for
the 4 to 6 ps that flat timing at the top takes. The worst sign-off hold is
still an input path, ``scan_in[2]`` to ``u_link_read.beat_mac_q[42]/SI`` at
8.2 ps. Its capture register sits on a leaf about 15 ps after the mean at
FF. The flow keeps the reference register that the constraints chose after
the tree, while sign-off chooses its own on the routed layout, so the
flow's final report reads that path at 11.6 ps.

Results
-------

Figures of the two sign-off runs. Setup is at SS and hold at FF, and
both are the same in the functional, capture and MBIST modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout, hold margin 10 ps
     - Final layout, hold margin 20 ps
   * - Setup WNS, func, capture, mbist
     - +34.3 ps
     - +49.3 ps
   * - Setup WNS, shift
     - +4.63 ns
     - +4.63 ns
   * - Hold WNS, every mode
     - +8.5 ps
     - +8.2 ps
   * - TNS
     - 0
     - 0
   * - Insertion delay at SS (mean of registers)
     - 179.7 ps
     - 179.9 ps
   * - Clock skew (sign-off)
     - 24.1 ps
     - 24.4 ps
   * - Spread of the round unit's registers
     - 4.5 ps
     - 4.1 ps
   * - SRAM clock pins ahead of the registers
     - 28 to 47 ps
     - 29 to 47 ps
   * - Global-route edges over capacity
     - 61
     - 77
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
   * - Hold buffers
     - 1,247 (1.4% of cell area)
     - 1,864 (2.0%)
   * - Placed cells, cell area
     - 54,825, 7,655 um2
     - 55,395, 7,709 um2
   * - Utilization
     - 54.2%
     - 54.4%
   * - SLVT share
     - 4.0%
     - 5.4%
   * - Power at TT, IR drop
     - 35.0 mW, 0.44%
     - 34.7 mW, 0.44%

The final run passed 27 checks. Its verdict is SIGNOFF FAIL on one check,
``gatesim``, with 0 of 22 items passed::

    fail synth/test=workload: fails from seed2, ones: %Error: mrg_return_arbiter.sv:168:
      Assertion failed in mrg_tb.dut.u_return_arbiter.grant_one_hot: 'assert' failed.

All 22 netlist runs (11 tests on the synthesized and on the routed slice)
stop at the first clock edge when the design starts from the seed2 or the
all-ones state. The assertion is in the top's return arbiter. It is held
off only while the arbiter's reset is low, and that reset comes from a
register of the top that starts high in those states, so the check runs
before any reset has reached the arbiter. The slice's layout plays no part
in it, and the fix belongs in the top's RTL. The first run also failed
``record``, since no figures had been recorded. The final run wrote them
to ``runs/signoff.csv``.

Not checked
-----------

The SRAM has a typical view only, so every path through it and the SRAM's
power are estimates. Sign-off's DRC ran on 58 of the die's 288 windows. The
views were written in one session for each corner from the constraints
without their driving cells, but nothing here compares them with the
layout, and the top has not yet been built on them. The SRAM clock
buffers aim at 40 ps ahead on estimated wires, and one merge-buffer macro
ends only 29 ps ahead after routing.
