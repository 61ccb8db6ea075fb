================================================================
R26. Sign-off of release 2.1 under the release bars
================================================================

Run: on the development build of run R25 in the development checkout,
``signoff run signoff/mrg_slice_x16.toml -j 12 --release`` at commit
1f739b3 (34 minutes), ``signoff run signoff/mrg_top_x16.toml --only power
--record`` once the slice's report stood (the top counts each slice at
its own run's power), then ``signoff run signoff/mrg_top_x16.toml -j 12
--release`` at commit 00f8f33 (58 minutes), ``make PART=x16 handoff
netlist-tests HANDOFF_RUN=R26`` beside it, and ``make PART=x16
signoff-checks``. These are the steps of ``make PART=x16 signoff``, run
one at a time so that the top's power could be recorded between them.
Commits after 00f8f33 change only documents and run records. ``make
release`` from an empty build folder was not run.

Both levels passed every release bar, with ``levels``, ``goals`` and
``record`` judged (``excerpts/r26_slice_signoff.txt``,
``excerpts/r26_top_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS mrg_slice_x16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top_x16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R24)
     - Release 2.1 (R26)
   * - Top setup / hold WNS (sign-off)
     - +63.5 / +18.6 ps
     - +55.1 / +17.9 ps
   * - Flat setup at SS / hold at FF (own check)
     - +33.5 / +18.6 ps
     - +30.1 / +16.8 ps
   * - Worst path from ``scan_en`` in shift mode, flat
     - not timed
     - +3,393.9 ps setup at SS, +16.8 ps hold at FF
   * - Insertion delay SS / FF
     - 556.3 / 403.5 ps
     - 577.2 / 416.4 ps
   * - Skew SS / FF
     - 39.4 / 28.3 ps
     - 51.5 (aim 50, missed) / 37.2 ps
   * - Top IR VDD / VSS (sign-off)
     - 1.19 / 1.32%
     - 1.24 / 1.38%
   * - Die power at the workload
     - 319.60 mW
     - 332.59 mW
   * - Write interval x LANES
     - 1,520 (old window)
     - 1,590.4 (steady state)
   * - Top hold buffers
     - 6.46%
     - 6.98%

The worst path from ``scan_en`` at SS runs from the port through its
buffer tree to the test enable of ``u_slice_3/u_hash_gate.u_icg``, with
the pin's input delay at 5,000 ps of the 10,000 ps shift period; at FF
its worst hold path ends on an SE pin of the fabric request buffer.

Own checks: every one passed but the clock check, whose derivative aim of
50 ps of skew the new top misses at SS by 1.5 ps (the latest register is
``u_return_arbiter.held_beat_q[1963]`` at 577.2 ps, the earliest
``scan_lockup_64_0`` at 525.7 ps). The limit is 100 ps. The stale inputs
and the ``scan_en`` bad input were refused
(``excerpts/r26_own_checks.txt``). The hand-off package (its manifest
names commit 8806ec8 as dirty, since the top's power record was being
written into ``runs/signoff.csv`` meanwhile) and every netlist bench
passed; the TAP reads 32'h2D5A1001 from the final netlist and the bench
rejects version 3 (``excerpts/r26_handoff_netlist.txt``).

The 8-lane part's hand-off package and netlist benches ran on R25's
layouts as well and passed (32'h4D5A0001 from the final netlist), but its
whole sign-off runs and own checks were not run.
