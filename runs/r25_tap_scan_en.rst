====================================================================
R25. Development build of releases 1.4 and 2.1
====================================================================

Run: on a new machine with an empty build folder, ``make PART=x16
slice-final slice-views`` and ``make PART=x8 slice-final slice-views`` at
eight threads, then ``make PART=x16 top-final top-final-image top-views``
and ``make PART=x8 top-final top-final-image top-views`` at six, all at
commit 59c4a2d (the TAP mend and ``scan_en`` free in shift mode). No later
commit changes an input of these layouts. Partial sign-off runs followed
(``signoff run --only ...``, each with its own ``--out``), first to judge
the new constraints and then, with ``--record``, to write the figures
that the release runs compare (commits c023913 to 00f8f33).

What changed
------------

Releases 1.3 and 2.0 registered the TAP's MBIST start command on the rising
edge of ``tck`` that leaves Update-DR, half a ``tck`` period after
IEEE 1149.1 updates a data register. A start whose Update-DR fell 13 to 9
``clk`` edges before the rise of ``rst_n`` then crossed into the core after
the reset, ran, and cleared the keys written after the reset, where the
interface's table says the command is dropped. The TAP now takes the start
command and the instruction on the falling edge of ``tck``. The new test
``mbist_rst_n`` (run ``mbist``) places the falling edge in Update-DR at
r - 8, r - 5, r + 5 and r + 60; on the TAP of 2fa3ec3 it fails on both
parts with 26 errors, and it passes on the mended RTL.

Every mode's constraints held ``scan_en`` by case analysis, so no path
from the pin was timed against its budget. Shift mode now leaves it free,
with its input delay at half the shift period (5,000 ps).

The workload run averaged 19 completion intervals, which read 191 and 95
cycles where the steady state gives 198 and 99. It now measures the
steady state (198.0 at 8 lanes, 99.4 at 16 lanes).

Layouts
-------

Both slices came out byte for byte as the signed-off ones, since neither
their RTL nor their flow changed. The tops are new layouts of the same
floorplans with the flow settings of releases 1.3 and 2.0.

.. list-table::
   :header-rows: 1

   * - Layout
     - GDS (sha256, first 16)
     - Flow's final setup / hold WNS
   * - 8-lane slice
     - b25c2622e3c006fb (as R20)
     - as R20
   * - 16-lane slice
     - c7f25054b9c58f2a (as R24)
     - as R24
   * - 8-lane top
     - 47e1d0d74d343f23 (new)
     - +69.1 / +14.0 ps
   * - 16-lane top
     - bb7a492d705d2671 (new)
     - +47.6 / +18.0 ps

.. image:: img/r25_top_route_x16.png
   :width: 420

.. image:: img/r25_top_route_x8.png
   :width: 420

*The routed tops of releases 2.1 (first) and 1.4 as density maps.*

Partial sign-off runs
---------------------

``crossings`` failed at ``mrg_top_x16`` in shift mode. With ``scan_en``
free, the reset bypass from ``rst_n`` to the reset registers is timed in
shift mode, and the configuration listed that crossing for capture only:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 86 s
           fail unlisted/shift: 10 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_reset_ctrl.u_rst_sync.stage1_q (clk).

Both tops' configurations now list it for capture and shift, and
``crossings`` passed at ``mrg_top`` (12 of 12). ``slack``, ``electrical``,
``exceptions``, ``constrained`` and ``sdc`` passed at ``mrg_slice_x16``
and ``slack``, ``routing``, ``exceptions`` and ``constrained`` at
``mrg_top``, ``mrg_slice`` and ``mrg_top_x16``. One run's ``routing``
check at ``mrg_slice_x16`` was killed by the kernel for lack of memory,
with six sign-off runs side by side; the slice's wire length stands as
recorded, since its layout is R24's.

The worst shift setup path of ``mrg_slice_x16`` has 4,573.7 ps at SS,
against 26.3 ps in the at-speed modes. A flat session of the 16-lane die
in shift mode at SS, with the flow's parasitics, read the worst path from
``scan_en`` at +3,338.0 ps setup (to ``u_slice_3/u_link_write``'s SE pin)
and +43.6 ps hold (to the fabric request buffer), through the port
buffer and the repair tree; the release run gives these figures from
sign-off's parasitics.

Figures that moved
------------------

The record check holds a run's main figures within 2% of
``runs/signoff.csv``. These moved beyond it and were written anew with
``--record`` in partial runs: each slice's timed endpoints (68,274 to
75,935 at 8 lanes, 68,338 to 76,007 at 16 lanes) and exceptions (8 to 7),
both from the shift mode; every level's bench figures (the workload window
ends at 15,824 and 14,409 ns); the slices' power at the new workload
(35.50 to 35.83 mW, 38.60 to 40.21 mW); and the new tops' figures
(``mrg_top``: setup +82.2 ps, hold +9.8 ps, 17,600 cells, 84,339 timed
endpoints; ``mrg_top_x16``: setup +55.1 ps, hold +17.9 ps, 17,596 cells,
power 332.59 mW). The power of ``mrg_top`` was not written again, since
its check needs the 8-lane slice's whole run; it stays at 294.05 mW.

Not run
-------

The 8-lane part's whole sign-off (``mrg_slice``, ``mrg_top``) under the
release bars, its hand-off package, netlist benches and own checks, and
``make release`` from an empty build folder. A clone at another path
rebuilds every stage, because the stamps hold the absolute path of the
flow configurations and routed-repair hooks.

CI
--

``.ci/run`` on a fresh clone of commit bedd765 (build inputs as
00f8f33 but for the records) in an environment with only ``PATH`` and an
empty home folder, beside the partial runs: 12 of 12 steps passed in
997 s.
