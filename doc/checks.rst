======================
Checks beyond sign-off
======================

The sign-off command judges each level on its own, with the slice as a
hardened block under the top. The project's own checks cover the targets
that it leaves out: flat timing of the whole die, the die's clock insertion
delay and skew, the slice outline, the channels between slices, the SLVT
share, the hold-buffer area, the scan chains, and the IR drop of both
levels at the specification's power. The comparison of the mask layers
that release 1.3's metal-only ECO changed runs at commit 2fa3ec3 with that
ECO. Each check prints its figures as it runs and
exits non-zero on a miss, and also when an input, a report section or a
figure is missing or can't be read.

You run them all with ``make own-checks`` (or ``make check-targets``)
once both levels have a sign-off run, and ``make signoff`` runs them last,
with ``make check-inputs-test`` and ``make check-scan-enable-test``.
``make check-timing``, ``check-clock``, ``check-layout`` and ``check-ir``
run one group each, and the output goes to ``build/checks``. They check
the layouts of ``mrg_slice`` and ``mrg_top`` and their sign-off runs. At
release 1.3 ``make signoff`` ran them on the slice and the top after the
ECO (``CHECK_TOP_NAME=mrg_top-eco``,
``CHECK_TOP_FINAL=build/eco/mrg_top/final``), where run R20 passed every
check with release 1.2's figures.
The checks read the netlists and the SPEF of each corner that sign-off
extracted. Where a level has no sign-off folder yet, they read the flow's
final netlist and SPEF, and that one SPEF then serves every corner. Either
way, nothing is read before it has been shown to belong to the layout under
check (see Inputs under check). Every input can be set on the make command
line (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_SS`` and so on), and so can the
layouts under check (``CHECK_SLICE_NAME``, ``CHECK_TOP_NAME``,
``CHECK_SLICE_FINAL``, ``CHECK_SLICE_VIEWS`` and ``CHECK_TOP_FINAL``). A
level's sign-off folder is ``build/signoff/`` followed by its name. Before
the top is routed, ``CHECK_TOP=placed`` times the placed top, with the top's
own wires estimated from the placement, and ``FLAT_CLOCKS=ideal`` times it
with ideal clocks.

At the 16-lane derivative, ``make PART=x16 own-checks`` runs the same
checks on ``mrg_slice_x16`` and ``mrg_top_x16`` in ``build/x16/checks``,
and holds them to the derivative's own targets where those are tighter
than the limits: flat setup at least 20 ps and flat hold at least 10 ps in
every mode and corner, insertion delay at most 580 ps and skew at most
50 ps (``CHECK_TIMING_AIMS`` and ``CHECK_CLOCK_AIMS`` in
``scripts/checks.mk``). Runs R21 and R22 failed two of them, the
insertion delay at SS (632.2 ps) and flat hold at FF (2.9 ps); run R23
passed every one (556.3 ps and 18.6 ps). ``make part-sources``
compares the derivative's own sources in ``rtl/x16`` with the shared ones
and fails unless they differ exactly as ``rtl/x16/differences.diff``
lists; ``make part-sources-test`` shows it failing on a copy of ``rtl/``
with a shared change that the derivative's copy lacks. CI runs both.

``make stage-times`` runs the state searches of the wait bounds' stage
times (``protocol/stage_times``) for both parts and fails on any figure
of the specification that it does not reproduce; ``make
stage-times-self-test`` sees it fail on four bad inputs. It runs in about
20 seconds and stays outside CI.

Inputs under check
------------------

