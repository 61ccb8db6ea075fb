==============================================
R08. Top sign-off, flat timing and own checks
==============================================

Runs: ``make top-final top-views``, ``signoff run signoff/mrg_top.toml -j 12
--record``, ``signoff run signoff/mrg_top.toml --only power,ir``, ``make
netlist-tests`` and the own checks (``make check-timing check-clock
check-layout check-ir``) on the layout of commit a92b5b2, with the slice
of run R07. These are the first whole sign-off runs of the top, and the RTL
is frozen at this commit.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Seen
     - Cause
     - Fix
   * - The own chain check: top chains of up to 1,018 flops, over the
       limit of 1,000
     - The second hash unit raised the slice to 7,634 scan flops, and
       15 slice chains hold 509 each
     - 16 chains a slice (477 and 478 flops), 70 top chains
   * - Global routing stopped with overflow on M2, M4 and M6 in the spine
       (GRT-0116)
     - Only the spine's horizontal layers carry signals east and west:
       2,138 nets crossed the middle of the die on 2,273 tracks at 50 um
     - Spine of 58 um, die 716.256 x 413.910 um
   * - ``electrical``: ``trst_n`` met a TAP register with no buffer
     - Timed global placement split the port's loads after the flow had
       buffered it
     - Ports buffered after global placement, and every port buffer kept
   * - The own cell check: 28.2% of the top's cells SLVT, over 28%
     - The tool buffered the 7,483 ports with SLVT BUFx3, and they were
       then kept as they were
     - RVT port buffers
   * - ``structure``: 88 latches not listed, ``crossings``: the MBIST
       synchronizers, ``rst_n`` and ``trst_n`` not listed
     - The top's configuration had no entries for them
     - ``[[allow]]`` for the lockup latches, ``[[crossing]]`` entries with
       their reasons
   * - ``ir`` passed at 0.35% with a total power of 10.3 mW
     - The slices' timing views carry no power, so the top drew only its
       own cells
     - ``power.macro_mw`` gives each slice its own run's 34.85 mW; the total
       is then 289 mW
   * - ``ir``: VSS dropped 1.70% against 1.6% (VDD 1.59%), worst at
       ``u_slice_6``
     - One M7 pair every 10.8 um joins the mesh to the slices' M6 pins
     - One M7 pair every 5.4 um: VDD 1.51%, VSS 1.35%

Results
-------

The top's die is 716.256 x 413.910 um (296,466 um2). The flow's own
figures after routing were +30.7 ps of setup at SS and +12.7 ps of hold at
FF, with 2,378 hold buffers (4.0% of the top's cell area).

Sign-off: SIGNOFF FAIL, 27 checks passed and two failed, both on
bookkeeping. ``ir`` failed only on the pending row for the earlier grid's
VSS drop, which was removed a minute after the run had read the list; the
run of ``power`` and ``ir`` alone then passed. ``levels`` failed because the
slice's GDS had been streamed again after its own run, from the same
database (the DEF is unchanged) with a new date in its header, so its hash
no longer matches the slice's report. DRC found nothing beyond the stock
rules' markers in 4,060 s.

::

    PASS  slack        84 of 84 items passed, 607 s
    FAIL  ir           2 of 3 items passed, 1032 s
            fail pending/drop/VSS: nothing fails under the pending row
            mrg_top:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 4060 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mrg_slice: no run of its own has judged this GDS
    SIGNOFF FAIL mrg_top (not signed off): 27 passed; failed: ir, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Top setup WNS, slices by their views (SS)
     - +36.4 ps
     - 0
   * - Top hold WNS (FF)
     - +10.7 ps
     - 0
   * - Top static IR drop at workload power (289 mW)
     - VDD 1.51%, VSS 1.35%
     - 1.6%
   * - Flat setup WNS, every mode (SS)
     - +30.9 ps (func, capture, mbist)
     - 0
   * - Flat hold WNS, every mode (FF)
     - +3.1 ps, a channel input into ``u_slice_0``
     - 0
   * - Insertion delay from the corner pin
     - 562.7 ps (SS), 401.9 ps (FF)
     - 590 ps
   * - Skew over every register of the die
     - 42.7 ps (SS), 28.1 ps (FF)
     - 100 ps
   * - IR drop of both levels at 1.25 times the higher power
     - VDD 2.40%, VSS 2.15% (full load 289 mW, shift 177 mW)
     - 3%
   * - SLVT share, hold-buffer area (top)
     - 9.7%, 4.0%
     - 28%, 8%
   * - Longest top chain
     - 956 flops
     - 1,000
   * - Channels
     - 10.368 um
     - 12 um

The netlist benches passed on both final netlists: the scan load and
unload of all 70 top chains (811 to 956 flops, 88 lockup latches) and all
16 slice chains, the four-state check that no control output is unknown
after reset, and MBIST with a stuck bit, each also failing on its bad
input. The own checks' logs are in ``build/checks``.

The IR figures rest on each slice's power from its own sign-off run and on
the SRAM's typical-only view, so they are estimates. Flat hold at FF has
3.1 ps to spare, on a channel input into a slice, where the flat sessions
take the port budget from the mean arrival over every register of the die.

