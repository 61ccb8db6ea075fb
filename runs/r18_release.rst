=====================================
R18. Release build of release 1.2
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R18`` on a fresh clone of commit 40571ff, with an empty build
folder and an empty home folder. The target built both levels from the
folded RTL to GDS, ran ``signoff run --release`` at ``mrg_slice`` and then
at ``mrg_top``, built the hand-off package from the 1.2 databases and ran
the netlist benches and the own checks. The command took 113
minutes, and every step passed.

What changed since run R16
--------------------------

Release 1.1 was an ECO on the routed 1.0 layouts. Release 1.2 folds its
patches into ``rtl/`` and ``tb/`` and lays both levels out again, from
1.0's settings with three changes that run R17 chose (see its record and
the specification, section Release 1.2):

- The slice's timing-driven placement keeps none of its own repairs
  (``GPL_KEEP_OVERFLOW = 0``).
- The slice's routed repair keeps 25 ps of setup for the flat die and
  gives the rest back for area (``-setup_margin 25 -recover``).
- The spares sit every 14 um in the slice (92 groups) and every 19.33 um
  across the spine at the top (63 groups), for about 1% of cell area.

The sign-off configurations are the main levels' again, with the wait
bounds of 1.1 as goals, and ``signoff.csv`` holds the figures of run R17's
development build, which R18 had to match within 2%.

Verdicts
--------

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Both levels passed every release bar, with ``goals`` and ``record`` judged
at both and ``levels`` at the top. Every verdict line is in
``excerpts/r18_slice_signoff.txt`` and ``excerpts/r18_top_signoff.txt``,
the own checks in ``excerpts/r18_own_checks.txt`` and the hand-off and
netlist benches in ``excerpts/r18_netlist_handoff.txt``.

A rebuild that repeats
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Development build, run R17 (SHA-256, first 20 digits)
     - R18
   * - ``mrg_slice.gds``
     - ``b25c2622e3c006fbe4b5``
     - the same
   * - ``mrg_top.gds``
     - ``0c44cc59def71962d536``
     - the same

Both levels came out as in the development build of R17, and every
sign-off figure of R18 equals R17's but the simulator's run time. The own
checks differ, because in R17 they read the slice's flow parasitics (see
its record) and in R18 both levels' sign-off parasitics.

Pictures
--------

.. image:: img/r18_slice_route.png
   :width: 300

*The routed slice of release 1.2 (run R18) as a density map: the four
SRAMs at the east and west edges, the logic between them, and the pins
along the north and south edges.*

.. image:: img/r18_top_route.png
   :width: 420

*The routed top of release 1.2 (run R18): the eight slices, the spine and
the west column with the top's own logic.*

Area of the slice by class
--------------------------

``area_1v0_1v1_1v2.rst`` gives the whole table, written by
``scripts/area_classes.py`` from the databases of run R16 (releases 1.0
and 1.1) and of R18. Its main lines, in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - 1.2
   * - Registers, clock gates and logic at synthesized size
     - 7,286.6
     - 7,286.6
     - 7,354.1
   * - Timing repair, slew and load buffers, rebuilt logic, resizing
     - 592.5
     - 737.8
     - 454.0
   * - Hold buffers
     - 204.4
     - 218.8
     - 243.8
   * - Clock tree
     - 42.0
     - 42.0
     - 61.5
   * - Port buffers, tie and tap cells
     - 203.5
     - 203.5
     - 207.0
   * - Spare cells
     - 35.9
     - 35.9
     - 75.1
   * - ECO cells
     - none
     - 372.3
     - none
   * - Cell area
     - 8,364.9
     - 8,897.0
     - 8,395.6
   * - Dead cells (outputs reach no register, port or SRAM), spares aside
     - none
     - 251.3
     - none
   * - Utilization (own check)
     - 54.49%
     - 56.48%
     - 54.60%

