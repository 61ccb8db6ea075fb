=====================================
R16. Release build of release 1.1
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R16`` on a fresh clone of commit f78e281, with an empty build
folder and an empty home folder. The target rebuilt release 1.0 from the
RTL, applied the ECO at both levels and ran ``signoff run --release`` at
both ECO levels, then built the hand-off package from the ECO databases and
ran the netlist benches and the own checks. The command took 155 minutes.
Its only failed step was the own checks, on the slice's utilization.

What changed since run R14
--------------------------

In R14 the top of release 1.1 kept its 1.0 layout byte for byte. Nothing in
the block told the releases apart, and the frozen check refused to judge a
final layout that equals its start, so the top failed the release bars on
that check alone. Release 1.1 now reads IDCODE 32'h2D5A0001 (version 2),
and the top gets an ECO of its own on the routed 1.0 top:

- The patched top was synthesized with the script, settings and slice views
  of 1.0 (17,076 cells).
- The functional patch, found by simulating the routed 1.0 netlist against
  the patched one, needs 4 new cells and rewires the D pins of
  ``u_tap.dr_shift_q[28]`` and ``[29]``, which capture the version field.
  No register is added. The inputs of the lockup latches serve only the scan
  path and are no compare points. Every pair of nets that the patch uses,
  and every unchanged register of the TAP, was proved equal.
- The 4 cells were placed at the middle of the cells that they join and
  legalized with every start cell locked (0.9 um at most). 13 start nets
  changed their pins, and their wires were removed and routed again
  incrementally, with no router fault left.
- On extracted wires the new cells' worst paths have 19,382 ps of setup
  slack and 27.3 ps of hold slack, so no repair was run.

The top's sign-off configuration now names the patched top's synthesis as
its netlist, and its ``[frozen]`` table keeps the ports, the clock tree, the
placement of every start cell, the pins, the pin order and the outline.
``make eco-top-frozen``, the stand-in of R14, is gone. Commit f78e281 also
renewed the recorded cell count of the top's synthesis (17,076 in place of
the 1.0 netlist's 17,585), which the record check would otherwise have
failed by 2.9%.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mrg_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 304 s
   SIGNOFF PASS mrg_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL slice outline utilization: 56.48% of the core (target 53%, within 2.0 points)

Both ECO levels passed every release bar, with ``frozen``, ``goals`` and
``record`` judged at both and ``levels`` at the top. Every verdict line is
in ``excerpts/r16_slice_signoff.txt`` and ``excerpts/r16_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Frozen check figure
     - Slice
     - Top
   * - Cells added
     - 5,425
     - 4
   * - Cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 14,450
     - 19
   * - Kept unchanged
     - ports, pins, pin order, outline, placement
     - ports, clock tree, placement, pins, pin order, outline

A rebuild that repeats
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run (SHA-256, first 20 digits)
     - R16
   * - ``mrg_slice.gds`` of release 1.0
     - R10 to R14: ``b7cb3e54604c65facfd3``
     - the same
   * - ``mrg_top.gds`` of release 1.0
     - R10, R11, R13, R14: ``cfad4a5a5cb7b375512d``
     - the same
   * - ``mrg_slice.gds`` of release 1.1
     - R13, R14: ``0978c8dd7f5eaff81bd8``
     - the same
   * - ``mrg_top.gds`` of release 1.1
     - development build of the top's ECO: ``87c4524537e40a4d8afa``
     - the same

The development build ran the top's ECO with 8 threads, R16 with 6, and
both gave the same GDS. The slice's patch came out as in R13 (3,609 patch
cells and 24 scan flops, a new cell moved 165.8 um at most in legalization,
each new flop 2.3 to 11.3 um from its clock leaf), and run R13's record gives
its figures in full. The top's patch had no pair dropped as unproved (83
pairs and 72 compare points proved). The slice's picture is the one of run R14
(``img/r14_slice_eco.png``), which R16 drew again pixel for pixel.

.. image:: img/r16_top_eco.png
   :width: 420

*The top of release 1.1 in run R16: the slices in blue, the top's cells of
release 1.0 in grey, and the 4 cells of its ECO in red, drawn 5 um wide,
in the spine beside the TAP.*

Figures before and after
------------------------

