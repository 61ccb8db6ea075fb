============================================
Partial-write merge block integration notes
============================================

The block comes as two parts. The 8-lane part (release 1.4) is one hard
block of 716.256 x 413.910 um, and the 16-lane derivative (release 2.1) one
of 747.360 x 413.910 um with the same ports, pin sides and pin order; its
differences are in `Release 2.0, the 16-lane derivative`_, and what 1.4
and 2.1 change in `Releases 1.4 and 2.1`_. The rest of these notes
describes the 8-lane part unless a line names the derivative.

You receive ``mrg_top`` as one hard block of 716.256 x 413.910 um. It holds
eight copies of the hardened slice ``mrg_slice`` in two rows of four, with
the top's own logic in a column along the west edge and in the spine
between the rows. The fabric and test ports are on the west edge, channels
0 to 3 on the north edge and channels 4 to 7 on the south edge, and the
clock enters at the southwest corner. What you see at the ports is given in
*Partial-write merge block interface*, and the sizes and budgets are
derived in *Partial-write merge block specification*.

These notes describe release 1.4. It has the function of release 1.3 but
for the TAP, which takes the MBIST start command and the instruction on
the falling edge of ``tck``, and the IDCODE's version field, which is 4.
Both levels are laid out from the RTL with the flow settings of release
1.3: the slice equals release 1.3's byte for byte, and the top is a new
layout with the same ports, pin sides, die and slice places. Release 1.3
was release 1.2 with the version field set to 3, made by a metal-only ECO
on the routed top of release 1.2. Release 1.2 replaced release 1.1 with
the same ports, pins, outline and function, laid out anew at both levels.
Release 1.1 differs from release 1.0 inside the slice, where each entry
pick rotates so that every partial write completes within the bound given
in `Write latency`_, and in the version field of the IDCODE. The TAP tells
releases 1.0, 1.1 or 1.2, 1.3 and 1.4 apart (see `Module`_); 1.1 and 1.2
share their IDCODE, and only the hand-off package tells those two apart,
by the checksums of the views and GDS in its manifest and by the run and
commit that each file names.

Every figure below names the run that measured it. Items that release 1.2
keeps from release 1.0 (the die, the slices' places, the pins and the
bumps) keep the figures of run R10, the run of record of release 1.0. It
built the slice and the top from a clean checkout of commit 7a2ea2b to GDS
and signed both off in one ``make signoff``. Figures that depend on the
layout (timing, clock arrivals, margins, power, IR drop, wire lengths,
scan chains and spares) are those of release 1.2, from its development
build (run R17) or its release build (run R18), unless a figure names a
run of release 1.3 (development build R19, release build R20); release
1.3 keeps every one of them within the router's effect on its six nets, as
`Release 1.3`_ gives. R18 rebuilt both GDS files
of R17 byte for byte, and its sign-off figures equal R17's. The own checks
(flat timing, clock, total IR drop) are R18's, which read both levels'
sign-off parasitics. The slice of release 1.4 is release 1.3's, so its
figures hold for it. The top of release 1.4 is a new layout, signed off
under the release bars from a clean checkout in run R30, and its figures
and those of the die are given in that run's record and in the README's
targets. A figure
below of the top or the die that names a run of release 1.2 or 1.3 is
that release's, not release 1.4's. Figures
that rest on the SRAM's typical-only timing view are estimates, and the
section `Estimates from the SRAM's typical view`_ lists them.

State
=====

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 change the TAP of both parts. The MBIST start command
is taken on the falling edge of ``tck`` in Update-DR, and the instruction
on the falling edge in Update-IR, where IEEE 1149.1 updates a register. A
start whose Update-DR comes while ``rst_n`` is low, before edge r - 4, is
therefore dropped, as *Partial-write merge block interface*, section MBIST
against rst_n, states. Earlier parts could run such a start after the
reset (see that document's known limitations). Every handshake figure of
the interface is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 8-lane part
     - 16-lane part
   * - Release
     - 1.4
     - 2.1
   * - IDCODE
     - 32'h4D5A0001 (part number 16'hD5A0, version 4)
     - 32'h2D5A1001 (part number 16'hD5A1, version 2)
   * - Earlier versions of the part
     - 3 (release 1.3), 2 (1.1 and 1.2), 1 (1.0)
     - 1 (release 2.0)
   * - Sign-off levels
     - ``mrg_slice``, ``mrg_top``
     - ``mrg_slice_x16``, ``mrg_top_x16``
   * - Slice
     - release 1.3's, byte for byte (run R20)
     - release 2.0's, byte for byte (run R24)
   * - Top
     - laid out anew from the RTL with 1.3's flow settings
     - laid out anew from the RTL with 2.0's flow settings, and each tap's
       delay buffers stopped at the slices' registers at either corner
   * - Die
     - 716.256 x 413.910 um
     - 747.360 x 413.910 um

``scan_en`` is now timed in shift mode against its budget (see `Port
budgets`_). Both parts are built and signed off alike: ``make PART=x8
signoff`` and ``make PART=x16 signoff`` build the part's slice and top to
GDS, sign off both levels, and run the hand-off package, the netlist
benches and the own checks. ``make release`` signs off both parts under
the release bars. Run R30 signed both releases off with one ``make
release`` under the release bars from a clean checkout of commit 49e8ccf:
SIGNOFF PASS at both levels of each part, with both hand-off packages,
the netlist benches and every own check passed. Release
2.1's die reads 40.2 ps of skew at SS (aim 50 ps, limit 100 ps) and an
insertion delay of 562.1 ps (aim 580 ps).

Release 2.0, the 16-lane derivative
-----------------------------------

