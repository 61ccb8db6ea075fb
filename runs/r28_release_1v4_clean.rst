================================================================
R28. Release 1.4 signed off from a clean checkout
================================================================

Run: ``make PART=x8 signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=R28`` on a
fresh clone of commit 38d7ca3 with an empty build folder, layouts at
``THREADS=8`` (slice) and ``SIDE_THREADS=6`` (top), sign-off runs at
``-j 8``. The one make call built the slice and the top to GDS, signed
off ``mrg_slice`` beside the top's layout and ``mrg_top`` beside the
hand-off package and the netlist benches, then ran the own checks. It
ended with ``signoff: every step passed`` after 7,535 s (the slice's
sign-off took about 23 minutes, the top's 86, of which DRC's windows took
the most).

Both GDS came out byte for byte as those of runs R25 and R27
(``mrg_slice.gds`` ``b25c2622...``, ``mrg_top.gds`` ``47e1d0d7...``), and
so did the picture of the routed top, ``img/r25_top_route_x8.png``.

Both levels passed every release bar, with ``levels`` (at the top),
``goals`` and ``record`` judged (``excerpts/r28_slice_signoff.txt``,
``excerpts/r28_top_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS mrg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mrg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that the record compares equals run R27's: slice setup
+34.1 ps and hold +18.8 ps, top setup +82.2 ps and hold +9.8 ps, die power
296.58 mW with each slice at 35.83 mW, top cell area 4,722 um2. The top's
IR drop is 1.5484% on VDD (10.8 mV at ``u_slice_3``, limit 1.6%) and
1.3924% on VSS.

Own checks (``excerpts/r28_own_checks.txt``): every target met, with the
figures of run R27. Flat timing +39.0 ps setup at SS and +6.0 ps hold at
FF (``u_slice_0/u_hazard_table.vic_addr_q[13]``); the worst path from
``scan_en`` in shift mode +3,542.7 ps setup at SS and +19.4 ps hold at FF;
insertion delay 575.9 ps at SS and 420.8 ps at FF, skew 41.4 and 40.0 ps;
SLVT 6.94% (slice) and 7.57% (top), hold buffers 2.93% and 4.36%; longest
top chain 958 flops; IR drop summed over both levels 2.388% (VDD) and
2.363% (VSS). The stale inputs and the ``scan_en`` bad input were refused.

The hand-off package (its manifest names run R28 and commit 38d7ca3,
clean) and every netlist bench passed; the TAP reads 32'h4D5A0001 from the
final netlist and the bench rejects another version
(``excerpts/r28_handoff_netlist.txt``).

The sign-off bench's runs took 43.3 s in all at the top (34.7 s at the
slice), over the 40 s that sign-off's note asks for; coverage 99.8% of
lines and 99.5% of branches at the top, mutants 100% and 95% (control).

After this run, commit fb67fa3 changed the top's tree hook for the
derivative, behind a setting that the 8-lane part does not set. At that
commit the development build's 8-lane top, rebuilt from the tree on, came
out as ``47e1d0d7...`` again.
