=====================================
R20. Release build of release 1.3
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R20`` on a fresh clone of commit bd4f8de, with an empty build
folder and an empty home folder. The target built the slice and the top of
release 1.2 from the RTL to GDS, made the metal-only ECO on the routed 1.2
top, ran ``signoff run --release`` at ``mrg_slice`` and then at
``mrg_top-eco``, built the hand-off package of 1.3, ran the netlist
benches, 1.2's scan description on the 1.3 netlist and the own checks of
the 1.3 top. The command took 94 minutes, and every step passed.

What changed since run R18
--------------------------

Release 1.3 is release 1.2 with the IDCODE's version field set to 3. The
patches in ``eco/`` change the IDCODE in a copy of the RTL package and the
value that the testbench expects; ``rtl/``, ``tb/`` and the flow are
release 1.2's. The ECO (specification, section Release 1.3, and run R19's
record) joins the spare OAI21 of group 14 to the capture logic of
``u_tap.dr_shift_q[28]`` and routes the six nets whose pins change, with
every other wire held. ``signoff.csv`` holds the figures of
``mrg_top-eco`` from R19's development build, which R20 had to match
within 2%.

Verdicts
--------

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       25 of 25 items passed, 263 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed

Both levels passed every release bar, with ``goals`` and ``record``
judged at both, and ``frozen`` and ``levels`` at the top. The frozen check
kept the base layers, placement, clock tree, ports, pins, pin order and
outline, and every layer from M1 to M9 and V1 to V8 but for the six nets
that its list names, which each matched a change. Its DRC sample (605 of
3,024 windows) held six windows over the ECO's nets, the same as in R19
(read from the windows' GDS files: together x 237.6 to 274.5 um, y 175.5
to 197.7 um). Every verdict line is in ``excerpts/r20_slice_signoff.txt`` and
``excerpts/r20_top_signoff.txt``, the own checks in
``excerpts/r20_own_checks.txt`` and the ECO steps, hand-off and netlist
benches in ``excerpts/r20_eco_handoff.txt``.

A rebuild that repeats
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run (SHA-256, first 20 digits)
     - R20
   * - ``mrg_slice.gds`` (releases 1.2 and 1.3)
     - R17, R18: ``b25c2622e3c006fbe4b5``
     - the same
   * - ``mrg_top.gds`` of release 1.2
     - R17, R18: ``0c44cc59def71962d536``
     - the same
   * - ``mrg_top.gds`` of release 1.3
     - R19 (development build): ``03e7f1e808323b2af18f``
     - the same

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Item
     - R20
   * - Changed compare points (``eco_patch.py``)
     - 1: the D input of ``u_tap.dr_shift_q[28]``
   * - Spare gates used
     - 1: ``spare_oai21_14`` (OAI21x1) of group 14 at (264.33, 183.33) um,
       19.9 um (Manhattan) from the register at (251.96, 190.89) um; A1 on
       ``_18932_`` (low only in Capture-DR with IDCODE selected), B on
       ``_18955_`` (the OA222 behind the old input), A2 left on the low tie
   * - Proof
     - 15,074 compare points equal on 2 x 4,096 fresh patterns; the
       rewired point proved equal to the patched synthesis by SAT; sign-off
       ``equiv`` and ``rtl`` passed
   * - Nets rerouted
     - 6: ``eco_spare_net_0_0`` (new, gate to register), ``_18932_`` and
       ``_18955_`` (one load more), ``_18956_`` (the old input, its load
       gone), ``spare_low_14`` and ``spare_high_14`` (one load less each)
   * - Frozen check
     - cells added 0, removed 0, resized 0, moved 0, nets rerouted 6;
       base layers, placement, clock tree, ports, pins, pin order and
       outline unchanged; every wire and via on M1 to M9 and V1 to V8
       unchanged but the six nets'
   * - Mask layers changed (``make eco-top-layers``)
     - M2 to M6 and V1 to V5, with XOR areas from 0.0019 um2 (V1) to
       0.4596 um2 (M5); M1 only in its via cells (XOR 0); no base layer, and
       not M7, M8, M9, V6, V7 or V8
   * - Bad inputs seen refused
     - a patch needing a register, gates out of reach, a moved spare, and
       a GDS with one moved cell (14 base layers named)

The spares left, by group and distance from the changed register (nearest
gate of each group):

.. list-table::
   :header-rows: 1

   * - Group
     - Distance
     - Free gates
   * - 14
     - 18.3 um
     - 7 (its OAI21 used)
   * - 29
     - 22.3 um
     - 8
   * - 13
     - 41.7 um
     - 8
   * - 44
     - 42.1 um
     - 8
   * - 28
     - 47.3 um
     - 8
   * - the other 58 groups
     - 65.8 um and more
     - 8 each

In all 503 of the top's 504 spare gates are free: 62 OAI21, 126
inverters and 63 of each other class. Five groups lie within 50 um of the
register and eleven within 100 um.

The pictures are those of run R19, which R20 drew again pixel for pixel
(``make eco-top-image``):

.. image:: img/r19_top_eco.png
   :width: 420

*The top of release 1.3: the slices in blue, the top's cells in grey, the
spare OAI21 in red (drawn 5 um wide) and the six rerouted nets in orange,
in the spine beside the TAP.*

.. image:: img/r19_top_eco_zoom.png
   :width: 420

*The same, 30 um around the gate and the register (x 222 to 294 um, y 153
to 221 um; the slice below in blue).*

