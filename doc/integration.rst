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

Spare cells
===========

Both levels carry spare gates for metal-only ECOs. The placement flow adds
them after global placement (``flow/spare_cells.tcl``, called from the
global placement hook of each level) in groups of ten, one group at each
point of a regular grid that falls on a standard-cell row. Detailed
placement then legalises them with the other cells. Every spare and its
tie nets are marked dont_touch in the database, so the repairs after
placement, clock tree and routing keep them as they are. The cells are
the kit's RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 12 12 12

   * - Class
     - Cell
     - Inputs tied
     - Per group
     - Slice
     - Top
   * - ``inv``
     - INVx2
     - A low
     - 2
     - 88
     - 84
   * - ``buf``
     - BUFx2
     - A low
     - 1
     - 44
     - 42
   * - ``nand2``
     - NAND2x1
     - A and B high
     - 1
     - 44
     - 42
   * - ``nor2``
     - NOR2x1
     - A and B low
     - 1
     - 44
     - 42
   * - ``aoi21``
     - AOI21x1
     - A1 and A2 high, B low
     - 1
     - 44
     - 42
   * - ``oai21``
     - OAI21x1
     - A1 and A2 low, B high
     - 1
     - 44
     - 42
   * - ``ao22``
     - AO22x1
     - all four low
     - 1
     - 44
     - 42
   * - ``tie``
     - TIELOx1, TIEHIx1
     - drive the others
     - 2
     - 88
     - 84
   * - All
     -
     -
     - 10 (0.758 um2)
     - 440 (33.4 um2)
     - 420 (31.8 um2)

The inputs on the AND side of a gate are tied high and those on its OR
side low, so a gate still works with only some of its inputs reconnected.
A NAND2 with one input reconnected is an inverter, an AOI21 with A1 and A2
reconnected is a NAND2, and an OAI21 with A1 and B reconnected is a NAND2.
The kit has no two-input multiplexer. The group's AO22 stands in for one
with a spare inverter on the select: data 0 on A1, the inverted select on
A2, data 1 on B1 and the select on B2.

The spares take 0.42% of the slice's standard-cell area and 0.72% of the
top's when they are placed (of 7,924 and 4,444 um2, taps left out), and
0.40% and 0.65% of the area after global routing. The script stops the
flow if they would take more than 1%. These figures, and the places
below, are from the first flow runs with spares (commit 30187e7 for the
slice, 9521d21 for the top).

Where they sit
--------------

In the slice the grid has a pitch of 20 um over the core. Its 64 points
give 44 groups, because the 20 points over the two SRAM stacks have no
row. In the top the pitch is 48 um by 29 um over the die. Two grid lines
cross the spine (y = 188.5 and 217.4 um), with 15 groups on each, and the
first column lies in the west column (x = 22 um), with 12 more groups
above and below the spine. The slices, the channels and the east band have
no rows and get no group, and the north and south bands fall between grid
lines. Most of the slice's core is thus within about 15 um of a group, and
all of the spine within about 30 um.

Each flow run lists its spares in ``spare_cells.rpt`` in the level's
reports folder, with the group, the cell, the place before legalisation
and the tied inputs. Legalisation moved the spares by 0.6 um on average,
and by at most 3.3 um in the slice and 1.6 um in the top. The final DEF
gives the exact places.

Names
-----

Every spare is named ``spare_<class>_<n>``, with ``n`` counted over the
level for each class. Group ``k`` holds ``spare_inv_<2k>`` and
``spare_inv_<2k+1>``, ``spare_tie_<2k>`` (TIELO) and ``spare_tie_<2k+1>``
(TIEHI), and ``spare_<class>_<k>`` of every other class. Its tie nets are
``spare_low_<k>`` and ``spare_high_<k>``. An ECO's sign-off configuration
names the spares that it uses, or all of them as ``spare_*``, in the
``except`` list of its ``[frozen]`` table.

The sign-off configurations have no entry for the spares, because none is
needed. With the spares in place, the structure check found no constant
output, unread input or undriven net at either level, and the equivalence
check passed at both.

Spare flops
-----------

Neither level has spare flops. A flop marked dont_touch stops the clock
tree builder, which must connect its clock pin, and a flop left free can
be removed or resized by the repairs like any other cell that was added by
hand. A change that needs a new register is an ECO on the base layers.

Taking a spare in an ECO
------------------------

An ECO uses a spare where it stands, so only the metal and via layers
change. In a script on the routed database of the level (``6_final.odb``),
for a NAND2 that drives the D input of a flop ``u_x``:

.. code-block:: tcl

   read_db 6_final.odb
   set_global_routing_layer_adjustment M2-M6 0.25
   set_routing_layers -signal M2-M6
   set_routing_layers -clock M5-M6

   # Free the spare and its tie net
   unset_dont_touch [get_cells spare_nand2_12]
   unset_dont_touch [get_nets spare_high_12]

   # Reconnect the spare
   global_route -start_incremental
   disconnect_pin spare_high_12 spare_nand2_12/A
   disconnect_pin spare_high_12 spare_nand2_12/B
   connect_pin net_a spare_nand2_12/A
   connect_pin net_b spare_nand2_12/B
   disconnect_pin old_d u_x/D
   make_net eco_d
   connect_pin eco_d spare_nand2_12/Y
   connect_pin eco_d u_x/D

   # Remove the wires of each net whose pins changed, then route them
   foreach name {spare_high_12 net_a net_b old_d} {
     set wire [[[ord::get_db_block] findNet $name] getWire]
     if {$wire ne "NULL"} {
       odb::dbWire_destroy $wire
     }
   }
   global_route -end_incremental
   detailed_route

   # Keep the spare and the rest of its group
   set_dont_touch [get_cells spare_nand2_12]
   set_dont_touch [get_nets spare_high_12]

Both marks must be lifted first, because the database refuses to
disconnect a pin of a dont_touch cell or net. The gates of a group share
their two tie nets, so the tie net is rerouted even when other gates stay
on it. The layers above are the slice's. The top routes signals on M2 to
M7 and clocks from M4. Write the result as the database of a new flow
variant and let the flow finish it, so that fill, the final reports and
the GDS are made again.

These steps were tried once on the slice's routed database, with
``spare_buf_20`` put in front of the D input of the flop beside it. Only
the three nets that changed were routed again, in about a second, with no
violation from the router and no open wire.