Release 1.0's figures are run R10's, which R11 and R16 repeated. Release
1.1's are run R16's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (R10)
     - Release 1.1 (R16)
   * - Slice timing, every mode
     - WNS >= 0 at SS and FF
     - +33.7 ps setup (SS), +18.7 ps hold (FF)
     - +24.9 ps setup (SS), +18.8 ps hold (FF)
   * - Top timing, every mode, slices by their Liberty views
     - WNS >= 0 at SS and FF
     - +75.1 ps setup (SS), +12.3 ps hold (FF)
     - +66.5 ps setup (SS), +8.0 ps hold (FF)
   * - Flat timing of the die, every mode (own check)
     - WNS >= 0 at SS and FF
     - +27.3 ps setup (SS), +9.8 ps hold (FF)
     - +20.0 ps setup (SS), +3.3 ps hold (FF)
   * - Insertion delay from the corner pin (own check)
     - at most 590 ps
     - 576.4 ps (SS), 409.1 ps (FF)
     - 588.5 ps (SS), 421.2 ps (FF)
   * - Skew over the die's clock pins (own check)
     - within 100 ps
     - 49.1 ps (SS), 33.9 ps (FF)
     - 61.2 ps (SS), 46.0 ps (FF)
   * - Clock latency and skew (sign-off)
     - none
     - slice 197 ps and 22 ps
     - slice 199 ps and 41 ps, top 529 ps and 73 ps
   * - Write interval x LANES
     - at most 1,600
     - 1,528
     - 1,528
   * - Worst wait of a partial write, any run (tier 1, tier 2)
     - B1 22,744 and B2 206,273 cycles (testbench's channel)
     - no bound; starve waited 25,608 cycles
     - 3,740 and 4,011 cycles
   * - Slice cells after synthesis
     - at most 1.5 x 54,000
     - 49,759
     - 50,145
   * - Top cells after synthesis
     - at most 1.5 x 24,000
     - 17,585
     - 17,076
   * - Slice utilization (own check)
     - 53% within 2 points
     - 54.5%
     - 56.48%, missed
   * - Die, channels, routing layers
     - from the slice outline, at most 12 um, as limited
     - 716.256 x 413.910 um, 10.368 um, as limited
     - the same
   * - Scan chains (own check)
     - at most 1,000 flops, balanced within a slice
     - slice 477 to 478, top 811 to 956
     - slice 478 to 479, top 811 to 958
   * - SLVT share (own check)
     - at most 28%
     - slice 4.4%, top 10.3%
     - slice 7.64%, top 10.34%
   * - Hold buffers (own check)
     - under 8% of cell area
     - slice 2.5%, top 4.6%
     - slice 2.48%, top 4.55%
   * - Static IR drop, both levels (own check)
     - 3% at 1.25 x max(full load, shift)
     - VDD 2.40%, VSS 2.22%
     - VDD 2.44%, VSS 2.23%
   * - IR drop at workload power (sign-off)
     - none
     - slice 0.42%, top 1.51%
     - slice 0.43%, top 1.52%
   * - Power at the workload
     - none
     - slice 34.86 mW, die 288.86 mW
     - slice 35.19 mW, die 291.56 mW
   * - Cell area
     - none
     - slice 8,289.8 um2
     - slice 8,821.9 um2 (+6.4%), top 4,802.5 um2
   * - IDCODE
     - IEEE 1149.1
     - 32'h1D5A0001
     - 32'h2D5A0001
   * - Coverage, lines and branches
     - 90%
     - slice 99.7% and 99.3%, top 99.8% and 99.4%
     - slice 99.7% and 99.3%, top 99.8% and 99.5%
   * - Mutants caught (all, control)
     - 85% and 70%
     - slice 93% and 95%, top 100% and 95%
     - slice 96.7% and 95%, top 100% and 95%

The slice's figures are R14's, since its layout is the same. The top's
figures that its ECO could move (setup, hold, IR drop, power, insertion
delay and skew) came out as in R14 to the digit shown, except the
insertion delay at SS (588.5 ps against 588.4 ps). Its worst flat setup
path moved to ``u_slice_5/u_hazard_table.phase_q[30]`` at the same
+20.0 ps.

Beside the sign-off
-------------------

The hand-off package of release 1.1 was built from the ECO databases and
read back with every check passing. Its TAP description gives IDCODE
2D5A0001, the TAP bench passed on the patched RTL and rejected the copy
with the version field one higher. The netlist benches passed (scan load
and unload, the four-state reset check and MBIST with a fault, each with
its bad input rejected), and the top's MBIST bench read the new IDCODE
from the netlist (``excerpts/r16_netlist_handoff.txt``). In the
development build the MBIST bench, given release 1.0's package, failed on
the 1.1 netlist (3 of 4 runs), as it must.

Of the own checks, every one passed but the slice's utilization
(``excerpts/r16_own_checks.txt``). The ECO adds 6.4% of cell area inside
the frozen outline and removes no cell of release 1.0, so the slice stands
at 56.48% against 53% within 2 points. The row stays in the pending list.

Not run: dynamic IR drop, electromigration, timing of the SRAM from
anything but its typical view.
