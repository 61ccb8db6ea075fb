==============================================================================
R30. Releases 1.4 and 2.1 signed off by one release call from a clean checkout
==============================================================================

Run: ``make release HANDOFF_RUN=R30`` on a fresh clone of commit 49e8ccf
with an empty build folder, layouts at ``THREADS=8`` (slices) and
``SIDE_THREADS=6`` (tops), sign-off runs at ``-j 8``. The one make call
ran the derivative's sign-off of both levels beside the 8-lane part's
layouts, then the 8-lane part's sign-off of both levels beside the
derivative's own checks, then the 8-lane part's own checks, under the
release bars throughout. It ended with ``release: both parts passed``
after 14,587 s (4 h 3 min). Commit 49e8ccf holds the design sources, flow and
settings of commit fb67fa3; the commits between them change documents and
run records only.

All four GDS came out byte for byte as those of runs R28 and R29:

.. code-block:: text

   c7f25054b9c58f2a17cb81092e7cd7bba536b2917936abc1b3e505a350ba6ca8  build/x16/mrg_slice/final/mrg_slice.gds
   541e1cfe9c4ed1d7d36124d5b87ef43aa23d503b277e60ab156a5b3dc17b4368  build/x16/mrg_top/final/mrg_top.gds
   b25c2622e3c006fbe4b53d7fbc9d998f8f063bafcdedd279924165477023a655  build/mrg_slice/final/mrg_slice.gds
   47e1d0d74d343f23f32f21af038ff5abecb931716ff56b2d2d05f46992ce537b  build/mrg_top/final/mrg_top.gds

The pictures of both routed tops came out byte for byte as
``img/r29_top_route_x16.png`` and ``img/r25_top_route_x8.png``.

The derivative
--------------

Both levels gave SIGNOFF PASS under the release bars
(``excerpts/r30_slice_signoff.txt``, ``excerpts/r30_top_signoff.txt``),
the slice's run taking 38 minutes and the top's 90:

.. code-block:: text

   SIGNOFF PASS mrg_slice_x16: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrg_top_x16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their ``lock`` item was not applicable: when these two runs started, the
specification's locked limits were not beside the clone, so sign-off
compared nothing (runs R28 and R29 compared them and passed). They were
put beside it once the derivative's top run had ended, before the 8-lane
part's runs started, which compared them and passed. ``signoff run
signoff/mrg_slice_x16.toml --only lock`` and the same at
``mrg_top_x16``, each with its own output folder, then passed on the same
checkout (2 of 2 items each). So within the one release call the
derivative's limits were not compared with the lock; those two later runs
compared them, on the same files.

Every figure that the record compares equals run R29's (slice setup
+26.3 ps, hold +27.7 ps; top setup +68.5 ps, hold +18.1 ps; die power
332.60 mW), and so do the top's IR items (1.2359% on VDD, 1.3786% on VSS).
The own checks' lines equal run R29's line for line
(``excerpts/r30_own_checks.txt``): flat +33.5 ps setup at SS and
+18.1 ps hold at FF, insertion 562.1 ps at SS, skew 40.2 ps at SS and
31.5 ps at FF, within the derivative's aims. The hand-off package (its
manifest names run R30 and commit 49e8ccf) and every netlist bench
passed, with the lines of run R29 but for the run's name and times
(``excerpts/r30_handoff_netlist.txt``).

At the derivative's top, sign-off's bench check noted ``the runs took
41 s in all; over 40 s makes gatesim and mutants slow``; the slice's
check gave no such note. The 8-lane part's layouts and sign-off runs ran
beside these runs, and run R29 (37.4 s at the top) had none beside it.

The 8-lane part
---------------

Both levels gave SIGNOFF PASS under the release bars with the lock
compared, the slice's run taking 35 minutes and the top's 73:

.. code-block:: text

   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that the record compares equals run R28's (slice setup
+34.1 ps, hold +18.8 ps; top setup +82.2 ps, hold +9.8 ps; die power
296.58 mW), and so do the top's IR items (1.5484% on VDD, 10.8 mV at
``u_slice_3``, against 1.6%; 1.3924% on VSS). The own checks' lines equal
run R28's line for line: flat +39.0 ps setup at SS and +6.0 ps hold at
FF, insertion 575.9 ps and skew 41.4 ps at SS. The hand-off package (its
manifest names run R30 and commit 49e8ccf) and every netlist bench passed,
with the lines of run R28 but for the run's name and times; the TAP reads
32'h4D5A0001 from the final netlist. Sign-off's bench checks gave no note
of the runs' time at either level.

What was not run
----------------

The derivative's ``lock`` item inside the release call (above), and a
timed netlist simulation of the MBIST start against ``rst_n``.

CI (``.ci/run`` with only ``PATH`` and an empty home folder) ran on
another fresh clone of 49e8ccf beside this run, during the derivative's
own checks and the 8-lane slice's sign-off: 14 of 14 steps passed in
931 s.