Release 2.0 is a second part, built from the same sources with 16 byte
lanes in each slice's round unit (``rtl/x16/mrg_pkg.sv``) and a MAC
control whose hash unit lets a waiting check take turns with the MACs
(``rtl/x16/mrg_mac_ctrl.sv``). A slice finishes a partial write every 99.4
cycles in the workload run's steady state (198.0 at 8 lanes, run R25), and
the wait bounds of
*Partial-write merge block interface*, section Write latency, subsection
The 16-lane part, hold for it. The figures below are those of its release
build, run R24, which rebuilt its development build, run R23, byte for
byte. Run R22, an earlier build of release 2.0 with a wider slice and die,
missed the insertion delay limit and was not released. Release 2.1 keeps
2.0's slice, die and flow settings but one, which stops each tap's delay
buffers in the top's tree at the slices' registers at either corner, and
its top's figures are given in the records of runs R29 and R30.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 8-lane part (release 1.3)
     - 16-lane part (release 2.0, R24)
   * - Die
     - 716.256 x 413.910 um
     - 747.360 x 413.910 um (309,340 um2)
   * - Slice outline
     - 162.432 x 172.800 um
     - 169.776 x 172.800 um
   * - ``u_slice_0`` to ``u_slice_3`` (lower-left x, y = 235.980, R0)
     - 30.240, 203.040, 375.840, 548.640 um
     - 30.240, 210.816, 391.392, 571.968 um
   * - ``u_slice_4`` to ``u_slice_7``
     - the same x, y = 5.130, MX
     - the same x, y = 5.130, MX
   * - Channels, spine, west column, bands
     - 10.368, 58.05, 30.24, 5.13 um
     - 10.800, 58.05, 30.24, 5.13 um
   * - Pins
     - fabric, TAP and test ports on the west edge, channels 0 to 3 north,
       4 to 7 south
     - the same sides and order; each channel's and hazard interface's
       pins move with their slice's x
   * - Top power mesh (M8 and M9)
     - 1.6 um straps, a pair every 10.8 um
     - 1.6 um straps, a pair every 10.0 um, each bump midway between two
       straps of its rail
   * - Bump feed points
     - ``signoff/mrg_top.bumps.toml``
     - ``signoff/mrg_top_x16.bumps.toml`` (480 VDD and 480 VSS points on
       M9, four under each bump, on the same 50 um pitch)
   * - Power at the workload, die (sign-off, typical corner)
     - 294.05 mW
     - 319.60 mW (slice 38.60 mW, the top's own cells 10.80 mW)
   * - Static IR drop at the workload, top / slice, worst rail
     - 1.53% / 0.50%
     - 1.32% (VSS) / 0.65% (VDD)
   * - IR drop of both levels at 1.25 x the higher of workload and shift
     - 2.37% / 2.35% (VDD / VSS)
     - 2.29% / 2.04%
   * - Setup, top by the slices' views / flat die, at SS
     - +101.7 / +39.0 ps
     - +63.5 / +33.5 ps
   * - Hold, top by the slices' views / flat die, at FF
     - +11.1 / +7.7 ps
     - +18.6 / +18.6 ps
   * - Insertion delay at SS / FF, skew at SS
     - 549.0 / 399.1 ps, 43.4 ps
     - 556.3 / 403.5 ps, 39.4 ps
   * - IDCODE
     - 32'h3D5A0001 (part number 16'hD5A0, version 3)
     - 32'h1D5A1001 (part number 16'hD5A1, version 1)

Allow the insertion delay above from the clock pin to the latest register
when you balance the block's clock against yours. The integrator's
obligations, the port budgets, the resets, the test modes and the known
limitations are those of the 8-lane part.

Release 1.3
-----------

Release 1.3 changes one bit of the IDCODE, bit 28, from 0 to 1, so that
the TAP reads 32'h3D5A0001. The change was made after the base masks of
1.2: a spare OAI21 of the spare group nearest to the TAP's shift register,
placed in release 1.2, now drives the register's input, and six nets of
the top are routed again on M2 to M6. No cell is added, removed, moved or
resized, the clock tree, ports, pins and outline are 1.2's, and every other
wire of the top stays as it was. The slice is release 1.2's. The mask
layers that change are M2 to M6 and the vias V1 to V5 of the top (M1
differs only in the via cells on it, with the same geometry; see *Partial-write merge block hand-off
package*, section Release 1.3). *Partial-write merge block specification*,
section Release 1.3, gives the change.

At release 1.3's commit, ``make signoff`` and ``make release`` build the
slice and the top of release 1.2, make the ECO on the routed top, and sign
off ``mrg_slice`` and ``mrg_top-eco``, whose frozen check compares the
ECO's top with the signed-off 1.2 top. These rules last stand in the build
at commit 2fa3ec3 (``make PART=x8 signoff``), and later commits keep them
in ``eco/``, outside the build and CI. The development build, run R19,
signed ``mrg_top-eco`` off without the release bars (30 checks passed; the
1.2 slice's own run passed as in R17). Its margins equal release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off; own checks for the flat die)
     - Release 1.2 (R17, R18)
     - Release 1.3 (R19)
   * - Top, worst setup slack over every mode, at SS
     - +101.7 ps
     - +101.7 ps
   * - Top, worst hold slack over every mode, at FF
     - +11.1 ps
     - +11.1 ps
   * - The changed register, setup at SS and FF
     - +19,378.6 and +19,681.9 ps
     - +19,299.3 and +19,646.0 ps
   * - The changed register, hold at SS and FF
     - +84.0 and +34.9 ps
     - +146.3 and +63.2 ps
   * - Top, wire length
     - 993,500 um
     - 993,549 um
   * - Die power at the workload
     - 294.05 mW
     - 294.05 mW

Release 1.2
-----------

Release 1.2 has the function of release 1.1 exactly. The patches of
release 1.1 are folded into the RTL and the testbench, and the folded files
equal, file for file, the patched copy that run R16 built. Both levels are
laid out anew through the whole flow (synthesis, scan, floorplan, power
grid, placement, clock tree, routing, fill and GDS), first the slice and
then the top with the new slice's views. The flow keeps the settings of
release 1.0 except in three places:

* The slice's timing-driven placement keeps none of its own repairs.
* The slice's repair after routing keeps 25 ps of setup slack for the flat
  die and gives slack beyond that back for area.
* Both levels carry more spare cells, as `Spare cells`_ describes.

*Partial-write merge block specification*, section Release 1.2, gives the
reasons and the trials behind them.

At release 1.2's commit, ``make signoff`` builds both levels from the RTL,
signs off release 1.2 at ``mrg_slice`` and ``mrg_top``, builds the
hand-off package and runs the netlist benches and the project's own
checks. ``make release`` does the same from an empty build folder under the
release bars.

Release 1.2 is signed off. Its release build, run R18 (``make release``
on a fresh clone of commit 40571ff), gave SIGNOFF PASS under the release
bars at ``mrg_slice`` (29 checks passed) and at ``mrg_top`` (30 passed),
and every other step passed: the hand-off package and its read-back
checks, the netlist benches and the own checks. The development build, run
R17, had laid out both levels from the same settings and signed them off
without the release bars.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (runs R17 and R18, sign-off)
     - ``mrg_slice``
     - ``mrg_top``
   * - Worst setup slack over every mode, at SS
     - +34.1 ps
     - +101.7 ps
   * - Worst hold slack over every mode, at FF
     - +18.8 ps
     - +11.1 ps

The flat timing of the die and the clock figures of the own checks meet
their targets in every mode (see `Clock`_ and `Port budgets`_). The record
of run R18 gives every verdict.

The sign-off command skips the checks that do not apply here: antenna,
because the kit has no antenna rules, the ECO and record items (frozen,
rebuilt, faults and record), and at the slice the level check, because the
slice holds no hardened block. Its DRC deck runs on a sample of windows
(62 of 306 in the slice and 605 of 3,024 at the top in run R17), and its
LVS traces metal and vias to the cells' pins without extracting devices,
because the kit has no LVS deck.

Release 1.0 was signed off at both levels in run R10, with SIGNOFF PASS at
``mrg_slice`` (28 checks passed) and at ``mrg_top`` (29 passed). Release
1.1 was built as a functional ECO on the routed layouts of release 1.0 and
signed off at its two ECO levels in run R16, whose record gives its
verdicts and figures. To rebuild an earlier release, run ``make release``
on a checkout of its commit, 357f133 for release 1.0 and f78e281 for
release 1.1.

Releases
--------

Releases are named by commit. To rebuild one, check out its commit into a
fresh clone and run ``make release`` there.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Release
     - Commit
     - Release build
     - What it is
   * - 1.0
     - 357f133
     - R11
     - the first layout of both levels, 8 lanes
   * - 1.1
     - f78e281
     - R16
     - a functional ECO on the routed 1.0 layouts, IDCODE version 2
   * - 1.2
     - 40571ff
     - R18
     - 1.1's function laid out again from its RTL
   * - 1.3
     - bd4f8de
     - R20
     - 1.2 with IDCODE version 3, by a metal-only ECO on the routed 1.2 top
   * - 2.0
     - 19d5139
     - R24
     - the 16-lane derivative, in a die of its own (an earlier build at
       commit 8564bd3, run R22, missed the insertion delay limit and was
       not released)
   * - 1.4
     - 49e8ccf
     - R30
     - 1.3's function with the TAP's updates on the falling edge of
       ``tck``, IDCODE version 4, laid out from the RTL; signed off from a
       clean checkout and an empty build folder
   * - 2.1
     - 49e8ccf
     - R30
     - 2.0's function with the TAP's updates on the falling edge of
       ``tck``, IDCODE version 2, laid out from the RTL; signed off from a
       clean checkout and an empty build folder

At 1.1's commit, ``make release`` rebuilds release 1.0 first and then
applies the ECO. At 1.3's, it rebuilds release 1.2 and applies the
metal-only ECO, and the 1.2 layouts come out byte for byte as at 1.2's
commit. At 2.0's, it signs off the derivative and rebuilds the 8-lane
part's slice, 1.2 top and 1.3 top beside it, comparing each GDS and
netlist with the checksums of run R20 (``signoff/x8_signed.sha256``);
``make PART=x8 signoff`` there signs off the 8-lane part again. At the
commit of 1.4 and 2.1, it signs off both parts under the release bars,
one sign-off run at a time, and ``make PART=x8 signoff`` or ``make
PART=x16 signoff`` signs off one part alone.

Placing the block
=================

Module
------

Instantiate ``mrg_top``. It has no parameters. Its sizes are constants of
the package ``mrg_pkg``, fixed at RTL freeze, and the delivered layout is
built from them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constant
     - Value
     - Effect
   * - ``LANES``
     - 8
     - A slice finishes a partial write every 198.0 cycles in the
       workload run's steady state (1,584 against the limit of 1,600 for
       write interval x LANES, run R25)
   * - ``ENTRIES``
     - 16
     - Hazard entries a slice
   * - ``FWD_SLOTS``
     - 4
     - Forward-queue slots a slice
   * - ``SLICE_CHAINS``, ``TOP_OWN_CHAINS``
     - 16, 6
     - 70 scan chains at the top
   * - ``IDCODE``
     - 32'h4D5A0001 in release 1.4 (32'h1D5A0001 in release 1.0,
       32'h2D5A0001 in releases 1.1 and 1.2, 32'h3D5A0001 in release 1.3)
     - The version field (bits 31:28) gives the release. The manufacturer
       field (bits 11:1) is zero.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - IDCODE
     - Version
     - Releases
   * - 32'h1D5A0001
     - 1
     - 1.0
   * - 32'h2D5A0001
     - 2
     - 1.1 and 1.2
   * - 32'h3D5A0001
     - 3
     - 1.3
   * - 32'h4D5A0001
     - 4
     - 1.4

