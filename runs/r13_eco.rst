==============================================
R13. Release 1.1: the ECO levels signed off
==============================================

Run: ``make signoff THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record HANDOFF_RUN=R13`` on a fresh clone of commit
4f7ebca, with an empty build folder and an empty home folder. It rebuilt
release 1.0, applied the ECO and signed off both ECO levels with
``--record``, which wrote their first rows in ``signoff.csv``. It differs
from run R12 in one line of the layout script: new flops take their clock
from leaves of the free-running tree only.

Release 1.0 rebuilt
-------------------

The 1.0 slice came out with the same GDS as runs R10, R11 and R12
(SHA-256 ``b7cb3e54604c65facfd3...``), so the ECO starts from the
signed-off database.

The slice ECO
-------------

The functional patch is the same as in run R12: 235 changed compare
points, 3,609 new cells and 24 new scan flops, all 7,523 pairs and the
unchanged registers of the touched modules proved. The layout stage:

.. code-block:: text

   Slice ECO: 521 new loads moved to a nearer branch of their net
   Slice ECO: 20 spare tie cells hold 193 pins of the new cells
   Slice ECO: legalization moved a new cell 165.8 um at most
   Slice ECO: 4058 start nets changed their pins
   Slice ECO: removed the wires of 2826 changed nets
   Slice ECO: round 1 routes again 250 nets that meet at router faults
   Slice ECO: round 2 routes again 30 nets that meet at router faults
   Slice ECO: router faults left on 0 nets
   Slice ECO: the repair changed the threshold voltage of 0 start cells

The 24 new flops hang on four leaves of the free-running tree, 2.6 to
5.1 um from their drivers. The spare tie cells are the only spare cells
that the ECO uses: the spare gates stand one by one on a grid, and the
patch's cones are copied whole beside the logic they join, so a spare gate
would have stretched their wires. The placement-stage repair took the new
paths from -506 ps to +40.5 ps with 1,677 buffers and 23 hold buffers. The
routed repair took setup from -22.7 ps to +6.7 ps by the router's own
extraction; sign-off's extraction reads +24.9 ps.

.. image:: img/r13_slice_eco.png
   :width: 420

*The slice of release 1.1: cells of release 1.0 in grey, the 5,425 cells
that the ECO added in red, the SRAMs in blue.*

Sign-off of the slice
---------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS mrg_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every line is in ``excerpts/r13_slice_signoff.txt``. ``record`` is not
judged in a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R10)
     - Release 1.1 (R13)
   * - Setup WNS at SS, func, capture and mbist
     - +33.7 ps
     - +24.9 ps
   * - Setup WNS at SS, shift
     - +4,654.4 ps
     - +4,657.5 ps
   * - Hold WNS at FF, every mode
     - +18.7 ps
     - +18.8 ps
   * - Clock latency, skew
     - 197 ps, 22 ps
     - 199 ps, 41 ps
   * - Static IR drop at workload power
     - 0.42%
     - 0.43%
   * - Power at the workload
     - 34.86 mW
     - 35.19 mW
   * - Cell area
     - 8,289.8 um2
     - 8,821.9 um2 (+6.4%)
   * - Cells added, removed, resized, moved
     - n/a
     - 5,425, 0, 0, 0
   * - Nets rerouted (frozen check)
     - n/a
     - 14,450
   * - Mutants caught (all, control)
     - 93%, 95%
     - 96.7%, 95%
   * - Worst wait of a partial write, any run (tier 1, tier 2)
     - no bound
     - 3,740 and 4,011 cycles, bounds 22,744 and 206,273

The frozen check counts 14,450 rerouted nets, more than the 2,826 whose
wires the routing stage removed: the router's passes and the routed repair
also move wires of neighbouring nets, which [frozen] at the slice does not
keep.

The top
-------

The top's 1.0 layout was rebuilt to R11's GDS (SHA-256
``cfad4a5a5cb7b375512d...``). Its merge with the new slice then stopped:
the stream-out wrote its log into the ECO variant's log folder, which did
not exist, and the failed write failed the step, although the merged GDS
had been written. The top's sign-off, the hand-off package, the netlist
benches and the own checks therefore failed for want of the top's files.
Commit 601c748 makes the folders first. In the same build folder, with the
clone brought to that commit, ``make eco-top eco-top-views`` then merged
the top again with the new slice and wrote its views, and the top's
sign-off (``signoff run signoff/mrg_top_eco.toml -j 12 --record``), the
hand-off package and the netlist benches (``HANDOFF_LEVELS=eco``) were run
by hand.

Results of the top and the checks beyond sign-off, from that continuation:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   PASS  equiv, rtl, slack (84 items), gatesim, coverage, mutants, crossings,
         routing, lvs, power, ir, clocks, sdc, constrained, exceptions

The top's own layout is release 1.0's byte for byte, so the frozen check
has nothing to compare and refuses to run. It stands in the pending list
with a 'tool:' reason, and ``make eco-top-frozen`` (the top's DEF and
netlist compared with release 1.0's, seen to fail on a changed netlist)
passed in its place. The hand-off package of release 1.1 was built and read
back with every check passing, and the netlist benches passed: scan load and
unload of all 16 slice chains and 70 top chains, the four-state reset check
and MBIST with a fault, each with its bad input rejected.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.0 (R10)
     - Release 1.1 (R13)
   * - Flat setup WNS at SS (func)
     - +27.3 ps
     - +20.0 ps
   * - Flat hold WNS at FF
     - +9.8 ps
     - +3.3 ps
   * - Insertion delay at SS, FF (limit 590 ps)
     - 576.4 ps, 409.1 ps
     - 588.4 ps, 421.2 ps
   * - Skew at SS, FF (limit 100 ps)
     - 49.1 ps, 33.9 ps
     - 61.2 ps, 46.0 ps
   * - Top scan chains
     - 811 to 956 flops
     - 811 to 958 flops
   * - Slice utilization (target 53% within 2 points)
     - 54.5%
     - 56.48%, missed

The latest clock pin of the die is now a new flop of the slice
(``u_slice_1/u_mac_ctrl.check_last_q[0]``), whose leaf is a few microns
longer; it leaves 1.6 ps of the insertion limit. The slice's utilization
misses its target because the ECO adds cells inside a frozen outline; it
stands in the pending list with its figure. The top's DRC, levels and goals then passed: ``SIGNOFF FAIL mrg_top-eco:
29 passed; failed: frozen`` (``excerpts/r13_top_signoff.txt``). The total IR
check of both levels was not run.

Not run: ``make release`` of release 1.1, which needs a run that starts
from a clean checkout of a commit holding the recorded figures of both ECO
levels.