Figures before and after
------------------------

Release 1.2's figures are run R18's. Every figure of 1.3 is R20's.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 (R18)
     - Release 1.3 (R20)
   * - Slice setup / hold (sign-off, SS / FF)
     - +34.1 / +18.8 ps
     - the same slice, +34.1 / +18.8 ps
   * - Top setup / hold (sign-off, slices by their views)
     - +101.7 / +11.1 ps
     - +101.7 / +11.1 ps
   * - Flat setup at SS / hold at FF, every mode (own check)
     - +39.0 / +7.7 ps
     - +39.0 / +7.7 ps
   * - Insertion delay SS / FF
     - 549.0 / 399.1 ps
     - 549.0 / 399.1 ps
   * - Skew SS / FF
     - 43.4 / 44.7 ps
     - 43.4 / 44.7 ps
   * - Total IR drop VDD / VSS
     - 2.37 / 2.35%
     - 2.368 / 2.348%
   * - Top IR at workload power (sign-off)
     - 1.53%
     - 1.53%
   * - Die power at the workload
     - 294.05 mW
     - 294.05 mW
   * - Top cell area, cells (routed)
     - 4,676.8 um2
     - 4,676.8 um2, no cell added
   * - Top wire length
     - 993,500 um
     - 993,549 um
   * - Top synthesized cells (the netlist that ``equiv`` compares)
     - 17,081
     - 17,595 (the patched RTL's synthesis)
   * - Scan chains, top
     - 70 of 811 to 958
     - the same chains
   * - Utilization of the slice, SLVT, hold buffers
     - 54.60%, 6.94% / 7.06%, 2.93% / 4.09%
     - the same
   * - IDCODE
     - 32'h2D5A0001
     - 32'h3D5A0001
   * - Coverage, mutants (top)
     - 99.8% / 99.5%, 100% / 95%
     - as R18, on the patched RTL (survivor 105 as before)
   * - Bench worst waits
     - 3,740 and 4,011 cycles
     - the same

The router's effect on the six nets shows in the wire length (49 um) and
in the changed register's own slack (below). No other figure moved.

The TAP's worst paths
---------------------

From sign-off's timing of ``mrg_top-eco``, the same in every mode:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.2 (R18)
     - 1.3 (R20)
   * - ``u_tap.dr_shift_q[28]`` setup at SS / FF
     - +19,378.6 / +19,681.9 ps
     - +19,299.3 / +19,646.0 ps
   * - ``u_tap.dr_shift_q[28]`` hold at SS / FF, from ``u_mbist_sync.u_fail_sync[20].stage2_q``
     - +84.0 / +34.9 ps
     - +146.3 / +63.2 ps
   * - TAP's worst hold at SS (``dr_shift_q[22]`` from itself)
     - +63.4 ps
     - +63.4 ps
   * - TAP's worst hold at FF (``dr_shift_q[2]`` from ``dr_shift_q[3]``)
     - +21.6 ps
     - +21.6 ps
   * - TAP's worst setup at SS / FF (recovery of ``ir_q[0]`` from ``trst_n``)
     - +615.0 / +772.9 ps
     - +615.0 / +772.9 ps

The ECO stage itself timed the paths through the spare gate on its
extracted wires at +19,278.9 ps of setup and +65.4 ps of hold.

Hand-off and netlist benches
----------------------------

The package of 1.3 holds the 1.2 slice and the 1.3 top, and its TAP
description gives IDCODE 32'h3D5A0001 (``tap_description: IR of 4 bits,
IDCODE 3D5A0001``). Every read-back check passed: the views (2 abstracts,
6 timing views), the SDCs of every mode at both levels, their two bad
inputs, and the TAP bench on the patched RTL, which passed on the package
and rejected a copy with another version. Every netlist bench passed on
the 1.3 netlists, with every bad input rejected; the top's MBIST bench
read 32'h3D5A0001 through the TAP from the final netlist, and its run
against the version before failed as it must (``FAIL IDCODE reads
3d5a0001, expected 2d5a0001``). The scan description traced from the 1.2
layout loaded and unloaded all 70 chains of the 1.3 netlist (``make
scan-sim-base-description``).

Own checks
----------

``make -k own-checks`` with the 1.3 top under check (``mrg_top-eco``),
after the input check had found every sign-off file, SPEF and slice view
to belong to the layouts under check: 90 items passed, none failed
(``excerpts/r20_own_checks.txt``). Flat timing, every mode:

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func     SS           39.0          0.0       36.0          0.0
   func     FF          238.6          0.0        7.7          0.0
   shift    SS          414.4          0.0       36.0          0.0
   shift    FF          647.4          0.0        7.7          0.0
   capture  SS           39.0          0.0       36.0          0.0
   capture  FF          238.6          0.0        7.7          0.0
   mbist    SS           39.0          0.0       36.0          0.0
   mbist    FF          238.6          0.0        7.7          0.0

Insertion delay 549.0 ps at SS and 399.1 ps at FF, skew 43.4 and 44.7 ps,
the slice's utilization 54.60%, SLVT 6.94% (slice) and 7.06% (top), hold
buffers 2.93% and 4.09%, every chain within its limits, and the total IR
drop 2.368% (VDD) and 2.348% (VSS).

What was not run
----------------

Dynamic IR drop, electromigration, SRAM timing beyond its typical view, an
independent BSDL parser, and silicon. Sign-off's DRC ran on a sample of
windows, as at 1.2. CI ran on a fresh clone afterwards (see the README).