The slice ends 0.11 points over 1.0's 54.49%. Against 1.0, the setup
repair of 1.2 takes 138.5 um2 less (timing repair, slew and load buffers,
rebuilt logic and resizing together), and three classes take more: the
synthesized logic (+60.2 um2, of which about 33 um2 is the folded RTL's
synthesis and the rest logic that the repair no longer takes out), the
hold buffers (+39.4 um2) and the spares (+39.2 um2, by the 1% target).
These three hold the slice over 54.5%. The clock tree grew by 19.5 um2,
with lower latency (184 ps against 197 ps at sign-off).

Figures before and after
------------------------

Release 1.0's figures are run R10's, which R11 and R16 repeated, and
release 1.1's are run R16's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (R10)
     - Release 1.1 (R16)
     - Release 1.2 (R18)
   * - Slice timing, every mode (sign-off)
     - WNS >= 0 at SS and FF
     - +33.7 ps setup, +18.7 ps hold
     - +24.9 ps setup, +18.8 ps hold
     - +34.1 ps setup, +18.8 ps hold
   * - Top timing, slices by their views (sign-off)
     - WNS >= 0 at SS and FF
     - +75.1 ps setup, +12.3 ps hold
     - +66.5 ps setup, +8.0 ps hold
     - +101.7 ps setup, +11.1 ps hold
   * - Flat setup at SS, every mode (own check)
     - >= 0, 1.2 aims at +20 ps
     - +27.3 ps
     - +20.0 ps
     - +39.0 ps
   * - Flat hold at FF, every mode (own check)
     - >= 0, 1.2 aims at +5 ps
     - +9.8 ps
     - +3.3 ps
     - +7.7 ps
   * - Insertion delay from the corner pin (own check)
     - at most 590 ps, 1.2 aims at 580 ps
     - 576.4 ps (SS), 409.1 ps (FF)
     - 588.5 ps (SS), 421.2 ps (FF)
     - 549.0 ps (SS), 399.1 ps (FF)
   * - Skew over the die's registers (own check)
     - within 100 ps, 1.2 aims at 49.1 ps
     - 49.1 ps (SS), 33.9 ps (FF)
     - 61.2 ps (SS), 46.0 ps (FF)
     - 43.4 ps (SS), 44.7 ps (FF)
   * - Clock latency and skew (sign-off)
     - none
     - slice 197 ps and 22 ps
     - slice 199 ps and 41 ps, top 529 ps and 73 ps
     - slice 184 ps and 25 ps, top 503 ps and 63 ps
   * - Write interval x LANES
     - at most 1,600
     - 1,528
     - 1,528
     - 1,528
   * - Worst wait of a partial write, any run (tier 1, tier 2)
     - B1 22,744 and B2 206,273 cycles
     - no bound; starve waited 25,608 cycles
     - 3,740 and 4,011 cycles
     - 3,740 and 4,011 cycles
   * - Slice cells after synthesis
     - at most 1.5 x 54,000
     - 49,759
     - 50,145
     - 50,145
   * - Top cells after synthesis
     - at most 1.5 x 24,000
     - 17,585
     - 17,076
     - 17,081
   * - Slice utilization (own check)
     - 53% within 2 points, 1.2 aims at 54.5%
     - 54.5%
     - 56.48%, missed
     - 54.60%
   * - Die, channels, routing layers
     - from the slice outline, at most 12 um, as limited
     - 716.256 x 413.910 um, 10.368 um, as limited
     - the same
     - the same
   * - Scan chains (own check)
     - at most 1,000 flops, balanced within a slice
     - slice 477 to 478, top 811 to 956
     - slice 478 to 479, top 811 to 958
     - slice 478 to 479, top 811 to 958
   * - SLVT share (own check)
     - at most 28%
     - slice 4.4%, top 10.3%
     - slice 7.64%, top 10.34%
     - slice 6.94%, top 7.06%
   * - Hold buffers (own check)
     - under 8% of cell area
     - slice 2.5%, top 4.6%
     - slice 2.48%, top 4.55%
     - slice 2.93%, top 4.09%
   * - Static IR drop, both levels (own check)
     - 3% at 1.25 x max(full load, shift)
     - VDD 2.40%, VSS 2.22%
     - VDD 2.44%, VSS 2.23%
     - VDD 2.37%, VSS 2.35%
   * - IR drop at workload power (sign-off)
     - none
     - slice 0.42%, top 1.51%
     - slice 0.43%, top 1.52%
     - slice 0.50%, top 1.53%
   * - Power at the workload (sign-off)
     - none
     - slice 34.86 mW, die 288.86 mW
     - slice 35.19 mW, die 291.56 mW
     - slice 35.50 mW, die 294.05 mW
   * - Spare cells (flow)
     - about 1% of cell area
     - slice 440, top 420
     - slice 440, top 420
     - slice 920 (0.9%), top 630 (1.1%)
   * - IDCODE
     - IEEE 1149.1
     - 32'h1D5A0001
     - 32'h2D5A0001
     - 32'h2D5A0001
   * - Coverage, lines and branches
     - 90%
     - slice 99.7% and 99.3%, top 99.8% and 99.4%
     - slice 99.7% and 99.3%, top 99.8% and 99.5%
     - slice 99.7% and 99.3%, top 99.8% and 99.5%
   * - Mutants caught (all, control)
     - 85% and 70%
     - slice 93% and 95%, top 100% and 95%
     - slice 96.7% and 95%, top 100% and 95%
     - slice 96.7% and 95%, top 100% and 95%

