======================================================================
R29. Release 2.1: top laid out again, signed off from a clean checkout
======================================================================

Runs: a development layout of the 16-lane top with its taps' delay
buffers stopped at either corner (commit fb67fa3), then ``make PART=x16
signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12 HANDOFF_RUN=R29`` on a
fresh clone of fb67fa3 with an empty build folder (layouts at
``THREADS=8`` and ``SIDE_THREADS=6``). It started once run R28 had ended,
so that one sign-off ran at a time.

Cause
-----

Run R26's own clock check failed on the derivative's skew aim:

.. code-block:: text

   FAIL clock func/SS skew: 51.5 ps (at most 50) between scan_lockup_64_0/CLK at 525.7 and u_return_arbiter.held_beat_q[1963]$_DFFE_PP_/CLK at 577.2

A flat session at func/SS on run R25's layout with sign-off's parasitics,
grouping every register's clock arrival, put the slices' registers at
531.9 to 561.6 ps and the top's own registers in two groups: 1,861 at
525.7 to 541 ps (taps 0, 2 and 3) and the 3,102 of the return arbiter's
tap (tap 1) at 560 to 577.2 ps. The skew came from tap 1 running about
16 ps past the slices' latest registers.

After the top's tree, each tap takes delay buffers until its registers'
mean arrival at the fast corner is within half a buffer of the slices'
registers (``flow/mrg_top/cts_done.tcl``). The taps were balanced there
(301.0, 308.2, 302.3 and 305.5 ps against 305.3 ps), but at the slow
corner the same estimate put tap 1 at 463.4 ps against the slices'
445.4 ps and the other taps at 443.6 to 447.2 ps: tap 1's tree of 3,102
registers is the deepest, and it scales more between the corners than the
others do. Routing added another 14 to 17 ps to tap 1 over the other taps
at both corners (the flow's clock reports after the tree and after
routing).

Change
------

``CLOCK_TAP_SLOW = 1``, set for the 16-lane part only, stops a tap's delay
buffers also when its mean arrival at the slow corner comes within half a
buffer of the slices' registers there, so that no tap runs later than the
slices at either corner (commit fb67fa3). The 8-lane part's settings do
not set it; its top rebuilt at fb67fa3 from the tree on came out as run
R25's GDS (``47e1d0d7...``). On the 16-lane top, tap 1 now takes 7 delay
buffers instead of 8 and the other taps keep theirs:

.. code-block:: text

   top clock: slice pins at 262.6 ps, slice registers at 447.0 ps at the slow corner
   top clock: clock_tap_1_driver with 7 delay buffers, 3102 registers at 299.4 ps at the fast corner
   top clock: clock_tap_1_driver registers at 445.5 ps at the slow corner

The top was laid out again from its placement (the tree, routing and
finishing took 167 s at ``THREADS=6``). The flow's routed clock report
puts tap 1's registers at 506.3 to 514.9 ps at SS (518.7 to 530.1 ps
before) and the other taps at 476.3 to 494.9 ps. ``signoff run
signoff/mrg_top_x16.toml --only placement,parasitics,slack,power,routing
--record`` on it passed every item and renewed the record's figures of
``mrg_top_x16``: setup +68.5 ps, hold +18.1 ps, die power 332.605 mW, cell
area 4,915.11 um2 and wire length 1.0769e6 um. Flat sessions on its
parasitics read a skew of 40.2 ps at SS (a lockup latch,
``u_lockup_3[11].u_latch``, at 521.8 ps; a slice register at 562.1 ps) and
31.5 ps at FF, an insertion delay of 562.1 and 411.9 ps, setup +33.5 ps at
SS and hold +18.1 ps at FF. One attempt was made; it met the aim.

Sign-off from a clean checkout
------------------------------

The one make call built the slice and the top to GDS, signed off
``mrg_slice_x16`` beside the top's layout and ``mrg_top_x16`` beside the
hand-off package and the netlist benches, then ran the own checks. It
ended with ``signoff: every step passed`` after 5,268 s (the slice's
sign-off took about 26 minutes, the top's 54). The slice's GDS is release
2.0's and run R25's byte for byte (``c7f25054...``); the top's,
``541e1cfe...``, is the development layout's above byte for byte, so the
flat figures above are this run's as well. Its picture:

.. image:: img/r29_top_route_x16.png
   :width: 600

Global routing of the top ended with 1,662 tracks of overflow (at most 5
on an edge, on M2, M4 and M6 along the spine), as in earlier tops;
detailed routing ended with no violation.

Both levels passed every release bar, with ``levels`` (at the top),
``goals`` and ``record`` judged (``excerpts/r29_slice_signoff.txt``,
``excerpts/r29_top_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS mrg_slice_x16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top_x16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R26 (R25's top)
     - Run R29 (this top)
   * - Top setup / hold WNS (sign-off)
     - +55.1 / +17.9 ps
     - +68.5 / +18.1 ps
   * - Flat setup at SS / hold at FF (own check)
     - +30.1 / +16.8 ps
     - +33.5 / +18.1 ps
   * - Worst path from ``scan_en`` in shift mode, flat
     - +3,393.9 ps setup at SS, +16.8 ps hold at FF
     - +3,346.2 ps setup at SS, +22.3 ps hold at FF
   * - Insertion delay SS / FF (aim 580 ps at SS)
     - 577.2 / 416.4 ps
     - 562.1 / 411.9 ps
   * - Skew SS / FF (aim 50 ps)
     - 51.5 (missed) / 37.2 ps
     - 40.2 / 31.5 ps
   * - Top IR VDD / VSS at the workload (sign-off)
     - 1.24 / 1.38%
     - 1.24 / 1.38%
   * - IR drop, both levels summed, VDD / VSS
     - 2.37 / 2.11%
     - 2.37 / 2.11%
   * - Die power at the workload
     - 332.59 mW
     - 332.60 mW
   * - Top SLVT share / hold buffers
     - 8.60% / 6.98%
     - 8.03% / 7.15%

The earliest register at SS is the lockup latch ``u_lockup_3[11].u_latch``
(521.8 ps) and the latest a slice register,
``u_slice_5/u_intake.be_low_q[24]`` (562.1 ps). The top's own registers
on taps 0, 2 and 3 now set the early end, about 10 ps ahead of the
slices' earliest; the return arbiter's tap sits within the slices' span.
The flat hold margin at FF, +18.1 ps at
``u_mbist_sync.u_request_sync.stage2_q``, keeps the derivative's aim of
10 ps. The top's hold buffers grew to 7.15% of its cell area, under the
8% target.

Own checks (``excerpts/r29_own_checks.txt``): every target met, including
the derivative's aims (setup at least +20 ps, hold at least +10 ps,
insertion at most 580 ps, skew at most 50 ps); the longest top chain holds
960 flops, and the stale inputs and the ``scan_en`` bad input were
refused.

The hand-off package (its manifest names run R29 and commit fb67fa3,
clean) and every netlist bench passed; the TAP reads 32'h2D5A1001 from the
final netlist and the bench rejects another version
(``excerpts/r29_handoff_netlist.txt``). The sign-off bench's runs took
37.4 s at the top and 36.0 s at the slice; coverage 99.8% of lines and
99.3% of branches at the top, mutants 100% and 95% (control).

Not run here: ``make release`` as one call for both parts, and the 8-lane
part's sign-off at fb67fa3 (run R28 signed it off at 38d7ca3; its top
rebuilt at fb67fa3 came out byte for byte).
