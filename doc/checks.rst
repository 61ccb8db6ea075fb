======================
Checks beyond sign-off
======================

The sign-off command judges each level on its own, with the slice as a
hardened block under the top. The project's own checks cover the targets
that it leaves out: flat timing of the whole die, the die's clock insertion
delay and skew, the slice outline, the channels between slices, the SLVT
share, the hold-buffer area, the scan chains, and the IR drop of both levels
at the specification's power. Each check prints its figures as it runs and
exits non-zero on a miss, and also when an input, a report section or a
figure is missing or can't be read.

You run them all with ``make own-checks`` (or ``make check-targets``)
once both levels have a sign-off run, and ``make signoff`` runs them last. ``make check-timing``, ``check-clock``, ``check-layout`` and
``check-ir`` run one group each, and the output goes to ``build/checks``.
They check the layouts of ``mrg_slice`` and ``mrg_top`` and their sign-off
runs.
The checks read the netlists and the SPEF of each corner that sign-off
extracted. Where a level has no sign-off run yet, they read the flow's final
netlist and SPEF, and that one SPEF then serves every corner. Every input can
be set on the make command line (``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF_SS`` and so on). Before the top is routed,
``CHECK_TOP=placed`` times the placed top, with the top's own wires estimated
from the placement, and ``FLAT_CLOCKS=ideal`` times it with ideal clocks.

Flat timing
-----------

One session links the top's netlist with the slice netlist under each of
the eight instances, reads each slice's parasitics into its instance and
then the top's own, and reads the top's constraints of one mode with the
clock trees as built. Each mode (func, shift, capture, mbist) is timed at SS
and at FF in a session of its own, eight sessions in all, and a negative
setup or hold slack in any of them fails.

The top's at-speed modes false-path the paths into the slices' ``scan_in``
pins. In the flat design these are hierarchical pins, and the timer takes
no hierarchical pin as a start or end point: it warns that no path can end
(or start) at them and drops the exception. The script therefore gives each
such ``-to`` or ``-from`` list again as ``-through`` on the same pins, which
holds the same paths. Without this, the scan paths through the slices are
timed at 1.0 GHz in func mode, and setup fails by 718 ps at SS. The paths
from the slices' ``scan_out`` pins to the lockup latches have no exception
and are timed here as in sign-off. With them timed, the func, capture and
mbist sessions on run R11's layouts (commit c5aeb47) gave the same worst
slacks as run R11.

The slice's own constraints are not read whole. Its derate of the SRAM's
typical-only timing view is applied to every SRAM of the die as written. Its
case values on ``scan_en`` and ``test_mode`` must arrive from the top's
ports, and the script checks at every slice that they do. Its clock,
uncertainty and OCV derate repeat the top's. Its port delays, driving cells
and loads give way to the real paths of the top, so the slice's port
budgets are not judged here. Note also that the top's port delays are taken
from the mean clock arrival over every register of the die, where the top's
own sign-off takes only the top's registers.

Clock insertion delay and skew
------------------------------

