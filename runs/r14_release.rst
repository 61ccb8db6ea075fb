=====================================
R14. Release build of release 1.1
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R14`` on a fresh clone of commit 22d5bc0, with an empty build
folder and an empty home folder. The target rebuilt release 1.0 from the
RTL, applied the ECO and ran ``signoff run --release`` at both ECO levels,
then built the hand-off package from the ECO databases, ran the netlist
benches and the own checks. Commit 22d5bc0 differs from run R13's in the
top's power figure for each slice (35.19 mW, the ECO slice's, in place of
34.85 mW) and in documents. The command took 147 minutes and ended with two
failed steps, the top's sign-off and the own checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mrg_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 49 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF FAIL mrg_top-eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   FAIL slice outline utilization: 56.48% of the core (target 53%, within 2.0 points)

The slice passed every release bar, ``frozen``, ``goals`` and ``record``
included. The top passed 30 checks, ``levels``, ``goals`` and ``record``
among them, and failed only ``frozen``. The top's own layout is release
1.0's byte for byte, so the check has no change to judge and refuses to
run. Its pending row with a 'tool:' reason leaves the verdict OPEN in a
normal run, but under ``--release`` nothing may be open, so the verdict is
FAIL. The 1.0 database cannot be given as the start in place of the DEF,
since the check's reader refuses the router's newer database schema (tried
on run R13's build: ``incompatible database schema revision 0.139 >
0.129``). ``make eco-top-frozen``, which compares the top's DEF and netlist
with release 1.0's, passed in R14's build after the run. Every verdict line
is in ``excerpts/r14_slice_signoff.txt`` and ``excerpts/r14_top_signoff.txt``.

A rebuild that repeats
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run (SHA-256, first 20 digits)
     - R14
   * - ``mrg_slice.gds`` of release 1.0
     - R10, R11, R12, R13: ``b7cb3e54604c65facfd3``
     - the same
   * - ``mrg_top.gds`` of release 1.0
     - R10, R11, R13: ``cfad4a5a5cb7b375512d``
     - the same
   * - ``mrg_slice.gds`` of release 1.1
     - R13: ``0978c8dd7f5eaff81bd8``
     - the same
   * - ``mrg_top.gds`` of release 1.1
     - R13: ``bc4ccbcbfcce25723d43``
     - the same

The ECO added the same cells in the same places as in R13 (3,609 patch
cells, 24 scan flops, 20 spare tie cells used; 5,425 cells added, none
removed, resized or moved, 14,450 nets rerouted). At the top no cell was
added, removed or moved.

.. image:: img/r14_slice_eco.png
   :width: 420

*The slice of release 1.1 in run R14: cells of release 1.0 in grey, the
5,425 cells that the ECO added in red, the SRAMs in blue.*

Figures before and after
------------------------

Release 1.0's figures are run R10's, which R11 repeated. Release 1.1's are
run R14's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (R10)
     - Release 1.1 (R14)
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
     - 588.4 ps (SS), 421.2 ps (FF)
   * - Skew over the die's clock pins (own check)
     - within 100 ps
     - 49.1 ps (SS), 33.9 ps (FF)
     - 61.2 ps (SS), 46.0 ps (FF)
   * - Slice clock latency and skew (sign-off)
     - none
     - 197 ps, 22 ps
     - 199 ps, 41 ps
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
     - 17,585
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
     - slice 7.6%, top 10.3%
   * - Hold buffers (own check)
     - under 8% of cell area
     - slice 2.5%, top 4.6%
     - slice 2.5%, top 4.6%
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
   * - Slice cell area
     - none
     - 8,289.8 um2
     - 8,821.9 um2 (+6.4%)
   * - Spare cells in the slice
     - about 1% of cell area
     - 440
     - 440, of which 20 tie cells now hold inputs of the patch
   * - Coverage, lines and branches
     - 90%
     - slice 99.7% and 99.3%, top 99.8% and 99.4%
     - slice 99.7% and 99.3%, top 99.8% and 99.5%
   * - Mutants caught (all, control)
     - 85% and 70%
     - slice 93% and 95%, top 100% and 95%
     - slice 96.7% and 95%, top 93.3% and 95%

The SLVT share of the slice rose from 4.4% to 7.6% because the ECO's
placement-stage repair sized the new paths with fast cells. The insertion
delay at SS has 1.6 ps left, set by a new flop of the patch
(``u_slice_1/u_mac_ctrl.check_last_q[0]``), and flat hold at FF 3.3 ps.

Beside the sign-off
-------------------

The hand-off package of release 1.1 was built from the ECO databases and
read back with every check passing, and the netlist benches passed (scan
load and unload, the four-state reset check and MBIST with a fault, each
with its bad input rejected; ``excerpts/r14_netlist_handoff.txt``).

Of the own checks, flat timing, the clock figures, the scan chains, the
channels, SLVT share and hold buffers passed, and the slice's utilization
failed (``excerpts/r14_own_checks.txt``). The failed layout check stopped
the own-check target before the total IR check, which was then run by hand
in the same build (``make check-ir CHECK_LEVELS=eco``) and passed with VDD
2.44% and VSS 2.23%. Commit 0598394 lets the own checks go on past a
failed one.

The two top mutants that survived (9, the completion pick's pointer, and
27, a key-table port request) are caught by tests added after this run
(run R15). The slice's survivors 22 and 99 and the top's 105 cannot change
a port (specification, section Mutants that no run can catch).

Not run: dynamic IR drop, electromigration, timing of the SRAM from
anything but its typical view, and the frozen check at the top.