Before any session or check reads them, ``check_targets.py belongs`` proves
for each level that its files come from the layout under check, by their
content and never by their dates. A level whose sign-off folder exists must
have a sign-off run that judged the GDS and DEF now on disk. A folder that
belongs to another layout fails, and the message names the file and both
checksums. Only where a level has no sign-off folder at all do the flow's
final netlist and SPEF stand in, and the check prints a note that says so.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Input
     - Compared with
     - Shows
   * - Sign-off run (``report.json``)
     - the sha256 that its ``inputs`` list for the level's final GDS and DEF,
       against the files on disk
     - that sign-off judged this layout
   * - Netlist (sign-off's ``layout/final.v``, else the flow's final one)
     - every instance and its cell against the components of the level's
       DEF; only decaps, fillers and taps may stand in the DEF alone
     - that the netlist holds the DEF's cells
   * - SPEF of each corner
     - every net with its instance pins and ports against the netlist; nets
       of one pin and nets of tie cells need not be extracted
     - that the parasitics are of the netlist's connections
   * - Slice views (LEF, Liberty and clock latency of each corner)
     - the ``manifest.json`` that the view rule writes beside them: the
       checksum of each view, and those of the DEF, netlist and SPEF that
       the routed stage wrote with the database that the views were written
       from, against the slice's final copies
     - that the views were written from the final slice and not changed
       since
   * - Slice files that the top's sign-off read
     - the slice's GDS, its sign-off report and its views, wherever the
       top's report lists them
     - that the top was signed off on the same slice

A missing or unreadable report, a report without ``inputs``, a missing
manifest, a view that the manifest does not list, and a missing file all
fail. Every pass writes ``build/checks/inputs/slice.sum`` and ``top.sum``,
with the checksum of each file checked. These records are rewritten only
when a checksum changes, and the flat sessions depend on them, so a session
runs again when its inputs change in content, whatever their dates. A failed
check deletes its record, so nothing that depends on it is made, and the
sessions run again once the inputs pass. ``check-ir`` checks both sign-off
reports against the final layouts once more and fails where either is
missing. With ``CHECK_TOP=placed`` the top has no sign-off run, and its placed
netlist and SPEF are checked against its placed DEF.

The view rules of both levels write the manifest. Views written before
manifests were kept have none, and the checks fail on them. ``make
slice-view-manifest`` then writes the slice's views again into a scratch
folder, compares them byte for byte with those in place, and writes the
manifest only if they are equal. The views keep their dates, so the top is
not rebuilt. On run R18's slice this took 48 s.

Flat timing
-----------

One session links the top's netlist with the slice netlist under each of
the eight instances, reads each slice's parasitics into its instance and
then the top's own, and reads the top's constraints of one mode with the
clock trees as built. Each mode (func, shift, capture, mbist) is timed at SS
and at FF in a session of its own, eight sessions in all, and a negative
setup or hold slack in any of them fails.

The top's at-speed modes false-path the paths into the slices' ``scan_in``
pins. In the flat design these are hierarchical pins, and the timer takes
no hierarchical pin as a start or end point: it warns that no path can end
(or start) at them and drops the exception. The script therefore gives each
such ``-to`` or ``-from`` list again as ``-through`` on the same pins, which
holds the same paths. Without this, the scan paths through the slices are
timed at 1.0 GHz in func mode, and setup fails by 718 ps at SS. The paths
from the slices' ``scan_out`` pins to the lockup latches have no exception
and are timed here as in sign-off. With them timed, the func, capture and
mbist sessions on run R11's layouts (commit c5aeb47) gave the same worst
slacks as run R11.

Shift mode leaves ``scan_en`` free, and every other mode holds it by case
analysis. In each session whose mode leaves it free, the script reports
the worst setup and hold paths from ``scan_en`` with their end points, and
the check judges them with the other paths. A session of a mode that must
time ``scan_en`` (``--scan-enable-modes``, shift by default) fails when its
figures hold no path from the pin, with ``no path from scan_en is timed``.
``make check-scan-enable-test`` runs the check on the shift session at SS
as written, which must pass, and on a copy whose figures hold ``scan_en``
as case analysis on the pin would, which must fail with that message. It
runs with the own checks in ``make signoff``.

