=================================
R05. Slice sign-off passes whole
=================================

Run: ``signoff run signoff/mrg_slice.toml -j 8 --record`` at commit
3e0a39a, on the routed slice of run R04 (the slice's RTL, constraints and
flow are unchanged since that run). The run took 29 minutes.

Cause and fix
-------------

Run R04 failed one check, ``gatesim``: every bench run failed on the
synthesized and the routed netlist when the simulation started from the
second random state or from all ones. The failing assertion was
``grant_one_hot`` in the top's return arbiter, which the slice's netlist
runs beside as RTL. The assertions are held off only while the top's
internal reset is low, and that reset comes from a synchronizer and a
register that start at random, so for the first three edges the assertion
judged a random state. The testbench now turns off the assertions inside
the design at time zero and turns them on again once ``rst_n`` has been low
for its 32-cycle minimum. A deliberately failing assertion still fired
right after the first reset, so nothing is hidden after that point.

A second cause, found while the mutant check was brought up, sat in the
simulator: writes from the bench's class through the port interface to
``tms`` were seen only once by the netlist form of the TAP. The bench now
drives the TAP and test inputs from its top module.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - R04
     - R05
   * - gatesim
     - 0 of 22
     - 22 of 22
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - every other check
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Lines from the report (the whole list is in
``excerpts/r05_slice_signoff.txt``)::

    PASS  slack        72 of 72 items passed, 705 s
    PASS  gatesim      22 of 22 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  clocks       20 of 20 items passed, 1709 s
    SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Figures: setup +49.3 ps at SS, hold +8.2 ps at FF, 7,709.5 um2 of cells,
34.7 mW at the workload, write interval x lanes 1,528.

Not covered by this verdict: the top level, flat timing of the slice under
the top, the die's insertion delay and skew, and IR drop at 1.25 times the
higher of full-load and shift power. The SRAM has only a typical timing
view, so its timing and power are estimates. The mutant survivors (the
hash unit's clock-gate enable stuck on, twice) change only idle power,
but no proof of that finished.
