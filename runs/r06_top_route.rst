==========================================
R06. First clock tree and route of the top
==========================================

Runs: ``make top-final`` from the placed top of run R03, repeated as each
fault below was found, then ``signoff run signoff/mrg_top.toml --only
timing`` and ``--only layout`` on the routed top. The slice was the one of
run R05 (one hash key, no limit on output edges). These runs led to the
flow of commit 861b884 and the two after it, and the figures here come from
the flow's own reports unless a sign-off check is named.

Clock tree
----------

The trunk runs from the ``clk`` pin at the southwest corner up the west
column and east along the spine (562 um, four BUFx12f), then an H-tree of
root, two branches and four column drivers feeds the eight slice clock pins.
Beside each column driver a tap feeds the top's own registers through a tree
that the tree builder makes. The first tree put the slice pins at 268 ps and
the top's registers at 438 ps at SS, which matched the slices' registers
(268 ps plus the slice's own 171 ps), but at FF the top's registers were
13 ps early, and 3,406 hold endpoints needed 4,699 hold buffers at a margin
of 20 ps. The taps are now balanced at FF, where hold binds, by delay
buffers ahead of each tap, and the hold margin after the tree is 10 ps.

Faults found on the way to a routed top
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Seen
     - Cause
     - Fix
   * - Global routing stopped: 755 west-edge pins had no access point
       (DRT-0073)
     - The pins were drawn 0.024 um wide in x and 0.3 um long in y on M4,
       which runs east, and off the M4 tracks
     - Pins 0.3 um long into the die, each on an M4 track
   * - The repair after global routing added 7,390 buffers on 6,110 nets
       that run into or over the slices, and 7,866 hold buffers
     - The router's noise cures, which no limit asks for, and a global-route
       estimate that put the slice clock pins at 438 ps against 295 ps
       after extraction
     - Noise cures off. No repair after global routing. Repair after
       detailed routing on extracted parasitics instead
   * - Without any repair after routing, hold missed by 35.0 ps (TNS
       -21.8 ns) at FF
     - Extraction put the taps' registers up to 25 ps apart, where the
       estimate had them within 6 ps
     - The repair after detailed routing: hold +13.9 ps, 2,027 hold
       buffers
   * - Sign-off ``electrical``: 80 pins over the slew limit at SS, worst
       ``u_slice_2/link_wr_data[246]`` at 380 ps against 320 ps
     - The slice drives its write-data outputs from registers near its
       inner edge through up to 170 um of wire (35 fF)
     - 150 ps limit on the slice's output edges (run R07)
   * - Sign-off ``parasitics``, ``power`` and ``ir`` failed on 50 nets
       of the clock tree and 28 of the lockup latches
     - Each buffer and latch had the name of the net it drives, which the
       SPEF reader and the netlist reader take as one object
     - Cells named ``NET_driver``, latch outputs ``NAME_q``
   * - The scan bench could not trace top chains 58 and 65
     - Its tracer knew no delay cell (HB1xp67) or clock inverter
       (CKINVDCx20) on a chain, and the repair after routing had used the
       delay cell, which the flow bars, because that stage sets no cell
       exclusions
     - The tracer passes both kinds. The repair stage bars the excluded
       cells first

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Hold buffers
     - Sign-off, timing group
   * - First route, repair after global routing
     - +27.4 ps
     - +12.1 ps
     - 8,739
     - not run
   * - No repair after global routing
     - +10.3 ps
     - -35.0 ps
     - 886
     - not run
   * - Repair after detailed routing
     - +10.3 ps
     - +13.9 ps
     - 2,913
     - ``slack`` 84 of 84, ``electrical`` 13 of 25, ``parasitics`` 0 of 3

The sign-off layout group passed ``placement``, ``grid``, ``macros`` and
``routing`` on the last of these tops. ``drc``, ``lvs`` and the function
checks were not run on them.
