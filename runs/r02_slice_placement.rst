==================================
R02. Slice placement at 8 lanes
==================================

Run: ``make slice-check slice-image THREADS=8`` at commit 863fdd0 (the LANES
change), from a clean build folder. Synthesis, floorplan, scan swap, global
placement, chain stitching, detailed placement and the placement checks
took about two minutes.

.. image:: img/r02_slice_place.png
   :width: 360

The die is 157.2 x 172.8 um with the merge-buffer macros on the west edge
(MY) and the key-table macros on the east edge (R0). The picture shows the
placement density: the logic fills the band between the two macro stacks,
and the corners beyond the stacks hold the link and intake logic.

Figures from the run's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 46,843 (7,327 registers)
   * - Planned utilization
     - 52.9%
   * - Placed utilization
     - 53%
   * - Setup WNS at SS, ideal clock, 5% derate
     - +30.4 ps
   * - TNS
     - 0
   * - Scan chains
     - 15, of 488 to 489 flops
   * - SLVT share after synthesis
     - 5.9%

The worst path runs inside the tag cipher, from the state register through
the composite-field inverse to the S-box register (905 ps of 935 ps
required). The next ones are the hazard table's phase registers, fed by the
34-bit compares, and the round unit's inverse key register.

Not run: the clock tree, routing and every check after placement. The
north and south pins sit in the western 55% of their edges, which the pin
placer chose; they are on the planned sides, as the check requires.
