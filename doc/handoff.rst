===========================================
Partial-write merge block hand-off package
===========================================

The merge block goes to chip integration as two hardened levels, the slice
``mrg_slice`` and the top ``mrg_top`` that places eight slices. For each
level you receive its layout, abstract, timing models, netlist,
parasitics, constraints of every mode and scan description, and for the
top the description of its TAP. ``make handoff`` writes them all into
``build/handoff`` from the routed databases and then reads the package
back. The package is built, never committed. The packages of releases 1.4
and 2.1 come from each part's slice and top as built, as `Releases 1.4 and
2.1`_ describes.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Format
     - Contents
   * - ``mrg_slice.gds``, ``mrg_top.gds``
     - GDSII
     - Layout. The top's GDS contains the slice's.
   * - ``mrg_slice.lef``, ``mrg_top.lef``
     - LEF 5.8
     - Abstract: outline, pins and blockages
   * - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - Liberty
     - Timing model at SS, FF and TT
   * - ``mrg_slice.v``, ``mrg_top.v``
     - Verilog
     - Final netlist of the routed layout. The top's netlist instantiates
       ``mrg_slice`` as a cell.
   * - ``mrg_slice.spef``, ``mrg_top.spef``
     - SPEF
     - Parasitics extracted from the routed layout
   * - ``<level>_<mode>.sdc``, modes ``func``, ``shift``, ``capture`` and
       ``mbist``
     - SDC
     - Constraints of one mode, complete in one file
   * - ``mrg_slice_scan.json``, ``mrg_top_scan.json``
     - JSON
     - Scan chains in shift order, with lockup latches, inversions and
       the shift and capture settings
   * - ``mrg_top.bsd``
     - BSDL
     - The TAP: instruction register, opcodes, IDCODE and register lengths
   * - ``mrg_top_tap.json``
     - JSON
     - The TAP's register fields, capture values, resets and the MBIST
       procedure with its cycle counts
   * - ``MANIFEST.sha256``
     - text
     - SHA-256 of every file, with the run name and commit

Making the package
==================

Run ``make handoff HANDOFF_RUN=<name>`` once both levels are routed and
their views are written. The run name is one word and defaults to
``local``. The commit is what ``git describe --always --dirty`` gives, so
a package made from a changed checkout says ``-dirty``. The package folder
is emptied first, so every file in it comes from one run.

Each text file begins with a header comment in its own syntax (``//`` in
Verilog and SPEF, ``#`` in SDC and LEF, ``/* */`` in Liberty and ``--`` in
BSDL) that names the file, the run, the commit and the build file it was
made from. The JSON files carry the same facts in their ``generated``
entry, and the packaging step refuses a JSON file made at another run or
commit. GDSII has no comment, so the GDS files are identified by the
manifest alone. To check a package you have received, run
``sha256sum -c MANIFEST.sha256`` in its folder.

The 16-lane derivative
======================

``make PART=x16 handoff`` writes the package of release 2.1 into
``build/x16/handoff`` from the derivative's routed slice and top, with the
same files, names and read-back checks as the 8-lane part's. Its TAP
description gives IDCODE 32'h2D5A1001 from ``rtl/x16/mrg_pkg.sv``, and
the TAP bench runs on the derivative's RTL (``designs/mrg_top_x16.json``).
The scan descriptions hold 16 chains a slice and 70 top chains, as at 8
lanes. The packages of release 2.0 (runs R21, R22 and R24) passed every
read-back check, and the netlist MBIST bench read 2.0's IDCODE,
32'h1D5A1001, from the final netlist.

Releases 1.4 and 2.1
====================

``make handoff`` builds the package of release 1.4 from the 8-lane part's
slice and top as built, and ``make PART=x16 handoff`` that of release 2.1.
The slices are those of releases 1.3 and 2.0, byte for byte, and the tops
are new layouts. The TAP descriptions give IDCODE 32'h4D5A0001
(version 4) and 32'h2D5A1001 (version 2), so a tester tells release 1.4
from 1.3 (32'h3D5A0001), 1.1 and 1.2 (32'h2D5A0001) and 1.0
(32'h1D5A0001), and release 2.1 from 2.0 (32'h1D5A1001).

Each top's own chains (64 to 69) are stitched from its new placement, so
patterns must come from the scan descriptions of the release's own
package. The packages of releases 2.1 and 1.4 passed every read-back
check in run R30, and the netlist MBIST benches read
32'h2D5A1001 and 32'h4D5A0001 from the final netlists. The packages of
releases 1.3 and 1.2 are built at commit 2fa3ec3, as the two sections
below describe.

Release 1.3
===========

At commit 2fa3ec3, ``make handoff`` builds the package of release 1.3: the
slice's files come from the routed slice of release 1.2, unchanged, and
the top's from the top after the metal-only ECO (``build/eco/mrg_top``),
with the TAP description written from the patched RTL package. ``make
handoff HANDOFF_LEVELS=base`` builds the package of release 1.2 instead,
into ``build/base/handoff``. Both hold the same files, formats, headers and
fields, and the same checks read them back.

The TAP description of release 1.3 gives IDCODE 32'h3D5A0001 (version 3),
so a tester tells it from releases 1.1 and 1.2 (32'h2D5A0001) and 1.0
(32'h1D5A0001). The TAP bench on the patched RTL passes on it and fails on
a copy with another version field.

The ECO changes no flop, lockup latch or chain: the TAP's flops are on no
chain, and no cell moved. The scan descriptions of releases 1.2 and 1.3
therefore give the same chains, and patterns made from the 1.2 package
apply to 1.3 parts. At commit 2fa3ec3, ``make
scan-sim-base-description`` loads and unloads every chain of the 1.3
netlist with the description traced from the 1.2 layout.

The ECO changes these mask layers of the top, from a comparison of the 1.2
and 1.3 top GDS files layer by layer (``make eco-top-layers`` at release
1.3's commit, run R19, repeated in R20): M2 to M6 and the vias V1 to V5. In
the GDS, M1 differs too, but only in the via cells placed on it: its merged
area is the same (an XOR of 0 um2), so the M1 mask does not change. No base
layer changes, and neither do M7, M8, M9, V6, V7 or V8. The slice's GDS is
that of release 1.2, byte for byte.

Release 1.2
===========

At commit 2fa3ec3, ``make handoff HANDOFF_LEVELS=base`` builds the package
of release 1.2 from the routed layouts of ``mrg_slice`` and ``mrg_top``,
and at release 1.2's commit ``make signoff`` and ``make release`` build it
the same way. It holds the same files, formats, headers and fields
as the packages of releases 1.0 and 1.1, and the same checks read it back.
The package of release 1.1 was built from the ECO layouts at commit
f78e281, and a checkout of that commit still builds it.

The TAP description of release 1.2 gives IDCODE 32'h2D5A0001, as that of
release 1.1 does, so the TAP does not tell the two releases apart. The
package names its release through the checksums of its views and GDS in
``MANIFEST.sha256`` and through the run and commit that each file names.
Give the package of each build its own run name (``HANDOFF_RUN``).

The scan chains of release 1.2 are stitched from its own placement, so
their order differs from that of release 1.1. Test patterns must be
generated from the scan descriptions of the release 1.2 package, because
patterns made for release 1.1 do not apply.

Timing models
=============

Each Liberty file is written in a router session of its own with one
corner loaded, from the level's constraints with the ``set_driving_cell``
lines removed. With several corners in one session the fast model would
take the slow clock-to-output, and a driving cell on the clock port would
add its delay to every arc. The SRAM inside each slice has a typical-only
timing view, so every figure that rests on it is an estimate.

Constraints
===========

Each mode's SDC is the project's mode file with the level's common
constraints written into it, so you read it alone. The project's
constraints take the port budgets from the register clock pin whose
arrival lies nearest the mean of the routed tree, which a helper of the
sign-off command finds in the timing session. The hand-off file names that
pin instead. ``flow/handoff/sdc_references.tcl`` loads the routed layout
with its parasitics at the slow and fast corners, reads the mode's
constraints and records the pin that the helper picks for each clock.
``scripts/handoff_sdc.py`` then writes the mode file with the common part
inlined, the helper's calls replaced by those pins and
``set_propagated_clock [all_clocks]`` added, because the helper propagates
every clock of a built tree. The files therefore belong to the netlist and
parasitics of the same package.

In runs h1 and R17 the helper picked these pins, the same in every mode of
a run:

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Level
     - Clock
     - Reference pin, run h1
     - Reference pin, run R17
   * - ``mrg_slice``
     - ``clk``
     - ``u_merge_buffer.g_macro[1].u_port.rdata_q[115]$_DFF_P_/CLK``
     - ``u_link_write.link_wr_data[162]$_DFFE_PP_/CLK``
   * - ``mrg_top``
     - ``clk``
     - ``u_return_arbiter.held_beat_q[1282]$_DFFE_PP_/CLK``
     - ``u_distributor.u_head.entry0_q[342]$_DFFE_PP_/CLK``
   * - ``mrg_top``
     - ``tck``
     - ``u_tap.dr_shift_q[8]$_DFFE_PP_/CLK``
     - ``u_mbist_sync.u_fail_sync[2].stage2_q$_DFF_P_/CLK``

The reference pin changes with the layout. Take the SDC, netlist and SPEF
of one package together.

Scan description
================

The scan description of a level is written from its routed database.
``flow/handoff/scan_trace.tcl`` runs in the router and follows each chain
back from its ``scan_out`` port to its ``scan_in`` port, through buffers,
inverters, lockup latches and scan flops, and follows every clock pin back
to its port. At the top a chain passes through a slice from its
``scan_out[i]`` pin back to its ``scan_in[i]`` pin, and
``scripts/scan_description.py`` fills in that stretch from the slice's own
description. The script fails on a chain that is open, loops, ends at
another port or passes through any other cell, and the trace fails on a
scan flop that is on no chain.

The file holds one JSON object. Its ``shift`` and ``capture`` entries give
the clock, its active edge, the period and the inputs that hold the mode.
Capture runs at 1.0 GHz with ``scan_en`` at 0 and ``test_mode`` at 1, as
its constraints hold them. Shift runs at 100 MHz with both at 1. The shift
constraints hold only ``test_mode`` and leave ``scan_en`` free, so that its
paths are timed, and the script adds ``scan_en`` at 1 to the shift entry.
Each entry of ``chains`` has these fields:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``index``, ``scan_in``, ``scan_out``
     - Chain number and its ports
   * - ``length``
     - Scan flops on the chain, the shift cycles that a bit takes from
       ``scan_in`` to ``scan_out``
   * - ``scan_out_inverted``
     - True if ``scan_out`` gives the complement of the bit applied at
       ``scan_in`` ``length`` cycles before
   * - ``cells``
     - Every scan flop and lockup latch in shift order from ``scan_in``
   * - ``inverters``
     - Each inverter on the scan path, after the flop ``after_bit``
       (-1 for one ahead of the first flop)
   * - ``block_segments``
     - At the top, the stretch of bits that each slice chain holds

Each cell gives its ``instance`` (a slice's cells as ``u_slice_<n>/<name>``),
its library ``cell``, its ``type`` (``flop`` or ``lockup_latch``), ``bit``,
``inverted``, the ``output`` pin that drives the chain on, its ``clock``
and its ``edge``, or for a latch the clock level at which it is
``transparent``. After a shift edge, flop ``bit`` *b* holds the bit that
``scan_in`` had *b* edges earlier, and ``inverted`` says whether it holds
that bit's complement. ASAP7's scan flop has only a QN output, so ``inverted``
alternates from flop to flop except where an inverter on the path changes
it. A lockup latch passes on the bit of the flop ahead of it, so its
``bit`` is that flop's. ``off_chain`` lists every flop and latch that is on
no chain.

Run h1 gave these chains on the layouts of release 1.0, and run R17 on
those of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 18 14 16 12

   * - Level
     - Release
     - Chains
     - Flops a chain
     - Lockup latches
     - Inverting end to end
     - Run
   * - ``mrg_slice``
     - 1.0
     - 16
     - 477 to 478
     - 0
     - 14
     - h1
   * - ``mrg_slice``
     - 1.2
     - 16
     - 478 to 479
     - 0
     - 10
     - R17
   * - ``mrg_top``
     - 1.0
     - 70
     - 811 to 956
     - 88
     - 1
     - h1
   * - ``mrg_top``
     - 1.2
     - 70
     - 811 to 958
     - 88
     - 1 (chain 69)
     - R17

At the top, chains 0 to 63 each run through one chain of two slices with a
lockup latch between them, and chains 64 to 69 hold the top's own 4,871
flops (run R17) with four latches each where they change clock tap. The
top's 140 cells on no chain are the TAP's 54 registers, on ``tck``, and the
two-flop synchronizers of the MBIST handshake (84 flops) and of the core
reset (2).

TAP description
===============

The TAP's behaviour is specified in the interface document, section TAP.
``scripts/tap_description.py`` writes its two files into
``build/handoff_work/tap`` from the part's RTL package (``rtl/mrg_pkg.sv``
or ``rtl/x16/mrg_pkg.sv``), which gives the opcodes and the IDCODE.
``mrg_top.bsd`` holds what BSDL can express: the TAP ports, the 4-bit
instruction register and its capture value 0001, every opcode (the 13
codes other than those of IDCODE, MBIST_CTRL and MBIST_STATUS select
BYPASS, 1111 among them), the IDCODE and the length of each data register.
``mrg_top_tap.json`` adds the fields and capture values of MBIST_CTRL and
MBIST_STATUS, with the macro behind each fail bit, the reset behaviour of
``trst_n``, Test-Logic-Reset and ``rst_n``, and the MBIST procedure.

The TAP bench runs on the RTL of the same checkout (design entry
``designs/mrg_top.json``, or ``designs/mrg_top_x16.json`` for the
derivative), so the IDCODE that it shifts out must be the one that the
BSDL gives. The MBIST bench of
the top's netlist takes the IDCODE that it expects from the release's
package.

MBIST takes 649 ``clk`` cycles from the start pulse at the slices to done,
with every slice idle: one for the slice's start register, one from idle
to pending, one from pending to run, 640 March C- operations and six for
the read pipeline to drain. The request crosses into ``clk`` within four
cycles and done crosses back in three ``tck`` cycles, so at 50 MHz and
1.0 GHz you read MBIST_STATUS at least 36 ``tck`` edges after the
Update-DR of the start command. The JSON gives the procedure step by step.

The block has no pads, so it does not have these parts of IEEE 1149.1:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Missing
     - Reason
   * - Boundary-scan register, and with it EXTEST and SAMPLE/PRELOAD
     - The ports are inside the die and drive no pads. The BSDL has no
       BOUNDARY_LENGTH or BOUNDARY_REGISTER, so a checker that requires
       them rejects it.
   * - High impedance on ``tdo`` outside Shift-IR and Shift-DR
     - ``tdo`` drives a wire inside the die, so it is driven low instead
   * - A manufacturer code in IDCODE
     - Bits 11 to 1 are zero for the integrator to set

Checks
======

``make handoff`` reads every file of the package back after writing it.
``make scan-sim`` tests the scan descriptions where they are used. Each
check was also run on a bad input and failed there. The table gives the
results of run h1 (commit f27255c) on the routed layouts of run R08 (top
die 716.256 x 413.910 um), whose slice and top databases have SHA-256
``df0fcd5d...`` and ``e6b0ddb3...``, and those of run R17 on the package
of release 1.2 (commit 90a6626), built from the layouts of that run, whose
slice and top databases have SHA-256 ``60370504...`` and ``a21c10e7...``.
Every check passed on the package of run R17, and every bad input that it
ran failed. Run R17 did not run the bad abstract and the bad timing view
again. Run R18, the release build of 1.2 (commit 40571ff), built the
package again from databases with the same checksums and ran the same
checks, and every check passed and every bad input failed there too. The results on the package of release 1.1 are given in the record
of run R16, the release build of 1.1.

In run R10 (see its record) the same checks ran inside ``make signoff`` on
that run's layouts, with spare cells and the changed RTL: every check of the
package passed, and the scan, reset and MBIST benches gave the expected
result on every good and bad input at both levels.

The SDC read-back fails on an error and on every object that matches
nothing: a name that is not found, a list left empty, and a pin in a
``-from`` or ``-to`` list that starts or ends no path. OpenSTA only warns
of the last (warning 1554 or 1551), and the top's constraints of release
1.0 had one such line, a false path from the slices' ``scan_out`` pins,
which gave 128 warnings in each of ``func``, ``capture`` and ``mbist``.
The line is gone, and a second bad input now puts it back into the top's
``func.sdc``. The read-back was run on run R11's package with the top's
four SDC files written again from commit c5aeb47 on R11's routed
database. All eight files passed with no warning while they were read, and
with the same endpoint counts as in run R11. The bad input failed on its
128 pins.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Check
     - Result of run h1
     - Result of run R17
     - Bad input, result
   * - Abstracts and timing views load in OpenROAD and define their block
     - 2 LEF and 6 Liberty files pass
     - 2 LEF and 6 Liberty files pass
     - A LEF whose macro is renamed and a Liberty file cut short both
       fail (run h1 only)
   * - Each SDC alone in OpenSTA with the package's netlist, and the SPEF
       in ``func``
     - All 8 pass with no error. The slice constrains 17,021 of 17,021
       endpoints in ``func``, 13,018 of 17,022 in ``shift``; the top
       19,816 of 20,014 in ``func`` and 20,013 of 20,014 in ``shift``
     - All 8 pass with no error or warning. The slice constrains 17,069
       of 17,069 endpoints in ``func`` and 13,082 of 17,070 in
       ``shift``, the top 19,816 of 20,014 in ``func`` and 20,013 of
       20,014 in ``shift``
     - The slice's ``func.sdc`` copied alone, as the earlier package did,
       fails on the missing common file. The top's ``func.sdc`` with a
       false path from the slices' ``scan_out`` pins fails on those pins
       (added after run h1)
   * - Scan test on the slice netlist from its description
     - 16 chains pass: 7,918 unload bits and 122,144 cell states, every
       cell at 16 stops
     - 16 chains pass: 7,926 unload bits and 122,528 cell states, every
       cell at 16 stops
     - A netlist with one flop bypassed, and descriptions with two flops
       swapped or one inversion flipped, each fail on chain 15
   * - Scan test on the top netlist, with the slices' netlists, from its
       description
     - 70 chains pass: 69,017 unload bits and 1,056,496 cell states, every
       cell at 16 stops
     - 70 chains pass: 69,105 unload bits and 1,059,568 cell states, every
       cell at 16 stops
     - The same three bad inputs each fail on chain 69
   * - TAP bench on the release's RTL from the BSDL and JSON
     - 61 checks pass. Done reached the TAP 35 ``tck`` edges after
       Update-DR, and MBIST took 649 ``clk`` cycles
     - 61 checks pass, with the same counts
     - A BSDL with the IDCODE version changed fails

The scan test stops the shift clock low at 16 consecutive cycles once
every chain is full, and reads each cell's output by its hierarchical name
from the description. A swapped pair of flops leaves the unload intact
(0 of 495 unload bits wrong on the slice and 0 of 1,117 on the top in run
h1, 0 of 496 and 0 of 1,121 in run R17) and shows only in these cell
comparisons (18 and 16 wrong in run h1, 16 and 16 in run R17), so the
unload alone would not test the order. In run R17 each slice run took 2
to 3 seconds and each top run 8 to 9 seconds.

Open points
===========

* The SDC read-back cannot tell when the pins of a ``-through`` list lie
  on no timed path, because OpenSTA reads such a list without a warning. A
  ``-through`` exception that holds nothing therefore passes.
* In ``shift`` mode OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so 3,988 of the slice's endpoints had no
  required time in that mode (run R17). From releases 1.4 and 2.1 shift
  mode leaves ``scan_en`` free, so the test enables are no longer held
  there. The endpoint counts of those packages have not been read here.
* The TAP bench runs with one phase between ``tck`` and ``clk``. The wait of
  36 ``tck`` edges is derived for any phase, and the bench saw done arrive
  at the 35th.
* The scan test swaps and flips cells in the last chain of each level
  only.
