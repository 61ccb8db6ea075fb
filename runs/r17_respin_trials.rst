====================================================
R17. Trials and development build of release 1.2
====================================================

Run R17 laid out the folded RTL of release 1.2 at both levels. It began
with trials on the slice, each judged at global routing and routed where
it looked right, and ended with a development build of both levels from
the chosen settings (commit 0b4a704 for the layout, 8 threads for the
slice and 6 for the top, as ``make release`` runs them), signed off without
the release bars. The sign-off of that build renewed ``signoff.csv`` with
``--record``.

Before the first trial, the area of the slice was split by class at 1.0
and 1.1 (``area_1v0_1v1.rst``, from the databases of run R16). It showed
that the folded RTL synthesizes 33 um2 larger than 1.0's and that the
spares, at 0.4% of cell area, sat well under the 1% aim, so 1.2 would land
near 54.8% unless the repairs of the layout shrank. Of those, the timing
repair class was the largest (592.5 um2 at 1.0), and 483.8 um2 of it came
from timing-driven placement, which keeps the buffers that it sizes on
wires before the tree.

Trials on the slice
-------------------

Figures are the flow's own on extracted wires (setup at SS, hold at FF).
Utilization is the own check's.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 24

   * - Trial
     - Change from 1.0's settings
     - Global route
     - Routed
     - Setup / hold (ps)
   * - a
     - spares every 12.5 um
     - 55.06%
     - not routed
     - +14.8 / +20.0 at global route
   * - b
     - as a, placement keeps no repairs (``GPL_KEEP_OVERFLOW = 0``)
     - 54.86%
     - 54.86%
     - +39.8 / +18.2
   * - c
     - as b, with 1.0's spares (every 20 um)
     - 54.66%
     - 54.66%
     - +18.4 / +15.8
   * - d
     - as c, slack given to area (``set_opt_config -spend_slack 1``) and
       25 ps of setup margin in every repair
     - 54.78%
     - 54.78%
     - +48.0 / +14.5
   * - e
     - as b, spares every 13 um, routed repair with 25 ps of setup and
       ``-recover``
     - 54.80%
     - 54.80%
     - +30.7 / +17.0
   * - chosen
     - as e, spares every 14 um
     - 54.72%
     - 54.60%
     - +37.9 / +12.7

Trial a, 1.0's settings on the new RTL, was over the 55% tolerance at
global route. Without the placement's own repairs (b), the repair after
placement fixed 921 slew and 50 capacitance violations with 2,172 buffers,
and the tree's repair did the rest on placed wires, for 53 um2 less and
more setup slack. The congestion of b was higher (overflow 448 at the
end of global routing against 105 in a), but every trial routed with no
router fault.

Trials b and c differ only in the spares, yet their worst setup paths
differ by 21 ps, so a margin carried through every repair (d) bought slack
with 31 um2 of area. The routed repair of e keeps 25 ps for the flat die,
where the slice's worst path reads 5 to 7 ps worse, and gives slack beyond
that back for area. The chosen build keeps e and places the spares every
14 um (92 groups, 0.9% of cell area), where 13 um gave 1.1%.

The top took 1.0's settings with its spares every 19.33 um across the
spine: 63 groups (1.12% of the placed standard cells) against 42 at 1.0.

Development build
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Sign-off (no release bars)
     - SIGNOFF PASS, 28 passed
     - see the release build, run R18
   * - Setup WNS at SS, every mode (sign-off)
     - +34.1 ps
     - see R18
   * - Hold WNS at FF, every mode (sign-off)
     - +18.8 ps
     - see R18
   * - Clock latency and skew (sign-off)
     - 184 ps and 25 ps
     - see R18
   * - Power at the workload (sign-off)
     - 35.50 mW
     - see R18
   * - Utilization (own check)
     - 54.60%
     - not a target
   * - Hand-off package and netlist benches
     - passed
     - passed

The flat checks first ran on the flow's parasitics, before sign-off had
extracted any: setup +29.7 ps at SS, hold +12.3 ps at FF, insertion delay
534.7 ps at SS and skew 41.1 ps. With the top's sign-off parasitics, hold
fell to +8.2 ps (at ``u_fabric_if.u_req_buffer.entry0_q[267]``), insertion
delay rose to 549.7 ps and skew to 43.1 ps. The slice still read the
flow's parasitics in that run: a rebuild of the slice's final files, after
its sign-off had extracted them, had left sign-off's views older than the
flow's netlist, and the checks pass over an older view. Run R18 gives the
figures on both levels' sign-off parasitics.

The top's sign-off of the development build ran with the slice's power of
35.50 mW in its configuration, and both levels' figures went into
``signoff.csv`` with ``--record``. Release 1.0's and 1.1's rows of the
file are gone, since those levels are no longer built from this tree.

What was not run
----------------

Trials were not repeated at other thread counts or seeds, so the spread of
the worst setup path between trials b and c (21 ps) is the only measure of
the noise. No trial changed the hold margins.
