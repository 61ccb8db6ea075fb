============================================
Partial-write merge block integration notes
============================================

These notes are for the team that places ``mrg_top`` in the memory
controller. The ports, packets and ordering rules are in the interface
document, and the sizes and budgets in the specification. What follows is
what you must provide around the block, and what you receive from it.

State
=====

Both levels are routed to GDS from the frozen RTL, and ``make handoff``
writes their views. The README's table gives the state of sign-off at each
level and of the project's own checks, with the run that measured each
figure. Figures that rest on the SRAM's typical-only timing view are
estimates.

What the block needs
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Core clock
     - ``clk`` at 1.0 GHz, entering at the southwest corner of the die. A
       quarter of the DRAM clock. In scan shift the tester drives it at
       100 MHz.
   * - Test clock
     - ``tck`` up to 50 MHz, asynchronous to ``clk``.
   * - Core reset
     - ``rst_n`` low for at least 32 ``clk`` cycles. It may be asserted
       asynchronously. The block leaves reset on the fourth rising ``clk``
       edge after ``rst_n`` rises.
   * - TAP reset
     - ``trst_n`` low for at least 2 ``tck`` cycles, with ``tck`` running.
   * - Supplies
     - VDD and VSS bumps on a 50 um pitch over the die, on M9. The top's
       grid uses M7 to M9; the slices end at M6.
   * - Channel scheduler
     - Must keep the obligations in the section Channel scheduler
       obligations of the interface document. In short, old-line data must
       be no older than every write accepted before the read left the
       slice, an access answered HOLD counts as not issued, and the channel
       is reset with ``rst_n`` and drops outstanding reads.
   * - Key load
     - Every key ID that will be used must be written after each core
       reset and after each MBIST run, because both clear the key-valid
       flags and MBIST overwrites the key table. The two hash keys H and H'
       of each key write must be random, nonzero and different.

Port budgets
============

The specification's external delays, measured from the mean clock arrival
at the block's registers, are 450 ps in and out on the fabric ports,
400 ps on the channel links, 500 ps on the hazard interfaces, and 40% of
the ``tck`` period on the TAP. Scan ports take half the ``clk`` period.
The constraints of every mode are in ``constraints/mrg_top/``, and
``signoff/mrg_top.limits.toml`` holds the limits they are judged against.

Test
====

The block has 70 scan chains at the top level. Chains 0 to 63 run through
two slices of one row (slices 0 and 1, 2 and 3, 4 and 5, 6 and 7, 16 chains
a pair) with a lockup latch between the slices, and chains 64 to 69 hold the
top's own flops. Each chain holds at most 1,000 flops, and the hand-off
lists every chain's flops in order. ASAP7's scan flops
have an inverted output only, so data inverts at every flop; the shift
pattern must allow for it.

MBIST is started from the TAP by writing 1 into MBIST_CTRL. Each slice
starts when it is idle, runs March C- on its four SRAMs at speed, and
reports done and a fail bit for each SRAM in MBIST_STATUS. The TAP's
instructions and registers are in the interface document.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff``
from the routed databases: GDS, LEF abstract, Liberty at the slow, fast and
typical corners, netlist and SPEF of ``mrg_slice`` and ``mrg_top``, the
top's constraints of every mode, and the listing of every scan chain. The
constraints source the sign-off command's helper ``/opt/signoff/sdc.tcl``,
which takes the port budgets from the mean clock arrival; outside that
machine you give the same delays against your own reference. Each Liberty
view is written in a session of its own, from the constraints without
their driving cells, so the fast view carries the fast clock-to-output and
no driver delay on the clock port. The SRAM inside each slice has a
typical-only timing view, so every figure that rests on it is an estimate.
