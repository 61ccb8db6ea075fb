=====================================================
R23. Second layout of the 16-lane derivative
=====================================================

Run: ``make PART=x16`` on the development checkout, slice at eight threads
and top at six, ``signoff run signoff/mrg_slice_x16.toml -j 8 --record``
and ``signoff run signoff/mrg_top_x16.toml -j 8 --record`` one after the
other, then ``make PART=x16 -k own-checks``. The slice's layout and
sign-off are of commit 4d06150; the top's layout and sign-off of commit
1eb0fa2, which adds the top's mesh and the check_turns testbench run.
The trials below are scratch builds at four threads, timed with sign-off's
own extraction (``signoff run --only parasitics`` on a copy of the top's
configuration) and an OpenSTA session on its SS parasitics.

Release 2.0's build (run R22) failed three of the project's own targets:
the insertion delay (632.2 ps at SS against 590 ps), flat hold at FF
(2.9 ps against the derivative's 10 ps aim), and CI's placement check of
the slice (50.9% against 53% within 2 points). This run mends all three
and the top's IR drop, which the narrower die pushed over its limit.

Slice outline
-------------

Sized for 53% once routed, R22's slice placed at 50.9%, below the window
that CI's placement check applies to the placed slice. ``flow/floorplan.py``
now sizes the derivative for 54%: 169.776 x 172.800 um, 29,337 um2, with
the height kept on its 8.64 um grid. The placement check reads 51.8% at
four threads (CI's count), and sign-off reads 54.60% routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (sized for 53%)
     - R23 (sized for 54%)
   * - Outline
     - 172.800 x 172.800 um
     - 169.776 x 172.800 um
   * - Placed utilization (placement check)
     - 50.9% (FAIL)
     - 51.8%
   * - Routed utilization (own check)
     - 53.29%
     - 54.33%
   * - Setup / hold WNS (slice sign-off)
     - +24.8 / +25.5 ps
     - +26.3 / +27.7 ps
   * - Power at the workload (slice sign-off)
     - 38.72 mW
     - 38.60 mW

The die follows from the same rules: 747.360 x 413.910 um, channels of
10.800 um. The M6 strap ends that the floorplan's last hook had to pull
back on R22's die do not occur on this one (0 ends).

Clock tree
----------

R22's tree was chosen on the flow's extraction. Sign-off's extraction
rules (the platform's pattern rules) hold one width for each layer: the M6
table has the single entry 0.032 um and 0.0118795 ohm a micron at every
spacing. A 0.16 um wire is therefore priced at the least width's
resistance, with more capacitance, and the BUFx24 drivers that the wide
wires were given are slower than BUFx12f at the loads that remain.

Each trial below is a top built from the tree step on, timed as above.
The first three are on R22's slice and die, the others on this run's.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice clock pins at SS
     - Latest slice register
   * - 0.16 um, BUFx24, one root buffer (R22)
     - 397.0 to 413.6 ps
     - 630.9 ps
   * - Least width, BUFx12f, BUFx16f at the root and branches
     - 366.0 to 376.8 ps
     - 593.7 ps
   * - Least width, BUFx12f, a buffer for each arm
     - 346.5 to 359.1 ps
     - 575.9 ps
   * - The same on the 54% outline and its die, root in the middle
     - 327.4 to 347.1 ps
     - 563.5 ps
   * - The same, root 20 um west
     - 332.7 to 342.5 ps
     - 558.7 ps
   * - The same, root 11 um west (this run)
     - 329.0 to 338.9 ps
     - 554.6 ps

With one root buffer the root drove both 183 um arms, about 60 fF with a
55 ps edge, and took 86 ps from its output to the branch outputs; with one
buffer for each arm that fell to 73 to 81 ps, and the branch outputs'
edges from 35 to 39 ps to 24 to 30 ps. With the root in the middle the
west arm, which runs back along the trunk, took 77.8 ps against the east
arm's 63.3 ps; 20 um west, 66.7 against 76.8 ps. The root stands 11 um
west, between the two.

The slice's own tree takes its registers 190 to 216 ps after its pin at
SS in the die, over the 210 ps budget at the late end. With the settings
kept the tree builder's report (CTS-0901, slow corner) reads 189.8 to
196.3 ps. Nine trials of the slice's tree step on this run's outline
(cluster size 30 to 40, cluster diameter 60 to 70 um, a slew aim of 30 to
40 ps, BUFx16f and BUFx24 in the buffer list, a strong sink-cluster
buffer, an explicit root and tree buffer, a longer buffer distance, a
15 ps skew bound) read 180.0 to 210.4 ps, none more than 2.6 ps earlier at
the late end, so the slice keeps its settings and the margin is taken at
the top.

Top power grid
--------------

The narrower die moved the bumps against the M8 and M9 straps, which keep
their 10.8 um pitch from the die's edge: a 16 um pad covered one to four
straps of its rail, and the 120 bumps of each rail gave 200 VDD and 231 VSS
feed points. The first sign-off of this run's top failed ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1216 s
           fail drop/VSS: 1.7319 % (at most 1.6), 12.1 mV at u_slice_3 (656.856, 322.353)

The mesh now takes a 10 um pitch, which divides the bumps' 50 um pitch,
laid so that every bump stands midway between two straps of its rail in
each direction and feeds four points, 480 a rail. A scratch top with that
mesh read 1.187% (VDD) and 1.323% (VSS) in ``signoff run --only ir,grid``,
and ``grid`` passed. The floorplan script refuses a pitch that would not
centre both rails' bumps (it fails on 12.5 um, which would put each VSS
bump on a single strap).

Top hold
--------

R22's flat hold at FF read 2.9 ps on ``scan_in[69]`` into the fabric
request buffer, where the top's routed repair kept 5 ps. The derivative's
top repair now keeps 15 ps (``ROUTED_HOLD_MARGIN``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mrg_slice_x16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrg_top_x16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote both levels' figures into ``runs/signoff.csv``. The
verdict lines are in ``excerpts/r23_slice_signoff.txt`` and
``excerpts/r23_top_signoff.txt``. The slice's sign-off ran with the
testbench before the check_turns test was added; the top's ran with it.
A first top sign-off on the 10.8 um mesh was stopped after its ``ir``
failure, before its DRC ended.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slice, R22
     - Slice, R23
     - Top, R22
     - Top, R23
   * - Setup WNS at SS
     - +24.8 ps
     - +26.3 ps
     - +47.5 ps
     - +63.5 ps
   * - Hold WNS at FF
     - +25.5 ps
     - +27.7 ps
     - +6.0 ps
     - +18.6 ps
   * - Cell area
     - 8,902.4 um2
     - 8,921.2 um2
     - 4,805.5 um2
     - 4,874.5 um2
   * - Wire length
     - 657,846 um
     - 657,318 um
     - 1,077,654 um
     - 1,076,338 um
   * - Static IR drop at the workload, VDD / VSS
     - 0.39 / 0.37%
     - 0.65 / 0.31%
     - 1.38 / 1.55%
     - 1.19 / 1.32%
   * - Power at the workload
     - 38.72 mW
     - 38.60 mW
     - 320.63 mW
     - 319.60 mW
   * - Coverage, lines / branches
     - 99.7 / 99.1%
     - 99.7 / 99.1%
     - 99.8 / 99.3%
     - 99.8 / 99.3%
   * - Mutants, all / control
     - 96.7 / 95%
     - 96.7 / 95%
     - 100 / 95%
     - 100 / 95%

The slice's worst VDD drop moved to an SRAM clock buffer beside the key
table's macros (4.53 mV), within its 0.8% limit. The top's DRC ran on 630
of the die's 3,150 windows, as the command draws them.

.. image:: img/r23_top_route.png
   :width: 420

.. image:: img/r23_slice_route.png
   :width: 280

The IR maps of the top at the workload, on the 10.8 um mesh (VSS, failing)
and on the 10 um mesh, are ``img/r23_ir_top_vss_mesh10u8.png``,
``img/r23_ir_top_vss.png`` and ``img/r23_ir_top_vdd.png``.

Own checks
----------

Every own check passed (``excerpts/r23_own_checks.txt``), each against
the derivative's aims.

.. list-table::
   :header-rows: 1

   * - Figure (own check)
     - R22
     - R23
   * - Flat setup WNS at SS, every mode
     - +44.7 ps
     - +33.5 ps
   * - Flat hold WNS at FF, every mode
     - +2.9 ps (aim 10 ps missed)
     - +18.6 ps
   * - Insertion delay at SS / FF
     - 632.2 / 472.6 ps (590 ps limit missed)
     - 556.3 / 403.5 ps
   * - Skew at SS / FF
     - 49.0 / 46.4 ps
     - 39.4 / 28.3 ps
   * - Routed slice utilization
     - 53.29%
     - 54.33%
   * - SLVT share, slice / top
     - 8.54 / 10.39%
     - 5.54 / 9.10%
   * - Hold buffers, slice / top
     - 5.86 / 3.69%
     - 5.67 / 6.46%
   * - IR drop of both levels, VDD / VSS
     - 2.220 / 2.405%
     - 2.293 / 2.041%

The latest register at SS is now one of the top's own, in the middle
distributor stage (556.3 ps), which the taps balance to the slices'
registers at FF. The top's 15 ps routed hold margin raised its hold
buffers from 3.69% to 6.46% of its cell area, under the 8% limit; the flat
hold's worst endpoint moved to the reset synchronizer's second stage
(18.6 ps). The flat setup WNS at SS is 11 ps lower than R22's, on a slice
round-unit register (u_slice_7's ``state_q[138]``), and keeps 13.5 ps over
the 20 ps aim.

Worst paths and clock pins
--------------------------

The worst path of each level in any mode (the capture mode's, which the
functional and MBIST modes equal) and of the flat die:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack
     - Path
   * - Slice setup, SS
     - +26.3 ps
     - ``rst_n`` to ``u_hazard_table.vic_valid_q``
   * - Slice hold, FF
     - +27.7 ps
     - ``u_second_hash.partial_q[55]`` to ``u_second_hash.operand_q[35]``
   * - Top setup, SS (slices by their views)
     - +63.5 ps
     - ``ch7_wr_ready`` to ``u_slice_7``'s channel pin
   * - Top hold, FF
     - +18.6 ps
     - ``u_mbist_sync.u_fail_sync[5].stage1_q`` to its ``stage2_q``
   * - Flat setup, SS
     - +33.5 ps
     - endpoint ``u_slice_7/u_round_unit.state_q[138]``
   * - Flat hold, FF
     - +18.6 ps
     - endpoint ``u_reset_ctrl.u_rst_sync.stage2_q``

The latest clock pins: ``u_distributor.u_middle.entry1_q[321]`` at 556.3 ps
(SS) and ``u_slice_1/u_mac_ctrl.word_q[57]`` at 403.5 ps (FF); the earliest
register at SS is a lockup latch in the spine, ``u_lockup_3[6].u_latch``,
at 516.9 ps.

Power by group against release 1.3 is in ``r23_power.rst``, the slice's
cell area by class in ``area_1v3_2v0_r23.rst``.

Not run here
------------

The 8-lane part was not rebuilt in this run; its sources and flow settings
are unchanged (the new settings are empty at 8 lanes, and the stage stamps
gain a settings line). The release build compares it with its signed-off
checksums.
