==========================================================
R21. Development build of release 2.0 (16-lane derivative)
==========================================================

Run: ``make PART=x16`` on the development checkout, slice at eight threads
and top at six (``slice-final slice-views``, then ``top-final top-views``),
then ``signoff run signoff/mrg_slice_x16.toml -j 8 --record`` and
``signoff run signoff/mrg_top_x16.toml -j 10 --record`` one after the
other, the hand-off package and netlist benches (``make PART=x16 handoff
netlist-tests``) and ``make PART=x16 -k own-checks check-inputs-test``.
The sources are those of commit 8564bd3 for the layouts and the top's
sign-off; the slice's sign-off ran with the testbench before its 16-lane
bound and read-service checks were added (commits be22a92 and acd781c),
whose bench figures are the same. ``runs/signoff.csv`` holds the figures
of both levels from this run.

Decided here: the derivative's outline and die, its flow settings, the
hash unit's turn-taking pick, and the recorded sign-off figures. Both
levels pass sign-off; the own checks miss the insertion delay limit and
the derivative's flat hold aim (see below).

First synthesis at 16 lanes
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8-lane slice (release 1.3)
     - 16-lane slice, MAC first
     - 16-lane slice, turns (R21)
   * - Cells
     - 50,145
     - 52,212
     - 52,170
   * - Registers
     - 7,658
     - 7,665
     - 7,666
   * - Area with the SRAMs
     - 12,949.0 um2
     - 13,214.2 um2
     - 13,234.3 um2
   * - Estimated slack at 1,000 ps
     - +11 ps
     - +4 ps
     - +3 ps

The top synthesized to 17,588 cells against the derivative's slice views
(17,595 for release 1.3). The 16 lanes add 4% of cells, since only the
round unit's S-box and MixColumns networks widen.

Outline and die
---------------

``flow/floorplan.py`` sized the slice from its own netlist: 7,164.7 um2 of
cells and 558.9 um2 of scan-flop growth, grown by the 11.87% that the
8-lane slice measured from synthesis to routing in run R20, plus taps and
the four SRAMs at 53%, gave 172.800 x 172.800 um. The die followed from
the same rules as at 8 lanes: 757.728 x 413.910 um, channels of 10.368 um
and a spine of 58.050 um. Routed, the slice holds 53.29% (own check).

The first layout of the derivative (outline 172.368 um wide, MAC-first
RTL) routed with 40 router violations, every one an M6 spacing miss at
x = 385.776 um, the east edge of the second slice column, every 8.64 um
in y: the top's channel straps ended 0.052 um from the slice's M6 pins,
on the edge of an M7 strap's via. The floorplan's last hook now pulls such
ends back to 0.1 um and removes the vias on the stub (40 ends and 48 vias
here, none at 8 lanes), and the next route had no violation.

Clock tree
----------