To set the manufacturer field you change ``IDCODE`` in the package. That
changes the top's netlist, so it needs a new run of the top through the
whole sign-off, or a metal-only ECO on the spare gates as release 1.3 made
for the version field: each bit that goes from 0 to 1 takes a spare gate,
and each bit that goes from 1 to 0 a rewire or a tie. The rules of that
ECO run at commit 2fa3ec3 and are not part of the current build.

Die and slices
--------------

The figures come from the routed DEF of run R10. Coordinates are in um from
the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Item
     - Figure
     - Run
   * - Die
     - 716.256 x 413.910 um (296,466 um2)
     - R10
   * - Slice outline
     - 162.432 x 172.800 um
     - R10
   * - ``u_slice_0`` to ``u_slice_3``
     - x = 30.240, 203.040, 375.840, 548.640, y = 235.980, R0
     - R10
   * - ``u_slice_4`` to ``u_slice_7``
     - the same x, y = 5.130, MX
     - R10
   * - West column (fabric ports, TAP, reset, distributor head)
     - 30.240 um
     - R10
   * - Channels between slices
     - 10.368 um
     - R10
   * - Spine between the rows
     - 58.05 um (y = 177.930 to 235.980)
     - R10
   * - North and south bands (port buffers)
     - 5.130 um
     - R10
   * - East band
     - 5.184 um
     - R10

Inside the block, standard cells are kept out of the three channels of each
row and out of the east band beside each row (eight placement blockages),
because rows that short beside a macro get no taps. The block's rows, rails
and power mesh run to the die edge, so give it the halo that your flow
keeps around a hard macro. No halo has been checked against a chip.

Orientation and grid
--------------------

Place the block in R0, as it was built and signed off. A mirrored placement
(MX, MY or R180) keeps every layer in its preferred direction but moves the
pin edges, the clock corner and the bump points with it. A rotation by 90
degrees is not possible, because the edge pins and the mesh would then run
across their layers' directions.

The edge pins sit on the M4 and M5 tracks (0.048 um pitch) counted from the
block's origin, so place the origin on a multiple of 0.048 um. The bump
points in `Bumps and supply feed`_ are also counted from the origin, and
your bump grid must land on them.

Metal layers
------------

The block uses every metal layer of the kit over its whole die. The slices
route signals up to M6 and the top up to M7, and M8 and M9 carry the
supply mesh. No layer is left free above the block, so your own wires must
go around it. Only the bumps lie above M9.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Layer
     - Slice
     - Top
     - Slice signal wire (um, R17)
     - Top signal wire (um, R17)
   * - M1
     - cell rails
     - cell rails
     - 0
     - 0
   * - M2
     - cell rails, signals
     - cell rails, signals
     - 74,881
     - 261,282
   * - M3
     - signals
     - signals
     - 173,419
     - 113,409
   * - M4
     - signals, SRAM supply stripes
     - signals, west-edge pins
     - 131,238
     - 263,157
   * - M5
     - signals, straps, edge pins
     - signals, straps under the top's cells, north and south pins
     - 192,978
     - 104,413
   * - M6
     - signals, straps, supply pins
     - signals, straps under the top's cells
     - 74,332
     - 201,313
   * - M7
     - not used
     - signals, supply straps joined to the slices' M6 pins
     - 0
     - 49,926
   * - M8
     - not used
     - supply mesh
     - 0
     - 0
   * - M9
     - not used
     - supply mesh, bump points
     - 0
     - 0

Pin map
=======

