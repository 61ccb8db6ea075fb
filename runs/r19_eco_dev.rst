=====================================================
R19. Development build of release 1.3 (metal-only ECO)
=====================================================

Run: the metal-only ECO of release 1.3 on the development build of release
1.2 (run R17, whose GDS files equal run R18's: slice ``b25c2622...``, top
``0c44cc59...``), with the sources of commits 8603611 to bd4f8de, then
``signoff run signoff/mrg_top_eco.toml -j 10 --record``, the hand-off
package, the netlist benches and the own checks of the 1.3 top. The slice's
sign-off of run R17 stood for the slice, whose GDS and views did not change.

Decided here: the ECO uses one spare OAI21 and routes six nets with every
other wire held; the frozen check names every metal and via layer; the
figures of ``mrg_top-eco`` in ``signoff.csv``.

The change
----------

``make eco-top-patch`` synthesized the patched top (17,603 cells) and
simulated it against the routed 1.2 netlist: 26,048 nets paired, one
compare point changed (the D input of ``u_tap.dr_shift_q[28]``), behind
two new cells, an OA332 and an OAI21. No spare group holds an OA332.

``make eco-top-spares`` then searched 23 distinct nets within three levels
of the old point's fan-in and the patch's inputs, and found two one-gate
realizations. It took the nearer:

.. code-block:: text

   ECO spares: 504 free spare gates in 63 groups
   ECO spares: u_tap.dr_shift_q[28]$_DFFE_PP_/D: 23 distinct input nets within 3 levels
   ECO spares: u_tap.dr_shift_q[28]$_DFFE_PP_/D from 1 spare gates of group 14, at most 19.9 um away:
     spare_oai21_14 OAI21x1_ASAP7_75t_R A1=_18932_ B=_18955_ -> eco_spare_net_0_0
   ECO spares: 15074 compare points equal on 2 x 4096 fresh patterns
   ECO spares: 1 rewired points proved equal to the new netlist
   ECO spares: 1 spare gates used, 1 nets created, 6 nets touched

``_18932_`` is low only in Capture-DR with IDCODE selected, and ``_18955_``
is the OA222 whose inverse was the register's old input, so the gate gives
the old value or 1 in that state. A2 stays on the group's low tie.

Routing: two trials
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Nets whose DEF wiring changed
     - Router violations
   * - 1
     - wires of the six touched nets removed, incremental global route,
       detailed route of the whole top
     - 7: the six and ``net11352``, whose M6 jog between x = 264.8 and
       266.0 um the router took out
     - 2 after the first iteration, 0 after the fourth
   * - 2 (kept)
     - every other routed net held as a special net for the route (47,455
       nets, 943,150 shapes), its own wire put back afterwards
     - 6
     - 0 after the first iteration

Trial 2's stage took 1.5 minutes from the start database to the merged
GDS. Its GDS (``03e7f1e808323b2af18f``) came out the same in three more
builds of the stage, the last after its timing was moved onto extracted
wires. The touched nets on those wires: the capture net 8.5 fF of wire
(6.7 fF before), the OA222's output 5.0 fF (0.1 fF), the new net 5.0 fF.
The stage timed the paths through the gate at 19,278.9 ps of setup and
65.4 ps of hold.

.. image:: img/r19_top_eco.png
   :width: 420

*The top of release 1.3 in run R19: the slices in blue, the top's cells in
grey, the spare OAI21 in red (drawn 5 um wide) and the six rerouted nets
in orange, in the spine beside the TAP. Drawn by ``make eco-top-image``.*

.. image:: img/r19_top_eco_zoom.png
   :width: 420

*The same, 30 um around the gate and the register (x 222 to 294 um, y 153
to 221 um; the slice below in blue).*

Frozen check
------------

``signoff run --only frozen`` with the table as first written (layers M8,
M9, V7, V8): 11 of 11 items passed, 0 cells added, removed, resized or
moved, 6 nets rerouted. A trial configuration that named every metal and
via layer (M1 to M9, V1 to V8) failed on M1 to M6 and V1 to V5, naming only
the six nets, for example:

.. code-block:: text

   fail layer/M6: 2 changes: _18955_ (VIA56 new at 257.244 190.032), eco_spare_net_0_0 (VIA56 new at 255.132 184.016)

With those six nets under ``except`` it passed every layer, with a note of
the changes that the list allows on each. ``signoff/mrg_top_eco.toml`` now
holds that table, so a later build that moves any other wire fails.

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 247 s
   PASS  slack        84 of 84 items passed, 344 s
   PASS  drc          3 of 3 items passed, 4806 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrg_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 80 minutes at 10 threads. Its figures equal release 1.2's top
(run R17) but for the synthesized cells (17,595 from the patched RTL,
against 17,081) and the wire (993,549 um, 49 um more): setup +101.7 ps,
hold +11.1 ps, power 294.05 mW. Its DRC sample held six windows over the
ECO's nets (together x 237.6 to 274.5 um, y 175.5 to 197.7 um, read from
the windows' GDS files).

The TAP's worst paths, the same in every mode, from sign-off's timing:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.2 (R17)
     - 1.3 (R19)
   * - ``u_tap.dr_shift_q[28]`` setup at SS / FF
     - +19,378.6 / +19,681.9 ps
     - +19,299.3 / +19,646.0 ps
   * - ``u_tap.dr_shift_q[28]`` hold at SS / FF (from ``u_fail_sync[20]``)
     - +84.0 / +34.9 ps
     - +146.3 / +63.2 ps
   * - TAP's worst hold at FF (``dr_shift_q[2]`` from ``dr_shift_q[3]``)
     - +21.6 ps
     - +21.6 ps
   * - TAP's worst setup (recovery of ``ir_q[0]`` from ``trst_n``) at SS
     - +615.0 ps
     - +615.0 ps

Hand-off, netlist benches and bad inputs
----------------------------------------

``make handoff netlist-tests scan-sim-base-description`` on the 1.3 top:
every read-back check of the package passed, the TAP description gives
version 0011, and the TAP bench on the patched RTL passed on it and
rejected a copy with another version. Every netlist bench passed and every
bad input was rejected; ``mbist_mrg_top_other_idcode`` failed as it must,
with ``FAIL IDCODE reads 3d5a0001, expected 2d5a0001``. The scan
description traced from the 1.2 layout loaded and unloaded all 70 chains
of the 1.3 netlist, and the descriptions of 1.2 and 1.3 hold the same
``chains``, ``off_chain``, ``shift`` and ``capture`` entries.

``make eco-top-layers``: M1 to M6 and V1 to V5 changed, all allowed; M1
only in its via cells (no change of merged area). ``make
eco-top-layers-test`` and ``make eco-bad-inputs`` saw every bad input
refused (see *Checks beyond sign-off*).

Own checks on the 1.3 top
-------------------------

``make -k own-checks CHECK_TOP_NAME=mrg_top-eco CHECK_TOP_FINAL=build/eco/mrg_top/final
TOP_CHAIN_LIST=...`` (as ``make signoff`` runs them), reading both levels'
sign-off parasitics after the input check had found that they belong to
the layouts under check: 90 items passed, none failed. Every figure equals
release 1.2's (run R18):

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
   PASS clock func/SS insertion: 549.0 ps (at most 590) ...
   PASS clock func/SS skew: 43.4 ps (at most 100) ...
   PASS clock func/FF insertion: 399.1 ps (at most 590) ...
   PASS clock func/FF skew: 44.7 ps (at most 100) ...
   PASS IR drop VDD: 2.368% summed over slice, top (at most 3.0%)
   PASS IR drop VSS: 2.348% summed over slice, top (at most 3.0%)

What was not run
----------------

The slice's sign-off was not run again here (its GDS is R17's); the
release build, run R20, runs it. CI ran separately (see the README).