The slice's own constraints are not read whole. Its derate of the SRAM's
typical-only timing view is applied to every SRAM of the die as written. Its
case values on ``scan_en`` and ``test_mode`` must arrive from the top's
ports, and the script checks at every slice that they do. Its clock,
uncertainty and OCV derate repeat the top's. Its port delays, driving cells
and loads give way to the real paths of the top, so the slice's port
budgets are not judged here. Note also that the top's port delays are taken
from the mean clock arrival over every register of the die, where the top's
own sign-off takes only the top's registers.

Clock insertion delay and skew
------------------------------

The same sessions read the late arrival of the ``clk`` rising edge at every
register clock pin and every SRAM clock pin of the die, from the ideal edge
at the ``clk`` port (the port's driving cell included).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - Pins
     - Limit
   * - Insertion delay
     - the latest arrival over every flop, lockup latch and SRAM clock pin
     - at most 590 ps, at each corner
   * - Skew
     - latest minus earliest arrival over every flop and lockup latch;
       SRAMs (clocked early on purpose) and clock gates are left out
     - at most 100 ps, at each corner

Measured this way inside one slice of the flat die, the skew between the
mean of early and late arrivals is 24.4 ps, which is the slice's own
sign-off figure. No mode sets ``set_max_transition -clock_path``, so the
slew at the clock-tree pins is not held to a limit, and the check says so.
If a mode sets one, the sessions read the slew at every pin of the clock
network and fail where one is over.

Layout targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Target
     - How it is measured
     - Limit
   * - Slice utilization
     - standard cells (taps, fillers and decaps left out) and SRAMs over
       the core area, from the slice's final DEF; the outline must be a
       rectangle
     - 53%, within 2 points
   * - Channels
     - gap between each two slices that stand side by side in a row of the
       top's final DEF; the spine between the rows is reported only
     - at most 12 um
   * - SLVT share
     - standard cells of SLVT over all standard cells of the level. Taps,
       fillers and decaps are left out, because they have no function and
       are all RVT, so they would lower the share
     - at most 28%
   * - Hold buffers
     - area of the cells that the hold repair names ``hold<N>`` over the
       standard-cell area of the level; each must be a buffer
     - under 8%
   * - Scan chains
     - each chain is traced in the netlist from its ``scan_in`` port through
       buffers, inverters and lockup latches, and at the top through each
       slice it enters; every scan flop must be on a chain, and the
       stitch's own listing must agree
     - top chains at most 1,000 flops; slice chains within one flop

IR drop at the specification's power
-------------------------------------

Sign-off measures each level's static drop at its workload power. The
specification asks for at most 3% per rail at 1.25 times the higher of the
full-load and the shift power, with the two levels' drops added. The check
scales each level's drop, rail by rail, by

    1.25 x max(full-load power, shift power) / power at sign-off

and fails where the sum of both levels is over 3% on a rail. The full-load
power is the workload power that sign-off reports for the level. The shift
power comes from one flat session at the typical corner in shift mode, with
``clk`` at 100 MHz, every scan flop's output changing in half the cycles and
``duty`` 0.5 (as random scan data would), the ``scan_in`` ports likewise and
every other input still. The timer carries this activity through the logic,
without glitches. Each SRAM counts 2 mW, as the specification takes it, in
place of its Liberty power. The slice takes its heaviest instance. The top
takes the whole die when its workload power covers the slices' (at least
eight times the slice's), and its own cells otherwise.

The scaling assumes that static drop grows linearly with current and that
the current is spread over the die in shift as at full load. The two drops
are added as sign-off reports them, the top's from the bumps to the slices'
supply pins and the slice's from its pins to its cells.

Mask layers of a metal-only ECO
-------------------------------

A metal-only ECO of the top rewires spare cells that are already placed. No
cell is added, removed, moved or resized, only M1 to M7 and the vias V1 to
V6 may change, and M8, M9 and the power grid stay as they are. The hand-off
notes list the mask layers that change. The rule stands in ``eco/eco.mk``
with release 1.3's ECO and runs at commit 2fa3ec3, where you get the list
from ``make eco-top-layers``. It compares the start and the patched top
GDS layer by layer and writes ``layers.txt`` and ``layers.json`` to
``build/eco/mrg_top``. ``ECO_LAYERS_BEFORE`` and ``ECO_LAYERS_AFTER`` name
other files, and ``ECO_TOP_ALLOWED_LAYERS`` the layers that may change.

Every layer and datatype in either file is named from the platform's KLayout
technology file and the layer properties file that it names. The layers
that the DEF reader creates by name alone get their numbers from a small DEF
that the script reads with the technology's own options, as the flow's
stream-out reads the top's DEF. On the release 1.2 top this gives
``PLACEMENT_BLK`` as 31/0, which holds the placement blockages of the
channels between the slices. A layer without a name fails the comparison,
and so does a file that can't be read.

The comparison walks the hierarchy, which is exact and takes under a
minute on a top of 1,008,031 instances (235,675 standard cells with the
fillers, decaps and taps, 8 slices and 772,348 vias). For every cell under
the top in both files, the cell's own shapes are compared layer by layer,
and its instances by cell name, transformation and array, each as a sorted
list. A shape found in one file
only changes its layer. An instance found in one file only changes every
layer on which its cell has shapes at any depth, so a moved cell changes its
base layers even where its neighbours would hide the move in the flat
geometry. Net-name properties are left out, since they are no part of a
mask. A flat XOR of each changed layer, within the boxes of its
differences, then gives the changed area. With ``--xor all``, every layer is
also XORed over the whole top in deep mode, and a difference there that the
walk did not find fails the comparison.

Routing layers are M1 to M9 and V1 to V9, with their pin, label, net and
blockage datatypes. Every other layer is a base layer, V0, LIG and LISD
included. The comparison fails on a changed base layer, and on a changed
routing layer outside the allowed set (M8, M9, V7 and V8 for the top), and
names the layers. For each layer the report gives its name and number,
class, whether it changed, its shapes in the top cell and in the flattened
top before and after, the flattened shapes that the differences add or
remove, and the XOR area.

The comparison was written before release 1.3 had a top GDS, so the table
below comes from the release 1.2 top of run R18 and copies of it, with the
script of commit f679a12 and 4 threads. On the development build of
release 1.3 (run R19) ``make eco-top-layers`` passed in 47.5 s and named
M1 to M6 and V1 to V5 as changed, all allowed; M1 differs only in the via
cells placed on it, not in its merged area. The bad copies come from ``tests/layout/top_variant.py``,
and ``make eco-top-layers-test`` builds the moved-cell copy and checks that
it fails (49 s).

.. list-table::
   :header-rows: 1
   :widths: 32 46 8 14

   * - After
     - Result
     - Exit
     - Time
   * - the 1.2 top itself
     - PASS, no layer changed
     - 0
     - 25.8 s
   * - a copy written back unchanged
     - PASS, no layer changed
     - 0
     - 27.9 s
   * - ``BUFx3_ASAP7_75t_R`` at (34.830, 0) moved by one site to
       (34.884, 0)
     - FAIL base layers changed: well, well pin, fin, P_SUB pin, Gate,
       GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT and BOUNDARY
       (M1 and M1 pin changed too, as allowed)
     - 1
     - 43.0 s
   * - one 0.072 x 0.576 um box added on M3
     - PASS, M3 drawing (30/0) changed, 1 shape, 0.041472 um2
     - 0
     - 29.6 s
   * - one 0.32 x 1.6 um box added on M8
     - FAIL routing layers outside the allowed set changed: M8 drawing (80/0)
     - 1
     - 25.0 s
   * - one box added on 200/0
     - FAIL layer 200/0 is not in the layer map
     - 1
     - 23.9 s
   * - a file that is missing, or cut off after 50 MB
     - FAIL can't be read
     - 1
     - 7.5 s, 9.1 s
   * - the moved cell, ``--xor all``
     - FAIL on the same 14 base layers. Every one of the 49 layers was
       XORed over the die, and the XOR is empty except on the 13 changed
       layers that hold drawn shapes
     - 1
     - 413.8 s
   * - the M3 box, ``--xor all``
     - PASS, M3 drawing changed. Of the 49 layers only M3 has a
       non-empty XOR
     - 0
     - 259.5 s

Reading both files takes 13 s and the walk 12 s, or 30 s where the top's
instances differ, since they are then listed one by one. On the moved cell,
the pin datatypes of the well, the substrate and M1 hold only the cell's
pin texts. They change, but their XOR is empty, and the report says so.

The comparison leaves out the following:

* Power grid shapes on M1 to M7 are not told apart from signal routing, so
  a change to a rail or strap on an allowed layer passes.
* A change of form alone, such as a path written as a polygon, counts as a
  change although the mask is the same. The XOR then shows no area.
* The XOR of the changed layers alone takes for granted that the walk found
  every difference. Only ``--xor all`` checks this, in 4 to 7 minutes.
* The numbers of the layers that the DEF reader names depend on its order
  of creation and on the layers of the technology LEF. If the flow's
  stream-out were to number them otherwise, the comparison would fail on an
  unnamed layer.
* Cells outside the top's hierarchy are not compared, and the report lists
  them.

Refusals of the ECO's own steps
-------------------------------

The ECO's steps refuse what a metal-only change can't do. ``make
eco-bad-inputs`` gives each step one bad input and passes only if each is
refused with its message. At commit 2fa3ec3 it runs from ``make PART=x8
signoff`` beside the ECO. On the development build of run R19:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Message
   * - the patch with one new register added
     - ``eco_spares: the patch needs 1 new registers, and the spare groups
       hold no flop: this change needs the base layers``
   * - the true patch with spare gates allowed only within 2 um
     - ``eco_spares: no spare group within 2.0 um of
       u_tap.dr_shift_q[28]$_DFFE_PP_ holds the gates of any of 2
       realizations``
   * - the true rewiring with one spare inverter also moved
     - ``Top ECO: after the rewiring: 1 cells added, removed, moved or
       resized``, naming ``spare_inv_0`` and its two places

The netlist MBIST bench of the top reads the IDCODE from the final netlist
and compares it with the release's package. Its run against the IDCODE
with the version field's lowest bit flipped must fail; on the 1.3 netlist
of run R19 it did, with ``FAIL IDCODE reads 3d5a0001, expected 2d5a0001``.
This run is part of the netlist benches of every part.

Each check seen failing
-----------------------

Every check was run once on a bad input, and failed as it should. Most
take their limit as an option, so that a tightened limit is the bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Check
     - Bad input
     - Result
   * - Flat timing
     - ``--min-slack 10``; a figures file with its last line cut; the
       functional SS session alone; the functional constraints without
       the restated slice-pin exceptions
     - fails, the last at -718 ps
   * - Flat timing, ``scan_en``
     - a shift session's figures with ``scan_en`` held at 1 and its paths
       left out (``make check-scan-enable-test``, on the 16-lane die's SS
       session with the flow's parasitics, run R25)
     - fails with ``no path from scan_en is timed (held at 1)``; the
       session as written passes, +3,338.0 ps setup and +43.6 ps hold
   * - Clock
     - ``--max-skew 60``, ``--max-insertion 550``; a session with ideal
       clocks; a copy of the constraints with
       ``set_max_transition 60 -clock_path``
     - fails, the last with 5,169 pins over
   * - Slice outline
     - ``--utilization 50``
     - fails
   * - Channels
     - ``--max-channel 10``
     - fails
   * - Cells
     - ``--max-slvt 5``, ``--max-hold 2``
     - fails
   * - Chains
     - a slice netlist with one flop's scan input tied to another chain;
       ``--max-spread 0``; ``--max-chain 900`` at the top
     - fails, the first as a fork
   * - IR drop
     - no top report; a top report without ``power_mw``; ``--max-ir 1.5``
     - fails
   * - Inputs
     - see Inputs of another layout below
     - fails, before any session
   * - Mask layers
     - the 1.2 top with one standard cell moved by one site; with a box
       added on M8; with a box on a layer that the map lacks; a missing and
       a cut-off file
     - fails, the first on 14 base layers

The chain check also caught a real miss: once the second hash unit had
raised the slice to 7,634 scan flops, top chains held up to 1,018 flops,
and the slice went to 16 chains (run R08).

Inputs of another layout
------------------------

These runs used the build files of run R18 (release 1.2, both levels signed
off), linked into a build folder of their own, with the slice's views
written there again by the view rule. They came out byte for byte equal to
run R18's views. Each bad input was tried with ``make -k check-targets``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Result
   * - The top's ``report.json`` with the first digit of the top GDS's
       checksum changed
     - fails at the top's record: ``sign-off GDS: .../mrg_top.gds has
       sha256 0c44cc59..., but sign-off judged build/mrg_top/final/mrg_top.gds
       at 1c44cc59... (build/signoff/mrg_top/report.json), so
       build/signoff/mrg_top belongs to another layout``
   * - The slice's sign-off folder replaced by that of release 1.1's ECO
       slice (run R16)
     - fails at both records, with 3 misses at the slice (GDS and DEF
       checksums; 17,979 netlist cells missing from the DEF) and 1 at the
       top, whose sign-off read another slice report
   * - ``FLAT_SLICE_SPEF_SS`` set to release 1.0's flow SPEF of the slice
       (run R16)
     - fails at the slice's record: 11,198 of its 62,031 nets are not in the
       netlist, 12,020 netlist nets are missing and 50,734 nets join other
       pins
   * - No sign-off folder at either level
     - passes with a note at each level, on the flow's final netlist and
       SPEF

In each failing case make stopped at the record, and no session ran (the
figures kept their dates). With the inputs as built, ``check-layout`` printed
the same figures as run R18, and the func session at SS and the shift-power
session gave figures equal to run R18's line for line, so ``check-ir`` gave
2.368% on VDD and 2.348% on VSS as before. ``make check-inputs-test`` runs
these cases on copies, without a layout run, in about 30 s. On the build of
run R20, with the 1.3 top under check (``CHECK_TOP_NAME=mrg_top-eco``),
every case ended as below:

.. code-block:: text

   stale inputs: matching slice files: passed, as it should
   stale inputs: matching top report: passed, as it should
   stale inputs: no sign-off folder: passed, as it should
   stale inputs: report of another top layout: failed, as it should
   stale inputs: report without inputs: failed, as it should
   stale inputs: missing report: failed, as it should
   stale inputs: parasitics of other nets: failed, as it should
   stale inputs: netlist without one cell: failed, as it should
   stale inputs: views of another slice: failed, as it should
   stale inputs: changed slice LEF: failed, as it should
   stale inputs: slice LEF unlike the top's sign-off: failed, as it should
   stale inputs: every stale input failed and the matching files passed

What the checks leave out
-------------------------

* The flat sessions take port budgets from the mean clock arrival over
  every register of the die. The top's own sign-off takes only the top's
  registers, so the two can differ by the skew between the top's taps and
  the slices.
* Sign-off's report lists the GDS and DEF that it judged, not the
  netlist and SPEF that it wrote. These are tied to the DEF by their cells
  and connections only, so a SPEF of another routing of the same netlist
  would pass. The same holds for the flow's SPEF where it stands in, and
  there the GDS is not compared at all, since nothing reads it.
* Nets of one pin and nets of tie cells are not required in a SPEF, because
  the placed estimate leaves out the tie cells' nets.
* The views manifest names the database that the views were written from,
  and the checks compare the DEF, netlist and SPEF that the same stage wrote
  beside it. The database itself is not compared with them. The top's views
  get a manifest too, but the own checks do not read them.
* Shift power is propagated by the timer without glitches, at TT, with
  every clock gate open, and the SRAMs count 2 mW each.
* Arrivals are late arrivals with 5% OCV, and include the clock port's
  driving cell.