The block has 7,587 signal pins and no pin on the east edge. Every pin is
0.3 um long into the die and 0.024 um wide. Each channel and hazard port
lies straight over the slice pin that it drives or reads, with its port
buffer in the 5.130 um band. Within a slice's span the channel and hazard
pins are interleaved in the order of the slice's own pins, not grouped by
bus, so take each pin's place from the abstract. The figures come from the
routed DEF of run R10.

.. list-table::
   :header-rows: 1
   :widths: 9 51 8 17 15

   * - Edge
     - Pin groups, from south to north or from west to east
     - Layer
     - Pitch
     - Count
   * - West
     - ``clk``, at y = 0.492 um
     - M4
     -
     - 1
   * - West
     - ``scan_in`` and ``scan_out`` of chains 32 to 69 (the south row and
       the top's own chains), y = 1.980 to 23.868 um
     - M4
     - 0.288 um
     - 76
   * - West
     - ``rst_n``, ``scan_en``, ``test_mode``, ``trst_n``, ``tck``,
       ``tms``, ``tdi``, ``tdo``, y = 108.540 to 116.556 um
     - M4
     - about 1.15 um
     - 8
   * - West
     - ``fab_rsp_*``, y = 118.524 to 197.292 um
     - M4
     - 0.288 um
     - 274
   * - West
     - ``fab_req_*``, y = 197.580 to 295.356 um
     - M4
     - 0.288 um
     - 340
   * - West
     - ``scan_in`` and ``scan_out`` of chains 0 to 31 (the north row),
       y = 393.468 to 411.900 um
     - M4
     - 0.288 um
     - 64
   * - North
     - ``ch0_*`` and ``hz0_*``, x = 34.572 to 125.196 um
     - M5
     - 0.096 um
     - 853
   * - North
     - ``ch1_*`` and ``hz1_*``, x = 207.372 to 297.996 um
     - M5
     - 0.096 um
     - 853
   * - North
     - ``ch2_*`` and ``hz2_*``, x = 380.172 to 470.796 um
     - M5
     - 0.096 um
     - 853
   * - North
     - ``ch3_*`` and ``hz3_*``, x = 552.972 to 643.596 um
     - M5
     - 0.096 um
     - 853
   * - South
     - ``ch4_*`` to ``ch7_*`` and ``hz4_*`` to ``hz7_*``, at the same x as
       channels 0 to 3
     - M5
     - 0.096 um
     - 4 x 853

Each channel has 724 ``ch<c>_`` pins and 129 ``hz<c>_`` pins. Of the 853
pins of a slice, the 828 from the west end stand at the 0.096 um pitch
(every second M5 track). The last 25, a few ``ch<c>_wr_data`` pins and the
eight ``hz<c>_rd_tag`` pins, stand further apart in small groups up to the
east end. The fabric pins are centred on the spine.

Power
=====

Bumps and supply feed
---------------------

VDD and VSS bumps stand on a 25 um grid centred on the die, VDD where both
indexes are even and VSS where both are odd, so each rail has a pitch of
50 um in x and in y. Under each 16 um bump every M9 strap of the bump's
rail is a feed point where it crosses an M8 strap of the same rail. These
points are listed in ``signoff/mrg_top.bumps.toml``, which the floorplan
generator writes from the die. The IR figures below hold only if your bumps
feed these points.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 15 15

   * - Rail
     - Bumps
     - Bump centres (um)
     - Feed points on M9
     - Run
   * - VDD
     - 120 (15 x 8)
     - x = 8.128 + 50i (i = 0 to 14), y = 19.455 + 50j (j = 0 to 7)
     - 200
     - R10
   * - VSS
     - 112 (14 x 8)
     - x = 33.128 + 50i (i = 0 to 13), y = 44.455 + 50j (j = 0 to 7)
     - 209
     - R10

Power grid
----------

A slice has M1 and M2 rails, vertical M5 and horizontal M6 straps (a VDD and
VSS pair every 5.4 um), and a grid over each SRAM onto its M4 stripes. Its
supply pins are 32 horizontal M6 shapes a rail. The top has its own rails
and M5 and M6 straps under its cells, and a mesh over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Layer
     - Direction
     - Strap width
     - VDD and VSS pair every
     - Joins
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - the slices' M6 pins and the top's M6 straps
   * - M8
     - horizontal
     - 1.600 um
     - 10.8 um
     - M7 and M9
   * - M9
     - vertical
     - 1.600 um
     - 10.8 um
     - the bumps

With an M7 pair every 10.8 um the top's VSS drop was 1.70% against its
1.6% limit in run R08, which is why the M7 pitch is 5.4 um. Later runs
measured only the final grid.

Power by level
--------------

The workload power comes from each level's sign-off, at the typical corner
on the testbench's workload run. The slices' timing views carry no power,
so the top's sign-off gives each slice a fixed 35.50 mW, the figure of the
slice's own sign-off in run R17. The shift power comes from the project's
own IR check, in one flat session at the typical corner with ``clk`` at
100 MHz, every scan flop toggling in half the cycles and each SRAM at
2 mW, as *Checks beyond sign-off* describes. Every figure in the table is
from run R17.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - Workload (mW)
     - Shift (mW)
   * - Slice, each
     - 35.50
     - 21.85, of which 13.85 for the cells of the heaviest slice
       (``u_slice_3``) and 8 for its four SRAMs
   * - Top's own cells
     - 10.05
     - 4.86
   * - Whole die
     - 294.05, of which 284.00 for the eight slices
     - 179.51

Full-load power is higher than shift power at both levels, so the IR limit
applies at 1.25 times the workload power. No IR analysis has been run in
shift itself.

IR drop between the levels
--------------------------

The drops of the two levels add, so the 3% limit is shared out as 2.0% to
the top (from the bumps to the slices' M6 pins) and 1.0% to the slice (from
its pins to its cells). Sign-off measures each level at its workload power,
where the limits are 1.6% and 0.8%. The project's IR check scales each
level's drop by 1.25 and adds them. Percentages are of the 0.7 V typical
supply, and the drops are static, with ideal supplies at the feed points.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Top at workload power (sign-off)
     - 1.53% (10.7 mV)
     - 1.38% (9.7 mV)
     - 1.6%
     - R17
   * - Slice at workload power (sign-off)
     - 0.36% (2.5 mV)
     - 0.50% (3.5 mV)
     - 0.8%
     - R17
   * - Top share at 1.25 times
     - 1.92%
     - 1.73%
     - 2.0%
     - R17
   * - Slice share at 1.25 times
     - 0.45%
     - 0.62%
     - 1.0%
     - R17
   * - Both levels at 1.25 times (own check)
     - 2.37%
     - 2.35%
     - 3%
     - R18

The top's worst VDD drop lies in ``u_slice_3`` and its worst VSS drop in
``u_slice_2``, both in the north row. The own check adds the slice's worst
drop to the top's worst, wherever each lies.

The drop from your supply to the bumps, the dynamic drop and
electromigration are not analysed. Every slice draws the same 35.50 mW in
the top's analysis, so a difference between the slices' loads is not
modelled.

Clock
=====

The clock enters at ``clk`` on the west edge, 0.492 um above the southwest
corner. A trunk runs up the west column and east along the spine to an
H-tree that feeds the clock pin at the middle of each slice's inner edge.
The top's registers hang on four taps with SLVT delay buffers ahead of them,
balanced at the fast corner against the slices' registers. Arrivals are
measured from the ideal edge at the ``clk`` port, with the port's driving
cell (BUFx4) and 5% OCV included.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion delay, latest arrival at any flop, latch or SRAM clock pin
       (limit 590 ps)
     - 549.0 ps
     - 399.1 ps
     - R18, own clock check
   * - Earliest arrival at a flop or latch (insertion delay less skew)
     - 505.6 ps
     - 354.4 ps
     - R18, own clock check
   * - Skew over every flop and latch of the die (limit 100 ps)
     - 43.4 ps
     - 44.7 ps
     - R18, own clock check
   * - Mean arrival at the top's registers, from which the port budgets
       are counted
     - 503.2 ps
     - 356.1 ps
     - R17, sign-off
   * - Spread of the port registers about that mean (limit 50 ps at
       speed)
     - 7.3 ps
     - 5.5 ps
     - R17, sign-off
   * - Slice's own tree, clock pin to registers, mean arrival
     - 184 ps (skew 25 ps)
     - 120 ps
     - R17, sign-off

The latest pin is a flop of the hazard table in a far slice
(``u_slice_5/u_hazard_table.key_q[58]``) at both corners. The earliest is
a flop of the hash unit in ``u_slice_7`` at SS and the lockup latch
``u_lockup_1[5].u_latch`` at FF. The own clock check times the whole die
in one session. It reads both levels' parasitics from their sign-off runs.

Your neighbours are built to the same targets, at most 590 ps from the
corner pin and within 100 ps of skew. Balance your tree so that the
registers that exchange data with the block see the clock at the block's
mean arrival. Any difference counts against the port budgets below. The
clock slew at the tree's pins is measured at the typical corner only,
against the sign-off command's 60 ps. It is at most 23.9 ps in the slice
and 25.9 ps at the top (run R17). No mode sets a clock-path slew limit, so
it is not measured at SS or FF.

``tck`` runs at up to 50 MHz, asynchronous to ``clk``. Its mean arrival at
the TAP's registers is 288.0 ps at SS and 203.4 ps at FF (run R17,
sign-off).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - What you must provide
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Assert and release it at any time relative to ``clk``, with ``clk``
       running. The core enters and leaves reset 3 or 4 ``clk`` edges
       after the pin changes, and no port accepts a transfer in reset or in
       the first cycle after it. Your channel scheduler resets on the same
       signal. With ``test_mode`` high the pin bypasses the synchronizer,
       so in scan capture you change it only while ``clk`` is stopped.
   * - ``trst_n``
     - 2 ``tck`` cycles, with ``tck`` running
     - Hold ``tms`` high for the first rising edge of ``tck`` after
       ``trst_n`` rises. The TAP then stays in Test-Logic-Reset whether or
       not that edge saw the release.

