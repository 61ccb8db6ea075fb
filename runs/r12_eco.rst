=====================================
R12. First whole run of release 1.1
=====================================

Run: ``make signoff THREADS=8 SIDE_THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record HANDOFF_RUN=R12`` on a fresh clone of commit
cf0e2b5, with an empty build folder and an empty home folder. It was
stopped during the slice's sign-off, once the equivalence checks had shown
a fault of the ECO, so that the fixed flow could run at once (run R13).

Release 1.0 rebuilt
-------------------

The slice of release 1.0 was rebuilt from its frozen sources to the same
GDS as runs R10 and R11 (SHA-256 ``b7cb3e54604c65facfd3...``), so the ECO
starts from the signed-off database.

The ECO of the slice
--------------------

The patched RTL (``eco/rtl.patch``) synthesized to 50,149 cells with 7,658
registers, 24 more than release 1.0. ``scripts/eco_patch.py`` found 235
compare points whose function changed (the phase registers of all 16
entries, the line processors' entry numbers, the address and key registers
that take an entry's fields through the changed picks, and the response
tag and status), and drove them from 3,609 new cells and the 24 new
registers. Every pair of nets that the patch uses, 7,523 in all, was
proved equal by the SAT solver, and so was every unchanged register of the
touched modules. On the first patch the solver refused 205 pairs that
simulation alone had matched, and 8 more after the next round; an earlier
development layout built without the proofs, signed off outside a whole run, had failed equivalence on 27
registers.

The layout stage (``flow/eco/slice_patch.tcl``):

.. code-block:: text

   Slice ECO: 521 new loads moved to a nearer branch of their net
   Slice ECO: 20 spare tie cells hold 193 pins of the new cells
   Slice ECO: legalization moved a new cell 165.8 um at most
   Slice ECO: 4179 start nets changed their pins

The placement-stage repair on the new cells alone took the worst setup
slack from -518 ps to +41 ps (with 50 ps asked for) and inserted 1,999
buffers and 10 hold buffers. The routing stage removed the wires of 2,817
changed start nets, routed them and the new nets, and rerouted the nets at
router faults twice (368, then 121 nets) to a route with no fault. The
routed repair then went from -23.1 ps to +6.8 ps of setup by the router's
own extraction, with hold at +17.7 ps; no start cell changed its threshold
voltage.

The picture shows the slice with the cells that the ECO added in red,
5,772 of them with the repair's buffers. Most sit in the north third,
around the hazard table, the links and the MAC unit.

.. image:: img/r12_slice_eco.png
   :width: 420

Earlier layouts of the same patch, made while the flow was written, were
routed at a density of 0.7 and 0.65 with 10 ps of setup asked for; their
routed repair stopped at -14 ps. Spreading the new cells to 0.6 and asking
for 50 ps at placement is what closed it.

Sign-off of the slice
---------------------

``excerpts/r12_slice_signoff.txt`` holds the verdict lines up to the stop.
Frozen (ports, pins, pin order, outline and placement of every start cell),
placement, grid, size, structure, design, macros, parasitics, electrical,
slack in every mode at SS and FF, corners, LVS and crossings passed.
Equivalence with the synthesized netlist and with the RTL failed on four
of the new registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 469 s
           fail registers: 4 of 7658 registers' next states differ from the synthesised netlist:
           u_hazard_table.assign_last_q[0], u_hazard_table.assign_last_q[2],
           u_mac_ctrl.check_last_q[0], u_mac_ctrl.mac_last_q[0]

Their data inputs were right: the SAT solver proved each one equal to the
synthesized netlist's in under a second. Their clocks were not. The layout
script clocked each new flop from the nearest leaf net of the tree, and
these four landed on leaves behind a clock gate
(``clknet_leaf_5__008659_``), so they would hold whenever that gate is off.
The fix (commit 4f7ebca) takes only leaves of the free-running tree, which
the tree builder names after ``clk``. Gate-level simulation, coverage,
mutants, DRC, power and IR drop were not reached, and the top was not
signed off in this run.