The die's power rises by 2.5 mW over 1.1, which is the eight slices'
0.31 mW more each. The slice's wire grew from 617,127 um (1.0) to
646,847 um. Every target of the release is met, the aims of 1.2 included.

Worst paths and latest clock pins
---------------------------------

.. list-table::
   :header-rows: 1

   * - Level and check
     - Worst path
     - Slack
   * - Slice setup, SS (sign-off)
     - ``rst_n`` to ``u_hazard_table.phase_q[45]``
     - +34.1 ps
   * - Slice hold, FF (sign-off)
     - ``u_merge_buffer.g_macro[0].u_port.rdata_q[98]`` to ``rdata_q[96]``
     - +18.8 ps
   * - Top setup, SS (sign-off)
     - ``u_fabric_if.u_rsp_buffer.read_select_q`` to ``fab_rsp_data[193]``
     - +101.7 ps
   * - Top hold, FF (sign-off)
     - ``fab_req_data[199]`` to ``u_fabric_if.u_req_buffer.entry0_q[267]``
     - +11.1 ps
   * - Flat setup, SS (own check)
     - into ``u_slice_6/u_round_unit.state_q[137]``
     - +39.0 ps
   * - Flat hold, FF (own check)
     - into ``u_slice_4/u_link_read.request_valid_q``
     - +7.7 ps

The latest clock pin of the die is ``u_slice_5/u_hazard_table.key_q[58]`` (549.0 ps at SS,
399.1 ps at FF), and the earliest register pin at SS is
``u_slice_7/u_hash.partial_q[4]`` (505.6 ps), and at FF a
lockup latch between slices, ``u_lockup_1[5]`` (354.4 ps). The slice's own tree reaches its registers at 184 ps on
average at SS, with 25 ps of skew at sign-off, against 197 ps and 22 ps at
1.0.

Beside the sign-off
-------------------

The hand-off package was built from the R18 databases and read back with
every check passing, the TAP bench on the RTL included (IDCODE
2D5A0001, unchanged from 1.1). The netlist benches passed: scan load and
unload of every chain from the package's own scan description, the
four-state reset check, and MBIST with faults, each with its bad input
rejected. Every own check passed.

Not run: dynamic IR drop, electromigration, timing of the SRAM from
anything but its typical view, an independent BSDL parser, a metal-only
ECO on the new spares, and any check on silicon.
