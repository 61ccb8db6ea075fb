=================================================
R09. Whole run after the C11 change: slice fails
=================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN=R09`` on a
fresh clone of commit 53f8b76, with an empty build folder and an empty home
folder. It was the first whole run with the C11 change in the hazard table,
the spare cells of both levels, the GDS with a fixed date and the new order
of ``make signoff`` (top layout beside the slice's run). The slice was
built to GDS in about five minutes and its sign-off took 32 minutes. The
run was stopped once the slice's report was read, because both failures
below change the slice and therefore the top.

Slice verdict
-------------

::

   FAIL  electrical   24 of 25 items passed, 791 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rd_rsp_data[81]
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_width_um/min: 162 (at least 162.43)
   SIGNOFF FAIL mrg_slice (not signed off): 26 passed; failed: electrical, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (72 of 72), bench (15 of 15
with ``poll_chain`` and ``entry_reuse``), coverage, mutants, drc, lvs and
ir. The whole report's verdict lines are in ``excerpts/r09_slice_signoff.txt``.

Causes and fixes
----------------

**A port without a buffer.** The flow buffered the slice's ports before the
timed global placement, and that placement rebuilt the buffer of
``link_rd_rsp_data[81]`` into an inverter, which the repair after placement
folded into an AO22. The slice's buffers were marked untouchable only after
detailed placement, when this one was gone. The top had met the same fault
on ``trst_n`` earlier and buffers its ports after the timed placement. The
slice now does the same (``flow/mrg_slice/global_place_done.tcl``, with the
flow's own port buffering switched off): a test build kept 1,506 port
buffers, one for each signal port, where this run kept 1,329.

**The outline moved.** The C11 change left the slice's netlist a few cells
smaller (49,759 cells), and the floorplan script, which derived the outline
from the cell area, snapped the width one grid step down to 162.000 um.
The outline is fixed at RTL freeze, so the script now takes it as given
(``SLICE_OUTLINE`` in the Makefile) and reports only the utilization that
follows, 52.8% planned.

GDS stream that repeats
-----------------------

The slice's database of this run was streamed twice more in a copy of its
build folder (``make slice-final`` with the GDS files removed). The
stream itself differs each time, because the writer puts the time into the
library and structure headers. The copy that sign-off and the top read has
a fixed date and is the same every time:

.. list-table::
   :header-rows: 1

   * - Stream
     - ``6_final.gds`` (SHA-256, first 16 digits)
     - ``final/mrg_slice.gds``
   * - the run's own
     - e59477f289ccb537
     - b0b4a45c3e52e058
   * - again, first
     - 96ad9f3598c265e7
     - b0b4a45c3e52e058
   * - again, second
     - 1d3711bd249c41b7
     - b0b4a45c3e52e058

Not run
-------

The top's sign-off, the hand-off views, the netlist benches and the own
checks were not run on this build.