Both pins are bounded to 1.0 ns from the pin to their first register and
have no hold or removal check. What each reset clears, and what happens to
traffic in flight, is given in the sections Resets and rst_n in mid-packet
of *Partial-write merge block interface*.

Port budgets
============

Each budget is the external delay outside the block, counted from the mean
``clk`` arrival at the block's registers (or the mean ``tck`` arrival for
the TAP). The minimum external delay is 0 ps for every port, so an input
must not change before the mean arrival, and an output changes no earlier
than the mean arrival. The budgets hold in every mode in which the port is
timed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input (ps)
     - Output (ps)
   * - Fabric (``fab_*``)
     - 450
     - 450
   * - Channel links (``ch<c>_*``)
     - 400
     - 400
   * - Hazard interfaces (``hz<c>_*``)
     - 500
     - 500
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - 40% of ``tck``, 8,000 at 50 MHz
     - 40% of ``tck``, 8,000 (``tdo`` leaves on the falling edge)
   * - Scan (``scan_in``, ``scan_out``)
     - half the ``clk`` period, 5,000 in shift
     - half the ``clk`` period, 5,000 in shift
   * - ``scan_en``
     - 5,000, timed in shift only
     -
   * - ``test_mode``
     - held in every mode, not timed
     -
   * - ``rst_n``, ``trst_n``
     - asynchronous, bounded to 1,000
     -

``scan_en`` is timed in shift mode alone, from its port to the scan flops'
SE pins and the clock gates' test enables, with its change allowed up to
5,000 ps after the mean ``clk`` arrival at the 10 ns shift period. This
covers its fall between the last shift edge and the launch edge of a
capture pattern too, so that launch edge must come at least one shift
period after the last shift edge. The other modes hold ``scan_en``
constant, and every mode holds ``test_mode``, so set both before the mode
starts.

The worst margins at the ports follow. In the top's sign-off of run R17
the worst setup path and the worst hold path over every mode are both port
paths (the output setup and the input hold rows).

.. list-table::
   :header-rows: 1
   :widths: 36 16 30 18

   * - Check
     - Margin
     - Path
     - Run
   * - Input setup, SS
     - +102.0 ps
     - ``ch3_rd_rsp_data[88]`` into ``u_slice_3``
     - R17, sign-off
   * - Output setup, SS
     - +101.7 ps
     - to ``fab_rsp_data[193]``
     - R17, sign-off
   * - Input hold, FF
     - +11.1 ps
     - ``fab_req_data[199]`` into ``u_fabric_if.u_req_buffer.entry0_q[267]``
     - R17, sign-off
   * - Output hold, FF
     - +62.8 ps
     - to ``hz7_rd_reply[1]``
     - R17, sign-off
   * - Flat setup of the die, SS, every mode
     - +39.0 ps
     - to ``u_slice_6/u_round_unit.state_q[137]``
     - R18, own check
   * - Flat hold of the die, FF, every mode
     - +7.7 ps
     - to ``u_slice_4/u_link_read.request_valid_q``
     - R18, own check

The flat figures take the budget from the mean arrival over every register
of the die, where sign-off takes only the top's registers. That mean is not
recorded. The flat rows give the worst path of the whole die, so every port
path has at least that margin in the flat timing. In run R18 the flat
setup path lies inside ``u_slice_6``, and the flat hold path ends in the
link read unit of ``u_slice_4``. The flat session reads the same
parasitics as the own clock check (see `Clock`_).

What you must guarantee
=======================

