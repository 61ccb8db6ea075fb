================================
R03. Top placement timing at SS
================================

Run: ``make top-place top-timing top-image THREADS=6`` from a clean top build
folder, at commit b5b73e8 with the floorplan and flow changes described
below. The slice was placed at the same commit, and the top reads the views
made from that placed slice. Floorplan and placement of the top took 1 min
40 s. ``make top-timing`` times the placed top at SS with ideal clocks and
placement parasitics, once for each mode's constraints.

.. image:: img/r03_top_place.png
   :width: 600

The picture shows the placement density. The distributor's head sits at
the west end of the spine, its middle stage at the mouth of the middle
channel, and the port buffers fill the bands along the north and south
edges.

Results
=======

.. list-table:: Worst setup slack and total negative slack, placed top, SS
   :header-rows: 1

   * - Mode
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - func
     - -448.5
     - -148,320.3
     - +81.0
     - 0
   * - shift (10 ns)
     - +172.6
     - 0
     - +123.6
     - 0
   * - capture
     - -448.5
     - -148,320.3
     - +81.0
     - 0
   * - mbist
     - -448.5
     - -148,320.3
     - +81.0
     - 0

.. list-table:: Worst func slack by group of endpoints (ps)
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - Channel and hazard outputs
     - -448.5 (``ch3_wr_data[87]``)
     - +150.9
   * - Slice pins fed by channel and hazard inputs
     - -421.1 (``u_slice_3/link_rd_rsp_data[43]``)
     - +164.9
   * - Slice request pins
     - -261.4 (``u_slice_5/req_key[2]``)
     - +97.0
   * - Distributor middle stage
     - -161.9
     - +102.4
   * - Distributor head stage
     - +6.3
     - +137.3
   * - Top scan flops (SI)
     - -100.8
     - +167.3
   * - Fabric request buffer
     - -100.7
     - +126.4
   * - Fabric response buffer
     - -68.6
     - +81.0
   * - Fabric outputs
     - -66.0 (``fab_rsp_data[88]``)
     - +86.5
   * - Slice response ready
     - +81.6
     - +128.9

The shift figure is set by the reset input, which reaches the slices'
reset registers in test mode under a bound of one core period. The hold
slack with ideal clocks is +49.8 ps in every mode. After the changes the
top has 32,725 cells (36,750 before) and 5.6% SLVT. No cell of the barred
sizes is left (4,333 before).

Causes and fixes
================

Each step below was judged on a complete floorplan and placement run. The
func figures after each step were as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - func WNS (ps)
     - func TNS (ps)
   * - Commit b5b73e8
     - -448.5
     - -148,320.3
   * - No halo for the macro placer
     - -124.3
     - -5,680.7
   * - Top chains dealt from one tour
     - -100.2
     - -3,967.6
   * - Cell exclusions before the floorplan repair
     - -64.2
     - -1,815.1
   * - Setup repair after detailed placement
     - +75.7
     - 0
   * - Regions for the head and middle stages
     - +81.0
     - 0

**Port buffers in the spine.** The north and south bands do hold rows.
Each has 11 rows the width of the die (403.11 to 405.81 um in the north),
and the bands have 578 tap cells. The macro placer, however, reported
``Created 24 soft blockages around macros`` from its 2 um halo, and two of
them covered the whole band over ``u_slice_3`` (x from 531.1 to 692.3 um)
and under ``u_slice_7``. Global placement then put the port buffers of
channels 3 and 7 in the spine. The output buffer of ``ch3_wr_data[87]``
stood at (610.3, 225.5) um, 180 um from its pin, behind six repair
buffers. The rows already stop 2 um short of every slice, so the macro
placer's halo is now 0 and it makes no blockages. The band needs no
widening. A slice's 853 outer pins lie along 89 um of its edge, and their
buffers (BUFx2, 0.27 um wide) take about a quarter of the 11 rows behind
them. The channel and hazard paths now keep at least 150 ps.

**Scan input of the top's own chains.** The chains were cut in bands by x,
so the east chains began about 500 um from their ``scan_in`` ports. The
SDFH setup arcs from SI do not depend on SE, so these paths are timed in
func at the 500 ps scan input budget, and ``scan_in[65]`` to
``u_return_arbiter.held_beat_q[2110]/SI`` missed by 124.3 ps. One tour of
the top's flops now runs east through the southern half and back through
the northern half, in 10 um stripes walked up and down, and each chain
takes every sixth flop. Every chain starts and ends at the west edge. The
chains still hold 811 or 812 flops, with 28 lockup latches (6 before), and
the chain wires are shorter (22.9 mm against 28.1 mm, the longest hop
110 um against 126 um).

