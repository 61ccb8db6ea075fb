=============================================
R15. Order tests of release 1.1: bench only
=============================================

Run: on a fresh clone of commit 0a3ddba with an empty home folder,
``make eco-src``, then ``signoff run signoff/mrg_slice_eco.toml --only
lock,design,bench,coverage,mutants -j 3 --record`` and the same for
``signoff/mrg_top_eco.toml`` with ``-j 10``. Commit 0a3ddba adds to the
1.1 testbench, after the release build R14:

- a check in every run that each slice's completions leave in the order of
  the rotating completion pick, and the test ``completion_order`` (joined to
  ``hash_collision``), which holds the response port over queued
  completions;
- the test ``key_reads`` (joined to ``keys``), which makes a MAC check's key
  read meet another write's decryption key read on the key table's shared
  port;
- the tests ``writeback_order`` (joined to ``chain``) and ``mac_order``
  (joined to ``mac_fail``), which show that the write-back and new-MAC picks
  rotate;
- worst-wait figures that count only the writes held to the bound, since
  the held write port of ``writeback_order`` stretches its writes to 19,164
  cycles, a wait that the bound does not cover.

Each new check was seen to fail with the change it targets made by hand in
a copy of the patched RTL: the completion pick's pointer updated on the
wrong condition (top mutant 9 of R14), the hash unit's key request sent to
key table A too (top mutant 27), and the write-back and new-MAC picks made
lowest-first. The specification, section Mutants that no run can catch,
gives the failing messages' cases and the checks' limits.

Results
-------

.. code-block:: text

   PASS  bench        15 of 15 items passed (slice), 16 of 16 (top)
   PASS  coverage     8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL mrg_slice-eco: 5 passed
   SIGNOFF PARTIAL mrg_top-eco: 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (commit 22d5bc0)
     - R15 (commit 0a3ddba)
   * - Mutants caught at the slice (all, control)
     - 96.7%, 95% (survivors 22, 99)
     - 96.7%, 95% (survivors 22, 99)
   * - Mutants caught at the top (all, control)
     - 93.3%, 95% (survivors 9, 27, 105)
     - 100%, 95% (survivor 105)
   * - Coverage, lines and branches
     - slice 99.7%, 99.3%; top 99.8%, 99.5%
     - the same
   * - Worst wait of a partial write held to the bound (tier 1, tier 2)
     - 3,740 and 4,011 cycles (all writes)
     - 3,740 and 4,011 cycles
   * - Worst wait in the workload run (tier 1, tier 2)
     - 3,517 and 3,124 cycles (all writes)
     - 594 and 647 cycles
   * - Bench run time, all runs
     - 32 s (slice)
     - 47 s (slice), 44 s (top)

The surviving slice mutants 22 and 99 and top mutant 105 cannot change a
port. The workload figures fell because the workload run's links stall at
random beyond the stated latencies, and those writes are no longer counted.
The recording renewed the six bench figures of both ECO levels in
``signoff.csv``. The bench now takes over 40 s in all, which the sign-off
command notes makes its gate-level simulation and mutant runs slower.

Not run: every other check, the layout (unchanged from R14, since the RTL
is unchanged), and gate-level simulation of the new tests. The verdict
lines are in ``excerpts/r15_function.txt``.
