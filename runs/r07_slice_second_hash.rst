=============================================
R07. Slice with the second hash key, routed
=============================================

Runs: ``make slice-final slice-views`` and ``signoff run
signoff/mrg_slice.toml -j 7 --record``, four times, the last at commit
9ecc7f1. The RTL gained the second hash key of review case C3 and a
sixteenth scan chain, the slice's constraints a limit on output edges, and
the flow a repair of the routed design on extracted parasitics.

What changed
------------

The MAC now covers two 64-bit hashes of the line under independent keys H
and H'. The second hash unit runs beside the first on the same words, so
the write interval stays at 191 cycles at 8 lanes, and the slice grew from
46,843 to 49,727 cells after synthesis (307 more registers, 7,634 in all).
The floorplan script widened the outline from 157.248 to 162.432 um to keep
53% utilization, which widened the top die from 695.520 to 716.256 um. With
7,634 scan flops, 15 chains of 509 made top chains of 1,018 flops, over the
limit of 1,000, so the slice now has 16 chains of 477 and 478.

Run R06 showed the slice's write-data outputs reaching the top at up to
380 ps. Their registers sit near the slice's inner edge and the pins on the
outer edge, 170 um away. A 150 ps limit on every output edge in the slice's
constraints has the flow buffer those wires. The worst output edge in the
slow timing view fell from 323 to 57 ps at the smallest load.

Sign-off found two faults
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Seen
     - Cause
     - Fix
   * - The first slice of the earlier outline: ``slack`` missed hold by
       0.17 ps at FF, ``req_tag[2]`` to ``u_intake.in_tag_q[2]``, in
       capture and mbist
     - The flow's own extraction read 6 ps of hold there, sign-off's a
       miss
     - Repair of the routed slice on extracted parasitics with 10 ps of
       hold in hand (commit 861b884)
   * - ``electrical``: ``link_rd_rsp_data[105]``, ``[123]``, ``[125]`` and
       ``[250]`` met logic with no buffer
     - The repair after the clock tree rebuilt logic through the buffers of
       these inputs
     - Every port buffer is marked untouchable after placement (commit
       9c1cb34)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Cells after synthesis
     - 46,839
     - 49,727
   * - Die
     - 157.248 x 172.800 um
     - 162.432 x 172.800 um
   * - Utilization, routed
     - 54.4%
     - 54.2%
   * - Setup WNS (SS)
     - +49.3 ps
     - +37.1 ps
   * - Hold WNS (FF)
     - +8.2 ps
     - +14.6 ps
   * - Clock latency, skew
     - 180 ps, 24 ps
     - 185 ps, 19 ps
   * - IR drop at workload power
     - 0.44%
     - 0.41% (limit 0.8%)
   * - Mutants (all, control)
     - 97%, 95%
     - 93%, 95%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Lines from the report (the whole list is in
``excerpts/r07_slice_signoff.txt``)::

    PASS  electrical   25 of 25 items passed, 679 s
    PASS  slack        72 of 72 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 2091 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The mutant check passed with three survivors, which are listed in the
excerpt: two stick the hash enable's reset term (``~rst_n | hash_start``)
and one a round-unit phase bit. No test has been added for them yet. The
SRAM has a typical-only view, so the slice's power and IR drop are
estimates.