**Barred cells from the floorplan repair.** The flow's floorplan step
repairs timing before it sets the cell exclusions, and brought in 4,432
cells of the barred ``xp`` sizes. One ``INVxp33`` drove 19.5 fF with an
889 ps slew on a path into the distributor head. The top now sets the
exclusions before the floorplan step, as the slice already does.

**Long spine wires.** The flow repairs only slew, load and wire length at
placement, so the spine and port wires ran on chains of BUFx2 and BUFx3,
about 1 ps per um. A setup repair now follows detailed placement, with
cells sized, buffered and swapped between Vt but with the logic and pins
kept as synthesized. It runs under the functional constraints. Under the
flow's own file the slices' scan outputs miss by about 490 ps at speed,
and a first trial there, which gave up on that miss, ended at -78.6 ps
against +75.7 ps under the functional constraints.

**Spine stages.** During global placement only, regions hold the
distributor's head registers in the first 19 um of the spine and its middle
stage in 18 um at the mouth of the middle channel. Each is sized so that
its flops take 30% of the rows. The detailed placer treats a region as a
fence and pushes every other cell out of it, the stage's own logic too, so
the regions are dropped after global placement. They gained 5 ps in func
(and 9 ps before the repair).

Trials that failed
==================

Regions that held the port registers at the west edge made the top worse,
in three trials.

* The whole fabric interface held in the west column beside its pins, with
  the regions kept through detailed placement and the barred cells still
  in, gave -335.9 ps. The return arbiter's grant logic stayed near the
  middle of the spine, the grant ran east to the beat multiplexers, and
  their outputs ran back west to the response buffer.
* The response buffer and the arbiter's control held in the west column,
  and the request buffer beside its own pins, with the regions dropped
  after global placement, gave -668.9 ps. The grant now left the west
  column, ran 420 um east to the multiplexers beside the held beats and
  came back.
* The arbiter's 2,152 held-beat flops held in the west column as well gave
  -529.6 ps. The column was overfull, and repair buffers on one path
  wandered down to the south band and back.

Paths to watch
==============

The head and middle stages of the distributor now close at placement with
over 100 ps. The response path closes, but not as the plan draws it. The
response buffer of the fabric interface sits near x = 237 um in the spine,
between the return arbiter (x = 276 um) and its port, and ``fab_rsp_data``
runs about 235 um west to its pins inside the 450 ps output budget
(+86.5 ps). The return path has a single register stage (the arbiter's
held beat) between a slice and the port register. With the port register
at the west edge, the grant and the 9-way beat selection have one cycle to
reach it from slices up to 600 um away, and the trials above failed on
exactly that. A middle stage on the return path, as the request bus has,
would let the response register sit at the west edge.

Before the setup repair ran under the functional constraints,
``u_return_arbiter.ready_q[3]`` to ``u_slice_3/rsp_ready`` had +5.6 ps
(about 45 loads on each of three buffers, then 300 um east), and
``fab_rsp_data[40]`` had +4.4 ps. These are the paths to watch after the
clock tree and routing.

Report lines
============

From the floorplan log before the change::

  [INFO MPL-0076] Created 24 soft blockages around macros.

From the placement log after it (functional constraints, before and after
the setup repair)::

  top floorplan: 721 instances in region request_head
  top floorplan: 694 instances in region request_middle
  top scan: 4871 flops in 6 chains of 811 to 812, 28 lockup latches, 6 tie and buffer cells removed
  wns max -55.1
  tns max -3012.5
  [INFO RSZ-0059] Removed 1480 buffers.
  [INFO RSZ-0040] Inserted 226 buffers.
  [INFO RSZ-0051] Resized 11253 instances: 4434 up, 0 up match, 2401 down, 4418 VT
  wns max 0.0

From ``make top-timing``::

  func     WNS      81.0 ps  TNS          0.0 ps
  shift    WNS     123.6 ps  TNS          0.0 ps
  capture  WNS      81.0 ps  TNS          0.0 ps
  mbist    WNS      81.0 ps  TNS          0.0 ps

Not checked
===========

Only placement was run. The clock tree, routing, extracted parasitics, the
fast corner, OCV on a real tree and hold with propagated clocks were not.
The slice views come from the placed slice, not from the routed one. The
placement checks of sign-off (``signoff run --early``) and the scan and
netlist simulations were not run on this top. The setup repair changes no
logic, but no equivalence check of the top netlist was run. The committed
bump list did not match the die that commit b5b73e8 builds (11 of 418
feed points missed their straps, and the floorplan step stopped), so it was
rewritten with ``make top-bumps``. The die itself did not change
(695.52 x 406.08 um, channels 10.368 um). Each figure comes from a single
run at the flow's one seed.