The same sessions read the late arrival of the ``clk`` rising edge at every
register clock pin and every SRAM clock pin of the die, from the ideal edge
at the ``clk`` port (the port's driving cell included).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - Pins
     - Limit
   * - Insertion delay
     - the latest arrival over every flop, lockup latch and SRAM clock pin
     - at most 590 ps, at each corner
   * - Skew
     - latest minus earliest arrival over every flop and lockup latch;
       SRAMs (clocked early on purpose) and clock gates are left out
     - at most 100 ps, at each corner

Measured this way inside one slice of the flat die, the skew between the
mean of early and late arrivals is 24.4 ps, which is the slice's own
sign-off figure. No mode sets ``set_max_transition -clock_path``, so the
slew at the clock-tree pins is not held to a limit, and the check says so.
If a mode sets one, the sessions read the slew at every pin of the clock
network and fail where one is over.

Layout targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Target
     - How it is measured
     - Limit
   * - Slice utilization
     - standard cells (taps, fillers and decaps left out) and SRAMs over
       the core area, from the slice's final DEF; the outline must be a
       rectangle
     - 53%, within 2 points
   * - Channels
     - gap between each two slices that stand side by side in a row of the
       top's final DEF; the spine between the rows is reported only
     - at most 12 um
   * - SLVT share
     - standard cells of SLVT over all standard cells of the level. Taps,
       fillers and decaps are left out, because they have no function and
       are all RVT, so they would lower the share
     - at most 28%
   * - Hold buffers
     - area of the cells that the hold repair names ``hold<N>`` over the
       standard-cell area of the level; each must be a buffer
     - under 8%
   * - Scan chains
     - each chain is traced in the netlist from its ``scan_in`` port through
       buffers, inverters and lockup latches, and at the top through each
       slice it enters; every scan flop must be on a chain, and the
       stitch's own listing must agree
     - top chains at most 1,000 flops; slice chains within one flop

IR drop at the specification's power
-------------------------------------

Sign-off measures each level's static drop at its workload power. The
specification asks for at most 3% per rail at 1.25 times the higher of the
full-load and the shift power, with the two levels' drops added. The check
scales each level's drop, rail by rail, by

    1.25 x max(full-load power, shift power) / power at sign-off

and fails where the sum of both levels is over 3% on a rail. The full-load
power is the workload power that sign-off reports for the level. The shift
power comes from one flat session at the typical corner in shift mode, with
``clk`` at 100 MHz, every scan flop's output changing in half the cycles and
``duty`` 0.5 (as random scan data would), the ``scan_in`` ports likewise and
every other input still. The timer carries this activity through the logic,
without glitches. Each SRAM counts 2 mW, as the specification takes it, in
place of its Liberty power. The slice takes its heaviest instance. The top
takes the whole die when its workload power covers the slices' (at least
eight times the slice's), and its own cells otherwise.

The scaling assumes that static drop grows linearly with current and that
the current is spread over the die in shift as at full load. The two drops
are added as sign-off reports them, the top's from the bumps to the slices'
supply pins and the slice's from its pins to its cells.

Each check seen failing
-----------------------

Every check was run once on a bad input, and failed as it should. Most
take their limit as an option, so that a tightened limit is the bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Check
     - Bad input
     - Result
   * - Flat timing
     - ``--min-slack 10``; a figures file with its last line cut; the
       functional SS session alone; the functional constraints without
       the restated slice-pin exceptions
     - fails, the last at -718 ps
   * - Clock
     - ``--max-skew 60``, ``--max-insertion 550``; a session with ideal
       clocks; a copy of the constraints with
       ``set_max_transition 60 -clock_path``
     - fails, the last with 5,169 pins over
   * - Slice outline
     - ``--utilization 50``
     - fails
   * - Channels
     - ``--max-channel 10``
     - fails
   * - Cells
     - ``--max-slvt 5``, ``--max-hold 2``
     - fails
   * - Chains
     - a slice netlist with one flop's scan input tied to another chain;
       ``--max-spread 0``; ``--max-chain 900`` at the top
     - fails, the first as a fork
   * - IR drop
     - no top report; a top report without ``power_mw``; ``--max-ir 1.5``
     - fails

The chain check also caught a real miss: once the second hash unit had
raised the slice to 7,634 scan flops, top chains held up to 1,018 flops,
and the slice went to 16 chains (run R08).

What the checks leave out
-------------------------

* The flat sessions take port budgets from the mean clock arrival over
  every register of the die. The top's own sign-off takes only the top's
  registers, so the two can differ by the skew between the top's taps and
  the slices.
* The checks do not prove that a sign-off view belongs to the same
  slice GDS as the flow's netlist. The make rules pass over a sign-off view
  that is older than the flow's final netlist.
* Shift power is propagated by the timer without glitches, at TT, with
  every clock gate open, and the SRAMs count 2 mW each.
* Arrivals are late arrivals with 5% OCV, and include the clock port's
  driving cell.