The first layout put the slice clock pins at 339.7 ps mean and 353.1 ps
latest at SS (flow's extraction), 41 ps later than at 8 lanes. The path
report showed the root net's two 183 um arms with a slew of 170 ps, and
the router's log said why (DRT-9973): the tree's rule asks for twice the
least width on M6 and M7, which the width tables lack, so every tree wire
was drawn at the least width, in release 1.3 too. Trials with 0.16 um
wires gave 316.8 ps (BUFx12f), 321.7 ps (BUFx16f) and 310.7 ps (BUFx24)
mean at the slice pins in the flow's extraction, and the derivative took
0.16 um with BUFx24. R21's flow report gives 322.5 ps mean and 334.3 ps
latest.

Sign-off's extraction does not agree. It gives the 0.16 um tree about the
capacitance of a least-width one (19.5 fF on ``clock_trunk_1`` against the
flow's 31.7 fF, and 18.9 fF at 8 lanes) and more resistance than the flow,
so the BUFx24 drivers, slower than BUFx12f at such loads, cost some 10 ps
a stage. Timed with sign-off's SS parasitics, ``u_slice_2``'s clock pin is
at 398.2 ps (flow 334.1 ps); at 8 lanes the same pin is at 319.7 ps (flow
306.6 ps). The own clock check then reads 632.2 ps of insertion delay at
SS, over the 590 ps limit (see Own checks). The flow's wide-wire choice
was judged on the flow's extraction alone, which was wrong here.

Two trials after R21, each a scratch build of the top on R21's slice at
four threads, timed with sign-off's own extraction (``signoff run --only
parasitics`` on a copy of the top's configuration) and an OpenSTA session
on its SS parasitics, give the clock pin of ``u_slice_2`` at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flow's extraction, mean over slice pins
     - Sign-off's extraction, ``u_slice_2``
   * - 8-lane part, least width drawn, BUFx12f (R20)
     - 298.7 ps
     - 319.7 ps
   * - Derivative, 0.16 um, BUFx24 (R21)
     - 322.5 ps
     - 398.2 ps
   * - Derivative, least width drawn, BUFx12f
     - 327.2 ps
     - 361.2 ps
   * - The same with a BUFx12f halfway along each of the root's arms
     - 329.1 ps
     - 363.7 ps

The least-width tree would bring the insertion delay some 37 ps down, to
about 595 ps by R21's figures, still over the 590 ps limit, and the arm
buffers add as much as they save. Neither trial was taken into the
release; the insertion delay stays open.

Flow settings of the derivative
-------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - 8-lane part
     - Derivative
   * - Slice hold margin after the tree / after routing
     - 20 / 10 ps
     - 30 / 20 ps
   * - Top tree wires and drivers
     - twice the least width asked, least width drawn; BUFx12f
     - 0.16 um; BUFx24
   * - Outline
     - frozen at 162.432 x 172.800 um
     - from its synthesis at 53%

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mrg_slice_x16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrg_top_x16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the figures (19 of the slice, 20 of the top) and compared
none. The verdict lines are in ``excerpts/r21_slice_signoff.txt`` and
``excerpts/r21_top_signoff.txt``. A first run of the top's sign-off
stopped in its DRC when the disk filled (``OSError: [Errno 28]``); the run
above was started again from nothing after space was freed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slice, 1.3 (R20)
     - Slice, 2.0 (R21)
     - Top, 1.3 (R20)
     - Top, 2.0 (R21)
   * - Setup WNS at SS
     - +34.1 ps
     - +24.8 ps
     - +101.7 ps
     - +47.5 ps
   * - Hold WNS at FF
     - +18.8 ps
     - +25.5 ps
     - +11.1 ps
     - +6.0 ps
   * - Cell area
     - 8,320.5 um2
     - 8,902.4 um2
     - 4,676.8 um2
     - 4,805.5 um2
   * - Wire length
     - 646,847 um
     - 657,846 um
     - 993,549 um
     - 1,077,654 um
   * - Static IR drop at the workload (worst rail)
     - 0.50%
     - 0.39%
     - 1.53%
     - 1.55%
   * - Write interval x LANES
     - 1,528
     - 1,520
     - 1,528
     - 1,520
   * - Coverage, lines / branches
     - 99.7 / 99.3%
     - 99.7 / 99.1%
     - 99.8 / 99.5%
     - 99.8 / 99.3%
   * - Mutants, all / control
     - 96.7 / 95%
     - 96.7 / 95%
     - 100 / 95%
     - 100 / 95%

The top's worst hold at FF is the input ``scan_in[69]`` to
``u_fabric_if.u_req_buffer.entry1_q[31]``'s scan input, 6.0 ps, where the
top's routed repair keeps 5 ps in hand; its worst setup at SS is the return
arbiter's hold state into the fabric response buffer.

Power
-----

.. include:: r21_power.rst

Combinational power is where the lanes show: the round unit's 16 S-boxes
and MixColumns networks work every cycle of a block. The registers, clock
network and SRAMs move little.

IR drop
-------

Sign-off's static analysis at the workload: top 1.38% (VDD) and 1.55%
(VSS), slice 0.39% and 0.37%. The own check scales each to 1.25 times the
higher of workload and shift power (shift is 26.80 mW a slice and 219.39
mW for the die, below the workload) and sums the levels: 2.220% (VDD) and
2.405% (VSS), within 3%. No grid change was needed. Maps, worst drop per
2 um square, red at each map's own worst:

.. image:: img/r21_ir_top_vss.png
   :width: 600

.. image:: img/r21_ir_slice_vdd.png
   :width: 250

The top's worst points are where its analysis feeds each slice's current;
the spine midway between columns is next. ``img/r21_ir_top_vdd.png`` and
``img/r21_ir_slice_vss.png`` show the other rails.

Own checks
----------

82 items passed and 8 failed (``excerpts/r21_own_checks.txt``):

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func     SS           44.7          0.0       27.3          0.0
   func     FF          247.5          0.0        2.9          0.0
   shift    SS          230.5          0.0       27.3          0.0
   shift    FF          538.4          0.0        2.9          0.0
   FAIL flat timing func/FF hold: WNS 2.9 ps, ... worst at u_fabric_if.u_req_buffer.entry1_q[31]$_DFFE_PP_/SI, against at least 10 ps
   FAIL clock func/SS insertion: 632.2 ps (at most 580) at u_distributor.u_middle.entry0_q[121]$_DFFE_PP_/CLK
   PASS clock func/SS skew: 49.0 ps (at most 50)
   PASS clock func/FF insertion: 472.6 ps (at most 580)
   PASS clock func/FF skew: 46.4 ps (at most 50)

- Flat hold at FF is 2.9 ps in every mode (aim 10 ps, limit 0), on the same
  scan input path as the top's sign-off. The slice's larger hold margins
  did their part (no slice path is the worst), but the top's were left as
  at 8 lanes.
- Insertion delay at SS is 632.2 ps, over the 590 ps limit and the 580 ps
  aim, on the top's own registers of the middle distributor stage, whose
  taps are delayed to match the slices. It follows from the clock tree's
  sign-off timing above.
- Every other check passed: setup (+44.7 ps at SS against the 20 ps aim),
  skew, utilization 53.29%, channels 10.368 um, SLVT 8.54% (slice) and
  10.39% (top), hold buffers 5.86% and 3.69%, chains (16 of 479 to 480 in
  a slice, 70 of 811 to 960 at the top), IR, and the stale-input cases.

Hand-off and netlist benches
----------------------------

The package built from the R21 layouts passed every read-back check,
and the TAP bench read 32'h1D5A1001. Every netlist bench passed with its
bad inputs rejected: scan load and unload of all 70 top chains and 16 slice
chains, the four-state reset, MBIST with faults, and the TAP reading
32'h1D5A1001 from the final netlist (``FAIL IDCODE reads 1d5a1001,
expected 0d5a1001`` on the other version, as it must).

Area by class
-------------

``area_1v3_2v0.rst`` gives the slice's area by class beside release 1.3's.
The hold buffers more than doubled (521.4 um2 against 243.8 um2, 5.8% of
cell area) with the larger hold margins, and logic grew by 275 um2.

Pictures
--------

.. image:: img/r21_top_route.png
   :width: 600

.. image:: img/r21_slice_route.png
   :width: 300

What was not run
----------------

Dynamic IR drop, electromigration, SRAM timing beyond its typical view, an
independent BSDL parser, and silicon. Sign-off's DRC ran on a sample of
windows. The 16-lane slice and top were not tried with the least-width
tree, BUFx12f drivers and sign-off's extraction together, and no
ECO for the flat hold miss was made.