The slice's correctness rests on the channel scheduler that serves
``ch<c>_`` and on the main controller that uses ``hz<c>_``. The rules are
those of the section Channel scheduler obligations of *Partial-write merge
block interface*, with the ordering rule that the protocol models settled.
The table names the review case behind each rule where there is one.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - You must guarantee
     - Source
     - What goes wrong otherwise
   * - Data returned for an old-line read is no older than every
       write-back accepted on the slice's write link, and every full-line
       write answered CLEAR, before the read was issued. The read is issued
       in the cycle in which its request transfers.
     - DR1
     - The old line misses a write, and the write-back erases it.
   * - An access answered HOLD counts as not issued. It is invisible to
       your read-after-write checks and same-address order, and the
       slice's reads and write-backs never wait behind it.
     - DR3
     - The old-line read stalls behind the held write and deadlocks, or
       is given the held write's data, which the retried write later
       overwrites.
   * - An access answered FORWARD is not issued. Its data comes on the
       response link under the read's tag.
     - interface
     - The read also fetches the line from memory, where the merge has not
       yet been written back.
   * - Writes to one address take effect in the order in which they were
       accepted.
     - interface
     - Write-backs of one line leave in allocation order, and a newer line
       could be overwritten by an older one.
   * - Cleared accesses are issued in the order of their replies.
     - protocol model
     - A cleared full-line write is ordered at its sampling cycle and a
       partial write at its allocation cycle, so a write issued out of
       order can pass a partial write or fall behind it.
   * - The channel resets with ``rst_n``. By the end of a reset of 32
       cycles it has dropped every outstanding read and partial packet and
       sends no read data from before the reset.
     - S5
     - Old data returns under an entry number given to a new write, which
       merges onto another line.

The rest of the system has these duties:

* The key writer gives H and H' as two random, nonzero, different values,
  and writes every key ID in use again after each core reset and each
  MBIST run, because both clear the key-valid flags. Keys should be changed
  well before 2^63 write-backs under one key.
* The main controller presents lookups only while ``hz<c>_ready`` is high,
  and presents a held access again later. After a reset it presents the
  accesses that got no reply again.
* The main controller stops sending partial writes to a line on which it
  holds an access. A full-line write, victim or read on that line gets
  HOLD for as long as partial writes keep chaining to it, because the
  bound in `Write latency`_ covers partial writes only.
* The fabric does not resume a request packet across a core reset, and
  drops a forward whose second beat never comes. Requests in flight at a
  core reset get no response.

Write latency
=============

In releases 1.1 and 1.2 every partial write completes within a bound. It runs from
the cycle in which beat 0 transfers at the slice, where the entry is
allocated, to the cycle in which the write's completion transfers on
``fab_rsp``. It leaves out the 2 or 3 cycles that a request spends at the
top before it reaches its slice. A request can also wait there behind a key
write, or behind a request to a slice with no free entry, and that wait is
bounded only through the bound of the slice that holds it back.

The bound rests on five latencies at the ports, which your fabric and
channel scheduler must keep to. If any of them has no maximum in your
system, neither bound holds. The names and the reference values are those
of *Partial-write merge block interface*, section Write latency, which
also derives the formulas below.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Name
     - What you must bound (cycles, at most)
     - Reference value
   * - Q_req
     - cycles with ``fab_req_valid`` low between the two beats of a
       partial write
     - 0
   * - Q_rd
     - cycles in which ``ch<c>_rd_req_valid`` is high before its request
       transfers
     - 0
   * - L_ch
     - from the transfer of an old-line read request to the transfer of
       the last beat of its data, less the cycles in which
       ``ch<c>_rd_rsp_ready`` is low
     - 92
   * - Q_wb
     - cycles in which ``ch<c>_wr_valid`` is high before each write-back
       beat transfers
     - 0
   * - Q_rsp
     - cycles in which ``fab_rsp_valid`` is high before each response beat
       transfers
     - 0

The reference values are those of a fabric that sends the two beats of a
packet back to back and takes every response beat at once, and of a
channel that takes every request and write-back beat at once, has a read's
data ready at most 60 cycles after the request and returns ready data
earliest first with no idle cycle between responses. A slice has at most
16 reads outstanding, so such a channel gives L_ch = 60 + 16 x 2. The
cycles in which the slice holds ``ch<c>_rd_rsp_ready`` low are counted in
the bound and not in L_ch.

The bound has two tiers. B1 holds for a write that has no older open entry
of its line when it is allocated, such as a write to a quiet line while
other lines of the slice are busy, or to another line while one line is
looked up in every cycle and partial writes keep chaining to it. B2 holds
for every write.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bound
     - Cycles
     - At the reference values
   * - B1
     - 22,634 + 1.02 (L_ch + Q_req) + 16.3 Q_rd + 32.6 Q_wb + 657 Q_rsp
     - 22,728
   * - B2
     - 204,513 + 16.3 L_ch + 1.02 Q_req + 153.8 Q_rd + 307.6 Q_wb
       + 657 Q_rsp
     - 206,013

Both bounds hold after the slice has left reset and while no entry fails.
Each entry of any slice that fails while the write is live adds at most 3
cycles to either bound. A write with k older open entries of its line has
a bound B2(k) between the two, which the interface gives as a formula and
a table. The bounds are derived by hand from the RTL in *Partial-write
merge block specification*, section Bounded wait in release 1.1, and no
testbench run reaches their worst cases. The sign-off compares the
longest wait of a partial write in every testbench run with B1 and B2 at
the latencies of the testbench's channel (22,744 and 206,273 cycles).
In the slice's sign-off of run R17 the longest waits were 3,740 cycles at
the first tier and 4,011 cycles at the second, as in release 1.1.

Release 1.0 has no such bound and has the beat 1 fault listed in the
interface's known limitations, so with release 1.0 you must keep the gap
between the two beats of a partial write (Q_req) at 3 cycles or less.
Read the IDCODE to find out whether a block is release 1.0. Version 1 is
release 1.0 and needs this limit. Versions 2 to 4 are releases 1.1 to 1.4,
which keep the bound.

Test
====

The block has 70 scan chains at the top level. Chains 0 to 63 run through
two slices of one row (slices 0 and 1, 2 and 3, 4 and 5, 6 and 7, 16 chains
a pair) with a lockup latch between the slices, and chains 64 to 69 hold the
top's own flops. Each chain holds at most 1,000 flops. ASAP7's scan flops
have an inverted output only, so data inverts at every flop, and the shift
pattern must allow for it. Shift runs ``clk`` at 100 MHz with ``scan_en``
and ``test_mode`` high.

The chains are stitched from the placement of each build, so their order
in release 1.2 differs from that of release 1.1. Release 1.3 keeps every
chain of 1.2: its netlist loads and unloads every chain with the scan
description of 1.2 (run R19), so one set of patterns serves both. The
slice of release 1.4 is 1.3's, but its top is laid out anew and its own
chains (64 to 69) are stitched from the new placement. Generate the
patterns of each release from the scan descriptions in its own hand-off
package.

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 16 14

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
     - Run
   * - Slice
     - 16
     - 478 to 479 (7,658 scan flops)
     - 0
     - R17
   * - Top
     - 70
     - 811 to 958
     - 88
     - R17

At speed, in the functional, capture and MBIST modes, the paths into the
slices' ``scan_in`` pins and out to the ``scan_out`` ports are false,
because with ``scan_en`` low no flop captures them. The 64 paths from a
slice's ``scan_out`` to its lockup latch are timed at speed like any other
path, although the latch feeds only the next slice's ``scan_in``. In the
top's sign-off of run R17 they pass in every mode with at least 185.7 ps of
setup at SS and 37.7 ps of hold at FF, so you need no exception for them.

