====
Runs
====

One row for each run that decided something. Slack is at SS with the
mode's worst figure, hold at FF. Each record names its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Global-route overflow
     - DRC markers
     - Cell area
   * - `R01 <r01_first_synthesis.rst>`_
     - slice
     - synthesis at 16 and 8 lanes
     - met by estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,520 um2 (8 lanes, macros included)
   * - `R02 <r02_slice_placement.rst>`_
     - slice
     - placement
     - +30.4 ps (ideal clock)
     - 0
     - not timed
     - not run
     - not run
     - 53% of the core
   * - `R03 <r03_top_placement.rst>`_
     - top
     - placement
     - -448.5 ps before, +81.0 ps after (ideal clock)
     - -148.3 ns before, 0 after
     - not timed
     - not run
     - not run
     - not recorded
   * - `R04 <r04_slice_route.rst>`_
     - slice
     - GDS and whole sign-off, SIGNOFF FAIL (gatesim)
     - +49.3 ps
     - 0
     - +8.2 ps
     - 77 edges over by one track
     - 0
     - 7,709 um2 of cells, 54.4%
   * - `R05 <r05_slice_signoff.rst>`_
     - slice
     - whole sign-off, SIGNOFF PASS
     - +49.3 ps
     - 0
     - +8.2 ps
     - as R04
     - 0
     - 7,709 um2 of cells, 54.4%

   * - `R06 <r06_top_route.rst>`_
     - top
     - clock tree, route, GDS; sign-off timing and layout groups
     - +10.3 ps (flow)
     - 0
     - +13.9 ps (flow)
     - not recorded
     - not run
     - 2,913 hold buffers
   * - `R07 <r07_slice_second_hash.rst>`_
     - slice
     - second hash key, 16 chains, whole sign-off, SIGNOFF PASS
     - +37.1 ps
     - 0
     - +14.6 ps
     - 105 edges over by one track
     - 0
     - 8,146 um2 of cells, 54.2%
   * - `R08 <r08_top_signoff.rst>`_
     - top
     - whole sign-off (SIGNOFF FAIL on ir and levels, bookkeeping only), flat timing, own checks
     - +36.4 ps
     - 0
     - +10.7 ps
     - 1,071 edges over their adjusted capacity, all with free tracks
     - 0
     - 4,840 um2 of cells

   * - `R09 <r09_slice_ports_outline.rst>`_
     - slice
     - whole sign-off after the C11 change, SIGNOFF FAIL (electrical, goals); stopped before the top
     - as slack check, all 72 items passed
     - 0
     - as slack check
     - not recorded
     - 0
     - 8,265 um2 of cells

   * - `R10 <r10_closure.rst>`_
     - slice and top
     - both levels from a fresh clone, SIGNOFF PASS at each, netlist benches, hand-off and own checks pass
     - slice +33.7 ps, top +75.1 ps, flat +27.3 ps
     - 0
     - slice +18.7 ps, top +12.3 ps, flat +9.8 ps
     - slice 26 and top 1,460 edges over their adjusted capacity, none short of tracks
     - 0
     - slice 8,290 um2, top 4,802 um2

   * - `R11 <r11_release.rst>`_
     - slice and top
     - release 1.0: make release from a fresh clone, SIGNOFF PASS under --release at each, record judged; GDS identical to R10
     - as R10
     - 0
     - as R10
     - as R10
     - 0
     - as R10
   * - `R12 <r12_eco.rst>`_
     - slice ECO (release 1.1)
     - ECO routed, sign-off stopped after FAIL (equiv, rtl: four new flops on gated clock leaves)
     - +6.8 ps by the router's extraction; sign-off's slack check passed in every mode
     - 0
     - +17.7 ps by the router's extraction; passed at sign-off
     - 0 router faults after two rounds of rerouting
     - not reached
     - 5,772 cells added
   * - `R13 <r13_eco.rst>`_
     - slice ECO (release 1.1)
     - whole sign-off, SIGNOFF PASS (recording run)
     - +24.9 ps
     - 0
     - +18.8 ps
     - 0 router faults after two rounds of rerouting
     - 0
     - 8,821.9 um2 of cells, 5,425 cells added
   * - `R14 <r14_release.rst>`_
     - release build of release 1.1, both ECO levels
     - slice SIGNOFF PASS under the release bars; top SIGNOFF FAIL on frozen alone (a tool row); own checks failed on the slice's utilization
     - slice +24.9 ps, top +66.5 ps, flat +20.0 ps
     - 0
     - slice +18.8 ps, top +8.0 ps, flat +3.3 ps
     - 0
     - 0
     - as R13, GDS of every level the same
   * - `R15 <r15_function.rst>`_
     - function checks of release 1.1 with the new order tests (commit 0a3ddba)
     - bench, coverage and mutants at both ECO levels passed (recording run); top mutants 100% and 95%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `R16 <r16_release.rst>`_
     - release build of release 1.1 with the top's own ECO (commit f78e281)
     - SIGNOFF PASS under the release bars at both ECO levels; own checks failed on the slice's utilization
     - slice +24.9 ps, top +66.5 ps, flat +20.0 ps
     - 0
     - slice +18.8 ps, top +8.0 ps, flat +3.3 ps
     - 0
     - 0
     - slice as R13; top 4,802.5 um2, 4 cells added
   * - `R17 <r17_respin_trials.rst>`_
     - trials and development build of release 1.2, the folded RTL laid out anew (layout of commit 0b4a704)
     - both levels SIGNOFF PASS without the release bars (recording run); hand-off, netlist benches and flat checks passed
     - slice +34.1 ps, top +101.7 ps
     - 0
     - slice +18.8 ps, top +11.1 ps
     - slice 296
     - 0
     - slice 8,320.5 um2 (54.60%), top 4,676.8 um2
   * - `R18 <r18_release.rst>`_
     - release build of release 1.2 (commit 40571ff)
     - SIGNOFF PASS under the release bars at both levels; hand-off, netlist benches and every own check passed
     - slice +34.1 ps, top +101.7 ps, flat +39.0 ps
     - 0
     - slice +18.8 ps, top +11.1 ps, flat +7.7 ps
     - slice 296
     - 0
     - as R17, GDS of both levels the same

   * - `R19 <r19_eco_dev.rst>`_
     - metal-only ECO of release 1.3 on the development build of 1.2 (sources of commits 8603611 to bd4f8de)
     - ``mrg_top-eco`` SIGNOFF PASS without the release bars (recording run); frozen: 0 cells added, removed, resized or moved, 6 nets rerouted; hand-off and netlist benches passed
     - top +101.7 ps
     - 0
     - top +11.1 ps
     - n/a (six nets routed, the rest held)
     - 0 router violations
     - top 4,676.8 um2, as 1.2

   * - `R20 <r20_release.rst>`_
     - release build of release 1.3 (commit bd4f8de)
     - SIGNOFF PASS under the release bars at ``mrg_slice`` and ``mrg_top-eco``; frozen: 0 cells added, removed, resized or moved, 6 nets rerouted; hand-off, netlist benches and every own check passed
     - slice +34.1 ps, top +101.7 ps, flat +39.0 ps
     - 0
     - slice +18.8 ps, top +11.1 ps, flat +7.7 ps
     - n/a (six nets routed, the rest held)
     - 0
     - as R18 and R19; GDS of both 1.2 levels as R18, 1.3 top as R19

   * - `R21 <r21_x16_dev.rst>`_
     - development build of release 2.0, the 16-lane derivative (sources of commit 8564bd3)
     - SIGNOFF PASS at ``mrg_slice_x16`` and ``mrg_top_x16`` without the release bars (recording runs); own checks: 82 passed, 8 failed (insertion delay at SS, flat hold at FF)
     - slice +24.8 ps, top +47.5 ps, flat +44.7 ps
     - 0
     - slice +25.5 ps, top +6.0 ps, flat +2.9 ps
     - top 2,004 tracks, not removed; the router cleared them
     - 0
     - slice 8,902.4 um2, top 4,805.5 um2

   * - `R22 <r22_release.rst>`_
     - release build of release 2.0 (commit 8564bd3)
     - SIGNOFF PASS under the release bars at ``mrg_slice_x16`` and ``mrg_top_x16``; hand-off and netlist benches passed; own checks miss the insertion delay and the flat hold aim, as R21; the 8-lane part's nine files equal R20's
     - slice +24.8 ps, top +47.5 ps, flat +44.7 ps
     - 0
     - slice +25.5 ps, top +6.0 ps, flat +2.9 ps
     - as R21
     - 0
     - as R21; GDS of both levels as R21
   * - `R23 <r23_x16_respin.rst>`_
     - development build of release 2.0, second layout (slice of commit 4d06150, top of commit 1eb0fa2)
     - SIGNOFF PASS at ``mrg_slice_x16`` and ``mrg_top_x16`` (recorded); every own check passes: insertion 556.3 ps, flat hold +18.6 ps; slice sized for 54%, top tree with a buffer for each arm, top mesh at 10 um
     - slice +26.3 ps, top +63.5 ps, flat +33.5 ps
     - 0
     - slice +27.7 ps, top +18.6 ps, flat +18.6 ps
     - slice 343 tracks, top 1,413 tracks, not removed; the router cleared them
     - 0
     - slice 8,921.2 um2, top 4,874.5 um2
   * - `R24 <r24_release.rst>`_
     - release build of release 2.0 (commit 19d5139)
     - SIGNOFF PASS under the release bars at ``mrg_slice_x16`` and ``mrg_top_x16``; hand-off, netlist benches and every own check passed; the 8-lane part's nine files equal R20's
     - as R23
     - 0
     - as R23
     - as R23
     - 0
     - as R23; GDS of both levels as R23
   * - `R25 <r25_tap_scan_en.rst>`_
     - both parts, both levels (development build of 1.4 and 2.1)
     - GDS; partial sign-off runs with ``--record``; ``crossings`` missed in shift mode at the top, mended
     - slice +26.3 ps (16 lanes), top +82.2 ps (8 lanes) and +55.1 ps (16 lanes)
     - 0
     - top +9.8 ps (8 lanes), +17.9 ps (16 lanes)
     - not read
     - 0
     - slices as R20 and R24; tops 4,722 and 4,901.5 um2
   * - `R26 <r26_release_2v1.rst>`_
     - 16-lane part, both levels (release 2.1 on R25's build)
     - SIGNOFF PASS under the release bars at ``mrg_slice_x16`` and ``mrg_top_x16``; hand-off and netlist benches passed; own checks passed but the skew aim (51.5 ps against 50)
     - slice +26.3 ps, top +55.1 ps, flat +30.1 ps
     - 0
     - slice +27.7 ps, top +17.9 ps, flat +16.8 ps
     - as R25
     - 0
     - as R25
   * - `R27 <r27_release_1v4.rst>`_
     - 8-lane part, both levels (release 1.4 on R25's build)
     - SIGNOFF PASS under the release bars at ``mrg_slice`` and ``mrg_top``; hand-off, netlist benches and every own check passed; both parts' layouts rebuilt byte for byte in another checkout
     - slice +34.1 ps, top +82.2 ps, flat +39.0 ps
     - 0
     - slice +18.8 ps, top +9.8 ps, flat +6.0 ps
     - as R25
     - 0
     - as R25
   * - `R28 <r28_release_1v4_clean.rst>`_
     - 8-lane part, both levels (release 1.4 from a clean checkout)
     - ``make PART=x8 signoff`` under the release bars on a fresh clone of 38d7ca3: SIGNOFF PASS at ``mrg_slice`` and ``mrg_top``; hand-off, netlist benches and every own check passed; GDS as R25
     - slice +34.1 ps, top +82.2 ps, flat +39.0 ps
     - 0
     - slice +18.8 ps, top +9.8 ps, flat +6.0 ps
     - as R25
     - 0
     - as R25
   * - `R29 <r29_release_2v1.rst>`_
     - 16-lane top laid out again (taps stopped at either corner); 16-lane part, both levels (release 2.1 from a clean checkout)
     - ``make PART=x16 signoff`` under the release bars on a fresh clone of fb67fa3: SIGNOFF PASS at ``mrg_slice_x16`` and ``mrg_top_x16``; hand-off, netlist benches and every own check passed, skew 40.2 ps at SS against the aim of 50
     - slice +26.3 ps, top +68.5 ps, flat +33.5 ps
     - 0
     - slice +27.7 ps, top +18.1 ps, flat +18.1 ps
     - 1,662 tracks at global route (at most 5 on an edge); detailed routing 0 violations
     - 0
     - slice as R24; top 4,915.1 um2
   * - `R30 <r30_release.rst>`_
     - both parts, all four levels (releases 1.4 and 2.1 by one release call from a clean checkout)
     - ``make release`` on a fresh clone of 49e8ccf: SIGNOFF PASS at ``mrg_slice``, ``mrg_top``, ``mrg_slice_x16`` and ``mrg_top_x16`` (the last two without the lock compared, which ``--only lock`` then passed); hand-off, netlist benches and every own check passed; all four GDS as R28 and R29
     - as R28 and R29
     - 0
     - as R28 and R29
     - as R28 and R29
     - 0
     - as R28 and R29

``signoff.csv`` holds the figures of the recorded sign-off runs, which the
sign-off command's record check compares later runs against: both levels
of both parts as written in run R25 (partial runs with ``--record``), with
the power of ``mrg_top`` from run R27, the layout, timing and power
figures of ``mrg_top_x16`` from run R29's development layout, and the figures that those runs did
not cover kept from runs R17, R20 and R23, and ``mrg_top-eco``
from run R19, a level that is now outside the build.
