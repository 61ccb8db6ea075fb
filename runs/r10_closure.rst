=============================================
R10. Both levels signed off from a fresh clone
=============================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN=R10`` on a
fresh clone of commit 7a2ea2b, with an empty build folder and an empty home
folder. The slice and the top were built from the RTL to GDS and signed off
in one command, the slice's run beside the top's layout (six threads) and
the hand-off package and netlist benches beside the top's run. The whole
command took 108 minutes: the slice to GDS in 3 minutes, the slice's
sign-off in 32, the top to GDS in 9 beside it, the top's sign-off in 70 and
the own checks in 5. Every step passed.

The run renewed ``runs/signoff.csv`` at both levels (``--record``), since
the C11 change, the spare cells and the slice's port buffers moved cell
area, slack, power and wire length. The record check is therefore N/A in
this run, and is judged in the release run that follows it.

.. image:: img/r10_top_route.png
   :width: 420

.. image:: img/r10_slice_route.png
   :width: 200

The top with its eight slices and the slice alone, as density maps.

Verdicts
--------

::

   SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step passed

At the top, ``levels`` and ``goals`` were judged and passed. The slice has no
hardened block, so ``levels`` has nothing to judge there. The verdict lines
of every check are in ``excerpts/r10_slice_signoff.txt`` and
``excerpts/r10_top_signoff.txt``, the own checks in
``excerpts/r10_own_checks.txt``, and the netlist benches and the hand-off
check in ``excerpts/r10_netlist_handoff.txt``.

Timing by mode
--------------

Setup is at SS and hold at FF, in ps. The top is timed with the slices by
their Liberty views, and the flat figures come from the project's own check
of both netlists with their parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
     - Flat setup
     - Flat hold
   * - func
     - +33.7
     - +18.7
     - +75.1
     - +12.3
     - +27.3
     - +9.8
   * - shift
     - +4,654.4
     - +18.7
     - +295.2
     - +12.3
     - +295.2
     - +9.8
   * - capture
     - +33.7
     - +18.7
     - +75.1
     - +12.3
     - +27.3
     - +9.8
   * - mbist
     - +33.7
     - +18.7
     - +75.1
     - +12.3
     - +27.3
     - +9.8

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
     - Slack
     - What limits it
   * - Slice setup, SS
     - ``u_round_unit.sbox_q[121]``
     - ``u_round_unit.state_q[162]``
     - +33.7 ps
     - one AES round after the S-box register: MixColumns and the round-key
       XOR in one cycle
   * - Slice hold, FF
     - ``u_hazard_table.output_pin_q[4]``
     - ``u_hazard_table.completed_q[15]``
     - +18.7 ps
     - a short register-to-register path through the freeing logic
   * - Top setup, SS
     - ``u_fabric_if.u_rsp_buffer.read_select_q``
     - ``fab_rsp_tag[4]``
     - +75.1 ps
     - the response buffer's output mux against the 450 ps output budget
   * - Top hold, FF
     - ``u_reset_ctrl.u_rst_sync.stage1_q``
     - ``u_reset_ctrl.u_rst_sync.stage2_q``
     - +12.3 ps
     - the short path between the two flops of the reset synchroniser
   * - Flat setup, SS
     - ``u_fabric_if.u_rsp_buffer.read_select_q``
     - ``fab_rsp_tag[4]``
     - +27.3 ps
     - the same path, with the budget taken from the die's mean clock
       arrival, which the slices' registers pull later
   * - Flat hold, FF
     - ``ch6_rd_rsp_valid``
     - ``u_slice_6/u_link_read.response_ready_q``
     - +9.8 ps
     - a channel input straight into a slice register against the input
       budget's minimum delay

Die figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R10
     - R07 and R08
   * - Insertion delay from the corner pin
     - at most 590 ps
     - 576.4 ps (SS), 409.1 ps (FF)
     - 562.7 ps, 401.9 ps
   * - Skew over every register and SRAM clock pin
     - within 100 ps
     - 49.1 ps (SS), 33.9 ps (FF)
     - 42.7 ps, 28.1 ps
   * - Slice latency and skew (sign-off)
     -
     - 197 ps, 22 ps
     - 185 ps, 19 ps
   * - IR drop of both levels at 1.25 x max(workload, shift)
     - 3%
     - VDD 2.40%, VSS 2.22%
     - 2.40%, 2.15%
   * - IR drop at workload power (sign-off)
     - top 2.0%, slice 1.0%
     - top 1.51%, slice 0.42%
     - 1.51%, 0.41%
   * - Power at the workload
     -
     - slice 34.86 mW, die 288.86 mW
     - 34.85 mW, 289.2 mW
   * - SLVT share
     - at most 28%
     - slice 4.38%, top 10.34%
     - 3.9%, 9.7%
   * - Hold buffers
     - under 8% of cell area
     - slice 2.47%, top 4.55%
     - 1.9%, 4.0%
   * - Scan chains
     - at most 1,000 flops
     - slice 16 of 477 to 478, top 70 of 811 to 956
     - unchanged
   * - Channels between slices
     - at most 12 um
     - 10.368 um
     - unchanged
   * - Cells after synthesis
     - 1.5 x 54,000 and 1.5 x 24,000
     - slice 49,759, top 17,585
     - 49,727, 17,601
   * - Cell area and utilization
     -
     - slice 8,290 um2 (54.5% of the core), top 4,802 um2
     - 8,146 um2, 4,840 um2
   * - Spare cells
     - about 1% of cell area
     - slice 440 (0.42%), top 420 (0.72%)
     - none

The insertion delay at SS now has 13.6 ps to spare, against 27 ps in R08:
the slices' registers arrive 12 ps later than before (197 ps of latency in
the slice against 185), and the top's tree is balanced to them.

Global routing ended with 26 edges over their adjusted capacity in the
slice and 1,460 at the top, none short of tracks, and detailed routing left
no violation at either level. The drc check found no marker at either
level.

The GDS streams that repeat were shown on run R09's slice (section GDS
stream that repeats of its record). In this run the slice's GDS was
streamed once, before its own sign-off, and the top's ``levels`` check
found that run on the same GDS.

Not run and noted
-----------------

- The hand-off package is stamped with commit ``7a2ea2b-dirty``, because
  ``--record`` had rewritten ``runs/signoff.csv`` in the clone before the
  package was written.
- The top's false paths from the slices' ``scan_out`` pins match no start
  point in the slice's timing model (STA-1554 warnings), so those paths
  are timed at speed in func, capture and mbist, and pass.
- No ``[[fault]]`` of the project's own is listed, so ``faults`` is N/A.