MBIST is started from the TAP by writing 1 into MBIST_CTRL, and the start
command is taken on the falling edge of ``tck`` in Update-DR. Each slice
starts when it is idle, runs March C- on its four SRAMs at speed, and
reports done and a fail bit for each SRAM in MBIST_STATUS. The TAP's
instructions and registers are in the interface document. In run R17 the
slice's netlist bench saw done 649 ``clk`` cycles after the start, and at
the top every slice was done by the second status poll. The hand-off's TAP
description has the tester wait 36 ``tck`` edges at 50 MHz before it
captures MBIST_STATUS. Its check in run R17 saw done reach the TAP after
35 of them, so do not shorten that wait.

Estimates from the SRAM's typical view
======================================

The SRAM (``fakeram7_64x256``) has a timing view at the typical corner only.
The slice's constraints derate its delays by 10% each way at every corner.
These figures rest on it and are estimates:

* every path into or out of an SRAM in the slice's sign-off, and the same
  paths in the flat timing of the die (run R18)
* the slice's timing views at SS and FF, which carry those paths into the
  top's sign-off
* the slice's workload power of 35.50 mW and the die's 294.05 mW, which
  counts the slice's figure eight times (run R17)
* both levels' IR drops and their sum
* the timing of MBIST at speed

The slack of the SRAM paths alone is not recorded. The slice's worst setup
path in sign-off (+34.1 ps at SS, run R17) runs from ``rst_n`` to a phase
register of the hazard table and touches no SRAM.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - What it means for you
     - Source
   * - Responses not merged (review case C5)
     - The eight 270-bit response links run to the west column separately,
       about 2,000 wires along the spine, which only M2, M4 and M6 can
       carry east and west. The spine is 58 um wide instead of 30 um, so
       the die is 28 um taller (about 20,000 um2, 7% of its area). At
       50 um, 2,138 nets crossed the middle of the die on 2,273 tracks and
       the route overflowed once the slices had 16 chains (run R08, not
       repeated). M2, M4 and M6 carry 73% of the top's signal wire (run
       R17).
     - design review, R08, R17
   * - Write latency bound not measured at its worst
     - B1 and B2 are derived by hand from the RTL. No run reaches their
       worst cases, and the protocol models check the line-processor order
       alone. The bound needs the hash unit to take a job faster than the
       line processors can deliver MACs, so a slower hash unit or more
       clients on the merge buffer would lose it.
     - specification, section Bounded wait in release 1.1
   * - Release 1.0 constraints warn on the slices' ``scan_out`` pins
     - The top's constraints of release 1.0 declare the paths from
       ``u_slice_*/scan_out*`` false in the functional, capture and MBIST
       modes. No path of the slice's timing model starts at these pins, so
       the line matches nothing and gives 128 warnings in each of these
       modes (STA-1554), in sign-off and when you read that package's
       constraints. It has no effect, and you can ignore the warnings.
       Later constraints leave the line out (see `Test`_).
     - R10, sign-off
   * - Clock slew at SS and FF
     - Not measured, as described under `Clock`_.
     - R17
   * - Mutants that survive
     - Three in the slice (two on the hash enable's reset term, one on a
       round-unit phase bit) and one at the top (a hazard entry's
       ``pred_failed``), in release 1.0. On the RTL of release 1.1, which
       release 1.2 keeps, the slice's two on the hash enable and the top's
       on ``pred_failed`` survive, and all three survived again in run
       R17. None of them can change a port (specification, section
       Mutants that no run can catch).
     - R10, R14, R15, R16 and R17
   * - Release 1.2 not visible at the TAP
     - Closed for parts of releases 1.3 and 1.4, which read IDCODE
       32'h3D5A0001 and 32'h4D5A0001. Parts of release 1.2 still read
       32'h2D5A0001, as release 1.1 does, because the testbench of release
       1.2 expects the IDCODE of release 1.1. Only the hand-off package
       tells those two apart, by the checksums in its manifest and the run
       and commit in each file.
     - specification, sections Release 1.2 and Release 1.3
   * - MBIST start during ``rst_n`` in earlier parts
     - Closed in releases 1.4 and 2.1. Parts of releases 1.0 to 1.3 and
       2.0 take the start command half a ``tck`` period late and can run
       a start given while ``rst_n`` is low after the reset, which clears
       the keys written after it. With those parts, give no start command
       while ``rst_n`` is low.
     - interface, section Known limitations; specification, section
       Releases 1.4 and 2.1
   * - Scan patterns of release 1.1
     - The chains of release 1.2 are stitched anew from its placement, so
       patterns made for release 1.1 do not apply. Generate them from the
       scan descriptions of the package of the release that you test.
     - R17
   * - Spare cells hold no flop
     - The spare groups hold gates and ties only. A change that needs a new
       register cannot be made in the metal layers alone and needs an ECO
       on the base layers. Release 1.3 took one OAI21 of the top's 504
       spare gates. The top of release 1.4 is laid out anew, and none of
       its spares is taken.
     - `Spare cells`_, R19
   * - Sign-off views
     - The own checks now refuse a sign-off view, parasitics file or slice
       view that does not belong to the layout under check, by content.
       Sign-off's own netlist and SPEF are tied to the DEF by their cells
       and connections only, so a SPEF of another routing of the same
       netlist would pass.
     - *Checks beyond sign-off*, section Inputs under check

The interface's own limitations (no replay protection, the 2^63 bound of
the MAC, no response for requests in flight at a core reset, a key write or
queued partial writes at an MBIST start, a key write stalling each slice
until it has drained, the beat 1 fault of release 1.0, and held accesses
that the write latency bound does not cover) are listed in the section
Known limitations of *Partial-write merge block interface*.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff``
from the routed databases: GDS, LEF abstract, Liberty at the slow, fast and
typical corners, netlist, SPEF and the constraints of every mode of
``mrg_slice`` and ``mrg_top``, the scan description of every chain, and the
TAP description. Each mode's constraints load on their own, with the port
delays written out against the clock reference pins of the routed layout.
Each Liberty view is written in a session of its own, from the constraints
without their driving cells, so the fast view carries the fast
clock-to-output and no driver delay on the clock port. The SRAM inside
each slice has a typical-only timing view, so every figure that rests on it
is an estimate. Each file, its format and the check that reads it back are
described in *Partial-write merge block hand-off package*.

The package of release 1.4 is built from the layouts of release 1.4 at
both levels, by ``make handoff`` and within ``make PART=x8 signoff`` and
``make release``, and that of release 2.1 likewise with ``PART=x16``. Each
holds the same files in the same form as the packages of earlier
releases. Their TAP descriptions give IDCODE 32'h4D5A0001 and
32'h2D5A1001. The package of release 1.2 gives 32'h2D5A0001, as that of
release 1.1 does, so there the manifest's checksums and the run and commit
that each file names are what identify the release. The packages of runs
R10, R16 and R17 passed every check that reads them back.

Spare cells
===========

