=====================================
R24. Release build of release 2.0
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R24`` on a fresh clone of commit 19d5139, with an empty build
folder and an empty home folder. The target ran the derivative's whole
sign-off (``make PART=x16 signoff SIGNOFF_FLAGS=--release``) beside the
8-lane part's rebuild (``make PART=x8 x8-rebuild``). CI ran beside it for
its first 19 minutes. The command took 101 minutes and ended with
``release: both parts passed``.

Derivative
----------

Both GDS files are those of run R23, byte for byte (slice ``c7f25054...``,
top ``a6e2455d...``).

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrg_slice_x16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top_x16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every release bar, with ``goals`` and ``record``
judged against run R23's recorded figures, and ``levels`` at the top. The
verdict lines are in ``excerpts/r24_slice_signoff.txt`` and
``excerpts/r24_top_signoff.txt``. Its figures are R23's (the record check
holds them within 2%): slice setup +26.3 ps at SS and hold +27.7 ps at FF,
top +63.5 ps and +18.6 ps, top IR 1.19% (VDD) and 1.32% (VSS), die power
319.60 mW.

The hand-off package (run R24, commit 19d5139) passed every read-back
check, with the TAP bench reading IDCODE 32'h1D5A1001 and rejecting the
description of another version. Every netlist bench passed, each bad input
rejected: scan load and unload of 16 slice chains and 70 top chains, the
four-state reset, MBIST with faults, and the TAP reading 32'h1D5A1001 from
the final netlist (``excerpts/r24_handoff_x8.txt``).

Every own check passed, with R23's figures, and every stale input was
refused (``excerpts/r24_own_checks.txt``): insertion delay 556.3 ps at SS
and 403.5 ps at FF, skew 39.4 and 28.3 ps, flat setup +33.5 ps at SS and
flat hold +18.6 ps at FF in every mode, routed slice utilization 54.33%,
and the IR drop of both levels 2.293% (VDD) and 2.041% (VSS).

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func     SS           33.5          0.0       51.0          0.0
   func     FF          226.3          0.0       18.6          0.0
   shift    SS          253.4          0.0       51.0          0.0
   shift    FF          585.9          0.0       18.6          0.0
   capture  SS           33.5          0.0       51.0          0.0
   capture  FF          226.3          0.0       18.6          0.0
   mbist    SS           33.5          0.0       51.0          0.0
   mbist    FF          226.3          0.0       18.6          0.0

The worst paths, the clock tree's latest pins, power by group and the
slice's area by class are those of run R23 (``r23_x16_respin.rst``), whose
GDS files R24 repeated byte for byte.

8-lane part
-----------

The rebuild of the 8-lane part's slice, 1.2 top and 1.3 top gave the nine
files of ``signoff/x8_signed.sha256`` (GDS, final and synthesized
netlists of each) byte for byte, and its testbench passed at
``mrg_slice`` and ``mrg_top-eco`` (``x8-rebuild: every step passed``), so
run R20's sign-off of release 1.3 stands.

.. code-block:: text

   x8-rebuild: checksums against signoff/x8_signed.sha256
   x8-rebuild: every file equals the signed-off build's
   SIGNOFF PARTIAL mrg_slice (not signed off): 3 passed; not run: ...
   SIGNOFF PARTIAL mrg_top-eco (not signed off): 3 passed; not run: ...
   x8-rebuild: every step passed

Not run
-------

Dynamic IR, EM, SRAM timing beyond its typical view, an independent BSDL
parser and a longer workload run were not run; sign-off's DRC ran on its
sample of windows.
