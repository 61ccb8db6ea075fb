==============================
R11. Release 1.0 build
==============================

Run: ``make release THREADS=8 HANDOFF_RUN=R11`` on a fresh clone of commit
357f133, with an empty build folder and an empty home folder. The target
refuses a build folder that is not empty or a checkout with changes, and
runs ``make signoff`` with ``signoff run --release`` at each level, so that
nothing may be open and the record check compares the run with
``runs/signoff.csv`` as run R10 wrote it. Commit 357f133 differs from
R10's commit 7a2ea2b only in that file and in documents. The whole command
took 113 minutes, and every step passed.

Verdicts
--------

::

   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

At both levels ``record`` was judged and passed, so every main figure lies
within 2% of run R10's. ``levels`` and ``goals`` were judged at the top.
The verdict lines of every check are in ``excerpts/r11_slice_signoff.txt``
and ``excerpts/r11_top_signoff.txt``.

A rebuild that repeats
----------------------

The GDS of both levels came out byte for byte as in run R10, although both
were built from scratch in another clone:

.. list-table::
   :header-rows: 1

   * - File
     - R10 (SHA-256, first 20 digits)
     - R11
   * - ``mrg_slice.gds``
     - b7cb3e54604c65facfd3
     - b7cb3e54604c65facfd3
   * - ``mrg_top.gds``
     - cfad4a5a5cb7b375512d
     - cfad4a5a5cb7b375512d

The timing, power and area figures are therefore those of run R10, whose
record gives them by mode with the worst paths.

Other steps
-----------

The hand-off package was written and read back (every check passed), the
TAP bench passed on the RTL, and the netlist benches gave the expected
result on every good and bad input: scan load and unload of all 16 slice
and 70 top chains, the four-state reset check and MBIST with a fault, at
both levels. The own checks passed with the figures of run R10: flat setup
+27.3 ps at SS and hold +9.8 ps at FF, insertion delay 576.4 ps at SS,
skew 49.1 ps, and IR drop of both levels VDD 2.40% and VSS 2.22% at 1.25
times the higher power. Their lines are in ``excerpts/r11_own_checks.txt``
and ``excerpts/r11_netlist_handoff.txt``.

Not run
-------

No ``[[fault]]`` of the project's own is listed, so ``faults`` is N/A. The
kit has no antenna rules and no LVS deck (the lvs check traces the GDS's
metal to the cells' pins). Dynamic IR drop, electromigration and timing of
the SRAM from anything but its typical view were not run.