Both levels carry spare gates for metal-only ECOs. The placement flow adds
them after global placement (``flow/spare_cells.tcl``, called from the
global placement hook of each level) in groups of ten, one group at each
point of a regular grid that falls on a standard-cell row. Detailed
placement then legalises them with the other cells. Every spare and its
tie nets are marked dont_touch in the database, so the repairs after
placement, clock tree and routing keep them as they are. The cells are
the kit's RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 12 12 12

   * - Class
     - Cell
     - Inputs tied
     - Per group
     - Slice
     - Top
   * - ``inv``
     - INVx2
     - A low
     - 2
     - 184
     - 126
   * - ``buf``
     - BUFx2
     - A low
     - 1
     - 92
     - 63
   * - ``nand2``
     - NAND2x1
     - A and B high
     - 1
     - 92
     - 63
   * - ``nor2``
     - NOR2x1
     - A and B low
     - 1
     - 92
     - 63
   * - ``aoi21``
     - AOI21x1
     - A1 and A2 high, B low
     - 1
     - 92
     - 63
   * - ``oai21``
     - OAI21x1
     - A1 and A2 low, B high
     - 1
     - 92
     - 63
   * - ``ao22``
     - AO22x1
     - all four low
     - 1
     - 92
     - 63
   * - ``tie``
     - TIELOx1, TIEHIx1
     - drive the others
     - 2
     - 184
     - 126
   * - All
     -
     -
     - 10 (0.816 um2)
     - 920 (75.1 um2)
     - 630 (51.4 um2)

The inputs on the AND side of a gate are tied high and those on its OR
side low, so a gate still works with only some of its inputs reconnected.
A NAND2 with one input reconnected is an inverter, an AOI21 with A1 and A2
reconnected is a NAND2, and an OAI21 with A1 and B reconnected is a NAND2.
The kit has no two-input multiplexer. The group's AO22 stands in for one
with a spare inverter on the select: data 0 on A1, the inverted select on
A2, data 1 on B1 and the select on B2.

The slice has 92 groups and the top 63. In the routed layouts of run R17
they take 0.90% of the slice's standard-cell area (8,320.5 um2) and 1.10%
of the top's (4,676.8 um2). The
script stops the flow if they would take more than 1.5% of the cell area
as placed, since the repairs, the clock tree and the hold buffers add up
to 12% to that area.

Release 1.3 took one of the top's spare gates, ``spare_oai21_14`` of
group 14 at (264.33, 183.33) um in the spine, 19.9 um from the TAP's
register ``u_tap.dr_shift_q[28]``. Its A1 and B left the group's ties for
two nets of the TAP's capture logic, and A2 stayed tied low. The top of
release 1.4 is laid out anew from the RTL, so its spares are placed anew
and none of them is taken. Every group of the slice is untouched, with
736 spare gates in each slice.

Where they sit
--------------

In the slice the grid has a pitch of 14 um over the core, and the points
over the two SRAM stacks have no row. In the top the pitch is 48 um by
19.33 um, a third of the spine's height. Three grid lines cross the spine
(near y = 184, 203 and 222 um), with 15 groups on each, and the first
column lies in the west column (x = 22 um), with 18 more groups above and
below the spine. The slices, the channels and the east band have no rows
and get no group, and the north and south bands fall between grid lines.
Most of the slice's core is thus within about 10 um of a group, and all
of the spine within about 28 um.

Each flow run lists its spares in ``spare_cells.rpt`` in the level's
reports folder, with the group, the cell, the place before legalisation
and the tied inputs. The final DEF gives the exact places. In run R17
legalisation moved the spares by 0.5 um on average in the slice and
0.6 um in the top, and by at most 2.0 um and 1.5 um (straight-line
distance of the lower-left corner).

Names
-----

Every spare is named ``spare_<class>_<n>``, with ``n`` counted over the
level for each class. Group ``k`` holds ``spare_inv_<2k>`` and
``spare_inv_<2k+1>``, ``spare_tie_<2k>`` (TIELO) and ``spare_tie_<2k+1>``
(TIEHI), and ``spare_<class>_<k>`` of every other class. Its tie nets are
``spare_low_<k>`` and ``spare_high_<k>``. An ECO's sign-off configuration
names the spares that it uses, or all of them as ``spare_*``, in the
``except`` list of its ``[frozen]`` table.

The sign-off configurations have no entry for the spares, because none is
needed. With the spares of release 1.0 in place, the structure check found
no constant output, unread input or undriven net at either level, and the
equivalence check passed at both (run R10). With the spares of release
1.2, both checks passed at both levels in run R17.

Spare flops
-----------

Neither level has spare flops. A flop marked dont_touch stops the clock
tree builder, which must connect its clock pin, and a flop left free can
be removed or resized by the repairs like any other cell that was added by
hand. A change that needs a new register is therefore an ECO on the base
layers, as release 1.1 was on the layouts of release 1.0. The build of
release 1.4 has no ECO target. Release 1.1's functional ECO rebuilds at
commit f78e281, and release 1.3's metal-only ECO (``eco/eco.mk``, with
``make eco`` and its steps) runs at commit 2fa3ec3.

Taking a spare in an ECO
------------------------

An ECO uses a spare where it stands, so only the metal and via layers
change. In a script on the routed database of the level (``6_final.odb``),
for a NAND2 that drives the D input of a flop ``u_x``:

.. code-block:: tcl

   read_db 6_final.odb
   set_global_routing_layer_adjustment M2-M6 0.25
   set_routing_layers -signal M2-M6
   set_routing_layers -clock M5-M6

   # Free the spare and its tie net
   unset_dont_touch [get_cells spare_nand2_12]
   unset_dont_touch [get_nets spare_high_12]

   # Reconnect the spare
   global_route -start_incremental
   disconnect_pin spare_high_12 spare_nand2_12/A
   disconnect_pin spare_high_12 spare_nand2_12/B
   connect_pin net_a spare_nand2_12/A
   connect_pin net_b spare_nand2_12/B
   disconnect_pin old_d u_x/D
   make_net eco_d
   connect_pin eco_d spare_nand2_12/Y
   connect_pin eco_d u_x/D

   # Remove the wires of each net whose pins changed, then route them
   foreach name {spare_high_12 net_a net_b old_d} {
     set wire [[[ord::get_db_block] findNet $name] getWire]
     if {$wire ne "NULL"} {
       odb::dbWire_destroy $wire
     }
   }
   global_route -end_incremental
   detailed_route

   # Keep the spare and the rest of its group
   set_dont_touch [get_cells spare_nand2_12]
   set_dont_touch [get_nets spare_high_12]

Both marks must be lifted first, because the database refuses to
disconnect a pin of a dont_touch cell or net. The gates of a group share
their two tie nets, so the tie net is rerouted even when other gates stay
on it. The layers above are the slice's. The top routes signals on M2 to
M7 and clocks from M4. Write the result as the database of a new flow
variant and let the flow finish it, so that fill, the final reports and
the GDS are made again.

These steps were tried once on the slice's routed database, with
``spare_buf_20`` put in front of the D input of the flop beside it. Only
the three nets that changed were routed again, in about a second, with no
violation from the router and no open wire.
