================================================================
R27. Sign-off of release 1.4 under the release bars
================================================================

Run: on the development build of run R25 in the development checkout,
``signoff run signoff/mrg_slice.toml -j 12 --release`` at commit 8768e0e
(26 minutes), ``signoff run signoff/mrg_top.toml --only power --record``
once the slice's report stood (the top counts each slice at its own run's
power), then ``signoff run signoff/mrg_top.toml -j 12 --release`` at
commit 9bb598d (about an hour), ``make PART=x8 handoff netlist-tests
HANDOFF_RUN=R27`` beside it, and ``make PART=x8 signoff-checks``. These
are the steps of ``make PART=x8 signoff``, run one at a time so that the
top's power could be recorded between them. Commit 9bb598d adds only that
record to the sources of run R25's layouts. ``make release`` from an empty
build folder was not run.

The layouts are run R25's, whose pictures are ``img/r25_top_route_x8.png``
and ``img/r25_top_route_x16.png``.

Both levels passed every release bar, with ``levels`` (at the top),
``goals`` and ``record`` judged (``excerpts/r27_slice_signoff.txt``,
``excerpts/r27_top_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power run: figures: power_mw=296.58
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The die's power at the workload is 296.58 mW with each slice at its run's
35.83 mW (release 1.3 recorded 294.05 mW with the workload's old window),
and was written to the record before the top's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R20)
     - Release 1.4 (R27)
   * - Slice setup / hold WNS (sign-off)
     - +34.1 / +18.8 ps
     - +34.1 / +18.8 ps (the same GDS)
   * - Top setup / hold WNS (sign-off)
     - +101.7 / +11.1 ps
     - +82.2 / +9.8 ps
   * - Flat setup at SS / hold at FF (own check)
     - +39.0 / +7.7 ps
     - +39.0 / +6.0 ps
   * - Worst path from ``scan_en`` in shift mode, flat
     - not timed
     - +3,542.7 ps setup at SS, +19.4 ps hold at FF
   * - Insertion delay SS / FF
     - 549.0 / 399.1 ps
     - 575.9 / 420.8 ps
   * - Skew SS / FF
     - 43.4 / 44.7 ps
     - 41.4 / 40.0 ps
   * - IR drop, both levels summed, VDD / VSS
     - 2.37 / 2.35%
     - 2.39 / 2.36%
   * - Top IR VDD / VSS at the workload (sign-off)
     - 1.53% (worst rail)
     - 1.55 / 1.39%
   * - Die power at the workload
     - 294.05 mW
     - 296.58 mW
   * - Top SLVT share / hold buffers
     - 7.06% / 4.09%
     - 7.57% / 4.36%
   * - Coverage, lines / branches (top)
     - 99.8 / 99.5%
     - 99.8 / 99.5%
   * - Mutants, all / control (top)
     - 100 / 95%
     - 100 / 95%

The top's IR drop on VDD, 1.55% against the limit of 1.6%, sits at
``u_slice_3`` (10.8 mV) and leaves 0.05 points. The worst path from
``scan_en`` at SS runs to the test enable of ``u_slice_3/u_round_gate.u_icg``
with the pin's input delay at 5,000 ps of the 10,000 ps shift period. The
flat hold margin at FF, +6.0 ps at
``u_slice_0/u_hazard_table.vic_addr_q[13]``, is the smallest of either
part; the 8-lane part has no hold aim.

Own checks: every one passed, including the stale inputs and the
``scan_en`` bad input, which were refused (``excerpts/r27_own_checks.txt``).
The hand-off package (its manifest names run R27 and commit 9bb598d) and
every netlist bench passed; the TAP reads 32'h4D5A0001 from the final
netlist and the bench rejects another version
(``excerpts/r27_handoff_netlist.txt``). The survivors of the mutants check
are the slice's 22 and 99 and the top's 105, as in run R20.

Rebuild in another checkout
---------------------------

Beside these runs, a checkout of commit 6608b08 at another path, whose
content stamps name each file from the project's root, built both parts'
slices and tops from an empty build folder with ``make PART=x8 layouts``
and ``make PART=x16 layouts`` (``THREADS=8``, tops at 6). Every GDS came
out byte for byte as run R25's (``b25c2622...`` and ``47e1d0d7...`` at 8
lanes, ``c7f25054...`` and ``bb7a492d...`` at 16 lanes), and so did the
views, and every stamp equals that of the development build once its
absolute paths are cut to the project's root. A second ``make PART=x8
layouts`` there rebuilt no stage. The sign-off runs were not repeated on
that build.

MBIST start inside the window around the rise of rst_n
-------------------------------------------------------

After the sign-off runs, the testbench gained the test
``mbist_rst_window`` (commit ca1c33b): a start command whose falling
``tck`` edge in Update-DR lands at every ``clk`` edge from r - 4 to r + 4,
where *Partial-write merge block interface*, section MBIST against rst_n,
lets the command run once or be dropped. Each trial passes when every
slice ran exactly once or none did, and the key written after the reset
is in the state that the outcome allows. ``make mbist-rst-window`` runs it
with ``mbist_rst_n`` in the simulator with ``tck`` started at 3.7 ns and
at 3.2 ns (each edge 0.2 ns after and 0.3 ns before a rising ``clk``
edge). At both parts and both phases:

.. code-block:: text

   mbist_rst_window: outcomes: r-4 dropped, r-3 dropped, r-2 dropped, r-1 dropped, r+0 dropped, r+1 ran once, r+2 ran once, r+3 ran once, r+4 ran once

A copy of the RTL whose reset release reaches slices 4 to 7 two cycles
late failed at r + 1 ("MBIST_STATUS done 0f fail 00000000, expected done
00 or ff and no fail bit") at both phases, while ``mbist_rst_n``,
``reset_core`` and ``reset_all`` passed on it. The runs are RTL
simulations without delays, so the phase only moves which ``clk`` edge
follows each ``tck`` edge. The sign-off runs above used the testbench
from before this test. On the new testbench, CI at commit 5d95ed9 ran the
sign-off bench of both parts' slices and tops again, and every run passed
(``lock,design,bench`` at 8 lanes, with ``coverage`` and ``mutants`` at 16).
