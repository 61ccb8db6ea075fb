=====================================
R22. Release build of release 2.0
=====================================

Run: ``make release THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
HANDOFF_RUN=R22`` on a fresh clone of commit 8564bd3, with an empty build
folder and an empty home folder. The target ran the derivative's whole
sign-off (``make PART=x16 signoff SIGNOFF_FLAGS=--release``) beside the
8-lane part's rebuild (``make PART=x8 x8-rebuild``). The command took
82 minutes and ended with ``release: a part failed``: the
derivative's own checks missed the insertion delay limit and the flat hold
aim, as in run R21, and the 8-lane part's checksum step could not write
its list (a path fault, mended in commit 1e2d13f; see below).

Derivative
----------

Both GDS files are those of run R21, byte for byte (slice ``8b7e981b...``,
top ``73a03ce5...``).

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrg_slice_x16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top_x16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every release bar, with ``goals`` and ``record``
judged, and ``levels`` at the top. The verdict lines are in
``excerpts/r22_slice_signoff.txt`` and ``excerpts/r22_top_signoff.txt``.

The hand-off package passed every read-back check (views, every mode's
SDC at both levels with their two bad inputs, and the TAP bench with
IDCODE 32'h1D5A1001). Every netlist bench passed, each bad input rejected:
scan load and unload of 16 slice chains and 70 top chains, the four-state
reset, MBIST with faults, and the TAP reading 32'h1D5A1001 from the final
netlist (``excerpts/r22_handoff_x8.txt``).

The own checks and the stale-input cases gave run R21's results
(``excerpts/r22_own_checks.txt``): every item passed but the flat hold at
FF in each mode (2.9 ps against the derivative's 10 ps aim, on
``scan_in[69]`` into ``u_fabric_if.u_req_buffer.entry1_q[31]``'s scan input)
and the insertion delay at SS in each mode (632.2 ps against the 580 ps
aim and the 590 ps limit, at ``u_distributor.u_middle.entry0_q[121]``).
Setup at SS is +44.7 ps, skew 49.0 ps (SS) and 46.4 ps (FF), insertion at
FF 472.6 ps, and the IR drop of both levels 2.220% (VDD) and 2.405% (VSS).

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func     SS           44.7          0.0       27.3          0.0
   func     FF          247.5          0.0        2.9          0.0
   shift    SS          230.5          0.0       27.3          0.0
   shift    FF          538.4          0.0        2.9          0.0
   capture  SS           44.7          0.0       27.3          0.0
   capture  FF          247.5          0.0        2.9          0.0
   mbist    SS           44.7          0.0       27.3          0.0
   mbist    FF          247.5          0.0        2.9          0.0

Worst paths (functional mode; the other modes give the same or larger
slack):

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack
     - Path
   * - Slice setup, SS
     - +24.8 ps
     - ``rst_n`` to ``u_hazard_table.wr_valid_q``
   * - Slice hold, FF
     - +25.5 ps
     - ``u_round_unit.state_q[219]`` to ``g_line[1].u_line_proc.tweak_q[94]`` (scan input)
   * - Top setup, SS (slices by their views)
     - +47.5 ps
     - ``u_return_arbiter.held_q[0]`` to ``u_fabric_if.u_rsp_buffer.entry0_q[170]``
   * - Top hold, FF
     - +6.0 ps
     - ``scan_in[69]`` to ``u_fabric_if.u_req_buffer.entry1_q[31]`` (scan input)
   * - Flat setup, SS
     - +44.7 ps
     - endpoint ``u_slice_7/u_round_unit.state_q[44]``
   * - Flat hold, FF
     - +2.9 ps
     - endpoint ``u_fabric_if.u_req_buffer.entry1_q[31]`` (scan input)

The latest clock pins: ``u_distributor.u_middle.entry0_q[121]`` at 632.2 ps
(SS) and ``u_slice_5/u_mac_ctrl.word_q[15]`` at 472.6 ps (FF); the earliest
at SS ``u_slice_7/g_line[0].u_line_proc.key_q[94]`` at 583.2 ps.

8-lane part
-----------

The rebuild made the 8-lane slice, the 1.2 top and the 1.3 top again at
eight and six threads. Its comparison step failed without comparing: the
recipe wrote the list of the rebuild's checksums from inside the build
folder to the relative sign-off folder ``build/signoff``, which does not
exist there (``cannot create build/signoff/x8_built.sha256: Directory
nonexistent``), and the comparison then had no list. The same checksums,
checked on R22's build folder with ``sha256sum -c`` against
``signoff/x8_signed.sha256``, matched for all nine files (the GDS and final
netlist of the slice, the 1.2 top and the 1.3 top, and the three
synthesized netlists). Commit 1e2d13f writes the list by absolute path and
says so when it can't be written; ``make PART=x8 THREADS=8 SIDE_THREADS=6
x8-rebuild`` on a fresh clone of commit 92c5198 (12.5 minutes) then found
every file equal to the signed-off build's and passed every step
(``x8-rebuild: every file equals the signed-off build's``).

The testbench passed at ``mrg_slice`` and at ``mrg_top-eco`` (lock,
design and bench), with R20's figures: write interval 191 cycles, lanes 8,
workload waits 594 and 647 cycles.

What was not run
----------------

Dynamic IR drop, electromigration, SRAM timing beyond its typical view, an
independent BSDL parser, and silicon. Sign-off's DRC ran on a sample of
windows. The 8-lane part was not signed off again, since its sources,
netlists and GDS are those of run R20.
