=======================================
Partial-write merge block specification
=======================================

State: RTL frozen at run R08, with three changes after freeze (see `RTL
freeze`_). This specification describes release 1.4 of the 8-lane part and
release 2.1 of the 16-lane derivative, both laid out from ``rtl/`` (see
`Releases 1.4 and 2.1`_).
Figures measured by runs are in the run records; the sizes here are the plan's.
Sizes are taken from the kit's LEF, delays from its SS Liberty, and cell
counts from the estimates in `Sizing`_. The SRAM has a typical-only Liberty
view, so a figure that rests on it is an estimate.

Design
======

The merge block takes the partial writes of an eight-channel inline
memory-encryption controller in ASAP7 at 1.0 GHz. Memory holds each line
encrypted with AES-XTS-128 together with a 64-bit MAC. A write that
covers only some bytes of a line cannot be encrypted on its own, so the
controller sends it here. The block reads the old line, checks its MAC,
decrypts it, merges the new bytes, encrypts the line again, computes a new
MAC and writes the line back.

Eight copies of one hardened slice (``mrg_slice``, instances ``u_slice_0``
to ``u_slice_7``) do this work, one for each DDR5 channel. The top level
(``mrg_top``) holds what the slices share: the fabric ports, the request
distributor, the decoder for key-write packets, the return arbiter, the
IEEE 1149.1 TAP, and the reset and test control. The whole block is about
228,000 cells and 32 SRAM macros (``fakeram7_64x256``).

Data flow in one slice
----------------------

A partial write arrives as two 256-bit beats with byte enables. Its path
through the slice is as follows.

1. The intake takes the first beat and allocates one of 16 hazard entries.
   From that cycle on, the hazard table reports the line as busy to the
   controller's full-line reads, writes and victims. The write data and
   byte enables go to the merge buffer.
2. The entry reads the old line on its channel link. The read leaves no
   earlier than four cycles after allocation, and only after every older
   entry of the same line has had its write-back accepted or has failed.
3. The old ciphertext and its stored MAC land in the merge buffer. The
   hash unit and the tag cipher recompute the MAC, and a mismatch ends the
   write with an error status.
4. A line processor takes the entry. It computes the tweak, decrypts the
   four AES blocks on the round unit, merges the enabled bytes over the old
   plaintext, and encrypts the four blocks again.
5. The hash unit and the tag cipher compute the new MAC. The line and MAC
   are written back on the channel link, and the completion goes to the
   fabric once the channel has accepted the write-back.

A second partial write to a line already in the table does not read the
line again. It is chained behind the youngest entry of that line, takes
that entry's merged plaintext and merges its own bytes. While an entry holds
merged plaintext, a full-line read of the same line with the same key is
answered from it (a forward). The rules that order these cases are given in
the section Ordering of *Partial-write merge block interface*.

Top level
---------

Requests enter at the west edge and reach each slice in fabric order, and
the order across slices is free. A partial write goes to the slice chosen
by line-address bits 2:0, and a key write goes to all eight. The request
bus runs east along a spine between the two rows of slices, with one
pipeline stage in the middle and a registered ready and skid buffer at each
stage. Responses from the eight slices and the top's completions meet in a
round-robin arbiter that holds its grant for the beats of one packet. Each
slice's channel link and hazard interface go straight from the die edge to
the slice, with no top register.

Data formats
============

Lines and blocks
----------------

A line is 64 bytes, moved as two beats of 256 bits. Beat 0 carries line
bytes 0 to 31 and beat 1 bytes 32 to 63. Within a beat, line byte
32b + i is ``data[8i+7:8i]``, and ``be[i]`` is its byte enable. Line
addresses are 34 bits (physical address bits 39:6), and line-address bits
2:0 select the channel.

AES block j (j = 0 to 3) of a line is line bytes 16j to 16j + 15, in the
input byte order of FIPS-197, so block byte 0 is line byte 16j. Inside the
RTL a 128-bit block is packed with block byte k at bits 8k + 7 to 8k.
Keys K1 and K2 are AES-128 keys, key byte 0 first as in FIPS-197. The hash
keys H and H' are 64-bit integers.

Tweak and cipher
----------------

The line is encrypted as in IEEE 1619 (XTS-AES-128) with the line address
as the tweak value.

* X is the 34-bit line address as a 16-byte little-endian number (X byte k
  is address bits 8k + 7 to 8k, and bytes 5 to 15 are zero).
* T_0 = E_K2(X).
* T_j = T_(j-1) * alpha in GF(2^128) as IEEE 1619 defines it. The 16-byte
  little-endian number is shifted left by one bit, and if bit 127 fell out,
  0x87 is XORed into byte 0.
* C_j = E_K1(P_j xor T_j) xor T_j, and P_j = D_K1(C_j xor T_j) xor T_j.

MAC
---

The MAC covers the line's ciphertext and its address. It is computed from
two polynomial hashes of the same words under two independent hash keys,
H and H', which are stored with the key.

* W_0 to W_7 are the eight 64-bit little-endian words of the ciphertext
  (W_i is line bytes 8i to 8i + 7, byte 8i least significant). W_8 is the
  line address, zero-extended to 64 bits.
* Arithmetic is in GF(2^64) with the polynomial x^64 + x^4 + x^3 + x + 1.
  Bit k of a word is the coefficient of x^k.
* S starts at zero, and for i = 0 to 8, S = (S xor W_i) * H.
* S' starts at zero, and for i = 0 to 8, S' = (S' xor W_i) * H'.
* Y is the 16-byte little-endian number
  (1 << 127) | ((S' mod 2^63) << 64) | S. Its bytes 0 to 7 are S,
  little-endian, bytes 8 to 15 hold bits 0 to 62 of S', little-endian, and
  bit 7 of byte 15 is set.
* The MAC is bytes 0 to 7 of E_K2(Y), read as a little-endian 64-bit
  integer.

Bit 127 of Y keeps MAC inputs apart from tweak inputs, which are all below
2^34, so that no E_K2 output serves both. The hashes are encrypted rather
than masked, because a mask that repeats for every write to a line would
let two MACs of one line reveal H.

A single 64-bit hash would let an observer who sees about 2^32 write-backs
under one key find two lines with equal S. Their difference is a known
polynomial of degree 8 in H, whose roots give H and then forged MACs. With
the second hash a forgery needs S and the low 63 bits of S' to collide at
once, which takes about 2^63 write-backs under one key. Two lines that
differ by d in W_0 and by d * H in W_1 have equal S, and the testbench run
``hash_collision`` uses such a pair to show that the MAC still tells them
apart. A zero H or H' makes its hash constant, which is why *Partial-write
merge block interface* asks the key writer for two random, nonzero,
different hash keys.

Note that the line format has no version counter. An old line replayed
with its old MAC at the same address passes the check, and *Partial-write
merge block interface* lists this as a known limitation.

Slice units
===========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Request intake
     - Takes packets from the distributor, allocates a hazard entry for a
       partial write, and writes the write data and byte enables to the
       merge buffer. It takes a key write in request order and then takes no
       further request until the slice has drained and applied the key.
   * - Hazard table
     - 16 entries (line address, key ID, tag and state). It compares the
       three lookups of each cycle (full-line read, write and victim)
       against all entries, and checks each new partial write for an entry
       to chain to.
   * - Merge buffer
     - Two 64x256 macros side by side, read and written as one 512-bit
       word at address {entry, field}. One port arbiter for each macro.
   * - Key table
     - Two 64x256 macros indexed by key ID, and 64 key-valid flops.
   * - Round unit (``mrg_round_unit``)
     - One AES round for both directions, LANES byte lanes wide, in two
       pipeline stages. Two slots use alternate cycles, and each slot is an
       independent engine with its own direction and round-key register.
       The key-schedule step logic serves the slot whose cycle it is.
   * - Tweak multiply (``mrg_tweak_alpha``)
     - T_0 times alpha^j for j = 0 to 3, combinational.
   * - Hash units (``mrg_ghash64``, two)
     - Digit-serial GF(2^64) multipliers with 16-bit digits, four cycles a
       Horner step. The second runs under H' in step with the first, on
       the same words.
   * - Tag cipher (``mrg_tag_cipher``)
     - Encrypt-only iterative AES-128 with a separate key schedule, at
       most 24 cycles a block. It also returns the last round key, which a key
       write uses to store K1's last round key.
   * - Line processors
     - Two, one for each round-unit slot. Each takes a checked entry and
       runs the tweak, the four decryptions (skipped for a chained entry),
       the merge and the four encryptions.
   * - Channel link
     - Old-line read requests, old-line read data and write-backs. A write-
       back leaves when it is ready and all older entries of its line have
       written back.
   * - Return path
     - Completions and the four-slot forward queue onto the response link.
   * - MBIST (``mrg_mbist``)
     - March C- controller that drives the four macro wrappers through a
       mux.

The round unit follows "The hardware implementation of a high performance
AES based on inner pipeline" (Zheng, Wang and Wang). SubBytes and
InvSubBytes share one composite-field inverse with the forward and inverse
affine maps around it (section 3.1). InvMixColumns is built as MixColumns
times the sparse matrix with rows {05, 00, 04, 00} (section 3.2), so the
MixColumns network serves both directions.

Each slot keeps its state in the composite field, already in the next
round's ShiftRows or InvShiftRows order. Stage 1 holds only the shared
GF((2^4)^2) inverse. Stage 2 holds the map out of the composite field with
the affine step, MixColumns and the sparse matrix, AddRoundKey, and the map
back into the composite field for the next round. A full S-box with the
slot select measured about 1,000 ps at SS in trial synthesis, against
640 to 670 ps for the bare inverse, which is why the maps sit in stage 2.
The key schedule's S-box is split the same way, and the tag cipher uses
the same split.

"Analysis of hardware design methods for AES encryption algorithm"
describes a structure that unrolls all ten rounds into a pipeline
(sections 3.1 and 3.2) and reports it at 0.17 mm2 against 0.018 mm2 for an iterative
design (section 3.3). A slice needs one line every 100 cycles at 16 lanes
(200 at 8), so it uses one iterative round unit instead.

Memory map
----------

Each merge-buffer word is {macro 1, macro 0} at address {entry, field}.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Field
     - Macro 0 (bits 255:0)
     - Macro 1 (bits 511:256)
   * - 0
     - write data, line bytes 0 to 31
     - write data, line bytes 32 to 63
   * - 1
     - byte enables (bits 63:0)
     - stored old MAC (bits 63:0)
   * - 2
     - old ciphertext, then new ciphertext, bytes 0 to 31
     - the same, bytes 32 to 63
   * - 3
     - merged plaintext, bytes 0 to 31
     - merged plaintext, bytes 32 to 63

The key table row is the key ID.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Contents
   * - A
     - 127:0
     - K1
   * - A
     - 255:128
     - K2
   * - B
     - 127:0
     - K1's last round key (the start of the inverse key schedule)
   * - B
     - 191:128
     - H
   * - B
     - 255:192
     - H'

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Fabric interface
     - Registered request and response ports at the west edge.
   * - Request distributor
     - Decodes the operation and steers each packet to its slice, or to all
       eight for a key write, over one 256-bit bus along the spine with a
       pipeline stage in the middle. Each slice has its own valid and
       ready. Ready is registered at each stage, with skid buffers, so no
       combinational path runs along the spine.
   * - Configuration decoder
     - Counts the ``key_done`` pulses of the eight slices and answers each
       key write once all eight have applied it. Answers an illegal
       operation itself.
   * - Return arbiter
     - Round-robin over the eight slice response links and the top's
       completions, holding the grant for the beats of one packet.
   * - TAP
     - IEEE 1149.1 state machine with IDCODE, BYPASS, MBIST_CTRL and
       MBIST_STATUS. There is no boundary-scan register, because the
       block's ports are inside the die.
   * - Reset and test control
     - Synchronizes ``rst_n`` and sends it to each slice through one
       register stage. Carries the MBIST start from ``tck`` to ``clk`` as
       a request and acknowledge handshake, and the done and fail bits back.
   * - Scan lockup latches
     - One ``mrg_lockup_latch`` for each top chain that passes from one
       slice of a pair to the other.

Sizing
======

Write interval
--------------

LANES sets the round unit's width and is the main sizing parameter. At 16
lanes each slot completes one round of one block every two cycles, so a
block takes 20 cycles in its slot. A line needs one tweak block, four
decryptions and four encryptions. Each line processor owns one slot, so it
finishes a line in about 200 cycles, and the two together finish one line
every 100 cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Work for one line (16 lanes)
     - Cycles in its slot
     - Share of the round unit
   * - Tweak T_0, one block under K2
     - 20
     - 10
   * - Four decryptions under K1
     - 80
     - 40
   * - Four encryptions under K1
     - 80
     - 40
   * - Key loads and changes of direction (spare)
     - 20
     - 10
   * - Line interval
     - 200
     - 100

A chained line skips the decryptions and the old-MAC check, so it costs
less. At 8 lanes each figure doubles and the interval is 200 cycles. The
throughput target is write interval x LANES at most 1,600, which is 100
cycles at 16 lanes.

In the RTL a slot takes 22 cycles a block at 16 lanes, not 20, because the
round unit loads a block in one cycle and is idle again only in the cycle
after done. Nine blocks on each of two slots then give 99 cycles a line,
which leaves 1% of margin. At 8 lanes the figure is 195 cycles in the slice
bring-up bench and 198.0 in the top-level workload run, as `Write interval
at 16 lanes`_ gives.

LANES is 8. At the first synthesis the slice came to 48,593 cells at 16
lanes and 46,589 at 8 lanes, so 8 lanes comes nearer the 27,000-cell
estimate, as the sizing rule below asks. The run record of the first
synthesis gives the figures.

The MAC units run beside the round unit. A MAC takes nine Horner steps of
four cycles, 36 cycles, and a line needs two (the old line's check and the
new MAC), so at 16 lanes the hash units would be busy 72 cycles in each 100
(88 in each 99 with the RTL's 44-cycle jobs, as `Write interval at 16
lanes`_ gives).
The two hashes of a MAC run side by side and take no more time than one. The tag cipher
needs at most 2 x 24 = 48 cycles a line. Because the MAC has a separate
encrypt-only cipher with a K2 key schedule of its own, the round unit keeps
its budget of nine blocks a line.

A line holds its entry from allocation to completion. After its old data
arrives it needs about 60 cycles for the check, 200 in a line processor and
60 for the new MAC, about 320 cycles in all at 16 lanes and about 520 at
8. At one line every 100 cycles (200 at 8 lanes), 16 entries cover that
plus a read latency of about 1,200 cycles (2,400 at 8 lanes), so the entry
count does not limit the interval.

Protocol models
---------------

Two Murphi models check the ordering rules (``make model``, outside CI).
The message model holds the fabric, the main controller's lookups, the
channel queue with its read-after-write check, the slice and the return
path, at two lines and three entries. The pipeline model follows the
hazard table cycle by cycle at two lines and two entries, because three
entries did not finish within five minutes. Neither models resets, MBIST,
the victim source or the two beats of a packet; the notes beside the
models give their sizes, state counts and every cut.

The models settled these points, which the interface states:

* A cleared full-line write is ordered at its sampling cycle and a partial
  write at its allocation cycle, so the main controller must issue cleared
  accesses in the order of their replies.
* A failure decided in a new write's allocation cycle does not stop the
  new write from chaining; the chained entry then takes the failure.
* Either recording the forward promise at the compare stage or holding the
  entry while a lookup in the pipeline hits it is enough for DR2. The
  design does both.
* The chaining condition on key writes needs no hardware, because a key
  write waits until the slice has drained.

Each broken rule (S1, S3, S4, S6, DR1, DR2, DR3, DR7) gives a
counterexample in one of the models. The testbench runs named in the
design review cover the same cases, but the counterexamples have not been
replayed there cycle for cycle.

Cell count
----------

The estimate is 27,000 cells a slice and 12,000 at the top. LANES is set at
the first synthesis to bring the slice nearest to 27,000 cells. The size
limits are 54,000 and 24,000, twice each estimate on purpose, because
synthesis settings alone move the count by about half. The sign-off size
check allows 1.5 times that limit.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 44

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - Use
   * - func
     - 0
     - 0
     - 1.0 ns
     - Traffic
   * - shift
     - 1, not held
     - 1
     - 10 ns
     - Scan load and unload
   * - capture
     - 0
     - 1
     - 1.0 ns
     - Scan capture at speed
   * - mbist
     - 0
     - 0
     - 1.0 ns
     - March C- under the TAP, the MBIST mux driving the macros

``tck`` runs at 20 ns in all modes, asynchronous to ``clk``. Both clocks
carry 30 ps of setup and 8 ps of hold uncertainty, and each mode is timed
at SS (0.63 V, 100 C) and FF. The slices have ``clk`` only. ``scan_en``
selects the scan input of each scan flop and turns on all clock gates
through their test enable. Shift mode leaves ``scan_en`` free, so that its
change before each capture pattern is timed (see `Timing budgets`_), and
every other mode holds both pins by case analysis. ``test_mode`` takes the
core reset straight from the ``rst_n`` pin, so that scan capture does not
depend on the unscanned synchronizer, and it keeps MBIST idle.

Each crossing between ``clk`` and ``tck`` sits in the top behind a
``mrg_sync2`` synchronizer and is bounded with set_max_delay of 1.0 ns
instead of a clock group. The bound keeps the delay difference between the
done and fail crossings far below the three ``clk`` cycles that separate
their changes.

Resets
======

The core flops use synchronous reset, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` may change at any time relative to ``clk``.
It passes a two-flop synchronizer and then one register stage for the
top's logic and one for each slice, so the core enters and leaves reset
three or four ``clk`` edges after the pin changes. Only the TAP's flops reset asynchronously, on ``trst_n``, and they
are not scanned.

``rst_n`` alone clears the core. That is the entries, the forward queue,
the key-valid flops, link state with its partial packets, a waiting key
write, the MBIST state and status, the distributor, the arbiter and the
``clk`` side of the start handshake. A start command still pending is
dropped, so MBIST never starts because of a reset. The TAP keeps its state,
and MBIST_STATUS shows the cleared bits once they have crossed to ``tck``.
The SRAM contents stay, but with all keys invalid they are unused.

``trst_n`` alone resets the TAP to Test-Logic-Reset, with IDCODE in the
instruction register, and the ``tck`` side of the start handshake. Core
traffic and a running MBIST go on.

No port accepts a transfer while the logic behind it is in reset or in the
first cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - What the length covers
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Inside the block about six cycles are needed. The pulse must pass
       the two-flop synchronizer (two cycles, three with metastability),
       and the start handshake's request synchronizer must show the current
       request level while the ``clk`` side is still in reset, so that a
       pending command is dropped (three cycles). Power-up also needs these
       synchronizers flushed. The minimum of 32 leaves a wide margin and is
       the time within which the channel scheduler, which resets on the
       same signal, must drop its outstanding reads.
   * - ``trst_n``
     - 2 ``tck`` cycles, with ``tck`` running
     - The TAP flops reset at once. The ``tck``-side synchronizers of the
       acknowledge, done and fail bits have no reset and need two ``tck``
       edges to show the ``clk`` side's levels, so the TAP never acts on a
       value from before the reset and the four-state simulation sees no
       unknown after it.

Test
====

Scan
----

Every ``clk`` flop outside the synchronizers is on a scan chain. A slice
has K = ``SLICE_CHAINS`` chains, balanced to within one flop, and K is the
smallest value that keeps each slice chain at 500 flops or fewer. The
slice has 7,634 scan flops at RTL freeze, so K = 16, with chains of 477
and 478 flops.

A top chain threads the same-numbered chain of two neighbouring slices in a
row. Top chain p*K + k (pair p = 0 to 3 for slices 0-1, 2-3, 4-5 and 6-7)
runs from ``scan_in[p*K+k]`` into chain k of ``u_slice_<2p>``, through a
``mrg_lockup_latch`` to chain k of ``u_slice_<2p+1>``, and back to
``scan_out[p*K+k]``. It holds at most 1,000 flops. This wiring and the
latches are in the top RTL. The top's own flops form ``TOP_OWN_CHAINS`` (6)
further chains, stitched by the flow with a lockup latch wherever they
cross between top clock taps. The top has 4K + 6 scan inputs and
outputs, 70 with K = 16.

The lockup latch (DLLx1) is transparent while its clock is low. It holds
the first slice's last bit through the high phase, so the second slice
gets half a shift cycle of hold margin whatever the skew between the two
slice clocks. The ASAP7 SDFH flop has only a QN output, so each flop
inverts the chain data and the shift test allows for it.

MBIST
-----

Each slice runs March C- on its four macros in parallel, at speed, under
the TAP. D is the data background word (0x55 in every byte) and ~D its
inverse.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations on each of the 64 words
   * - 1
     - ascending
     - write D
   * - 2
     - ascending
     - read D, write ~D
   * - 3
     - ascending
     - read ~D, write D
   * - 4
     - descending
     - read D, write ~D
   * - 5
     - descending
     - read ~D, write D
   * - 6
     - ascending
     - read D

That is 640 operations on each macro. A start is one command, taken on
the falling edge of ``tck`` in the TAP's Update-DR, not a level, so it does
not run again after a core reset.
A slice starts only when it is idle and holds its request ready low until
done. MBIST clears all key-valid flops, because the test overwrites the
key table. The fail bits are stable at least three ``clk`` cycles before
done rises. A ``tck`` edge that sees done high was therefore later than the
last change of each fail bit by more than the synchronizer's aperture, so
the synchronized fail bits are current when the TAP reads done.

Floorplan
=========

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Macro outline (kit LEF)
     - 33.25 x 46.8 um = 1,556 um2
   * - Four macros
     - 6,224 um2
   * - Cells after scan, tree and repair
     - about 4,300 um2 (about 6,000 scan flops at 0.36 um2 and 21,000
       other cells at about 0.1 um2)
   * - Utilization
     - 53%
   * - Core area
     - (6,224 + 4,300) / 0.53 = about 19,900 um2
   * - Core outline
     - 141 x 141 um

The outline is fixed at RTL freeze from the measured cell area. At the
first placement (run R02) synthesis gave 46,843 cells of 6,450 um2, far
more than the estimate, and the floorplan script sized the slice at
157.2 x 172.8 um for 53% utilization. The second hash key raised the
netlist to 49,809 cells, and at RTL freeze the slice is
162.432 x 172.800 um (28,068 um2), at 54.5% utilization once routed
(run R07). The figures in the table above are the plan's.

The macros are placed from the data flow. The merge buffer's two macros
are stacked against the west edge, mirrored (MY) so that their pins face
east. The key table's two macros are stacked against the east edge in R0,
pins facing west. Each stack is 93.6 um tall and is centred, which leaves
rows of about 23 um above and below it, wide enough to get taps. The round
unit, the line processors and the hash unit fill the 74.5 um between the
stacks, where both sets of macro pins meet them. The link and hazard logic
lie along the outer edge, which faces the slice's channel pins at the die
edge. The intake, the return path and the MBIST ports lie along the inner
edge, which faces the spine. The clock pin is at the middle of the inner
edge, and the scan ports are on the inner edge near its two corners.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Slice edge
     - Pins
     - Contents
   * - Outer (north in R0)
     - 853
     - Channel link (724) and hazard interface (129), about 0.17 um a pin
       on M5
   * - Inner (south in R0)
     - 646
     - Request, response, key_done, MBIST, scan, test, clock and reset,
       about 0.22 um a pin on M5

Top
---

The die is built up from the slice outline.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - West column (fabric ports, distributor head, arbiter tail, TAP, reset)
     - 30 um
   * - Four slices and three 10 um channels in a row
     - 4 x 141 + 3 x 10 = 594 um
   * - East band for port buffers
     - 5 um
   * - Die width
     - 30 + 594 + 5 = 629 um
   * - Two slice rows, a 30 um spine, and 5 um bands north and south
     - 5 + 141 + 30 + 141 + 5 = 322 um
   * - Die
     - 629 x 322 um

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Instance
     - Lower-left corner (um)
     - Orientation
     - Channel pins
   * - ``u_slice_0`` to ``u_slice_3``
     - x = 30, 181, 332, 483, y = 176
     - R0
     - north edge
   * - ``u_slice_4`` to ``u_slice_7``
     - x = 30, 181, 332, 483, y = 5
     - MX
     - south edge

With the slice outline fixed at RTL freeze the die is
716.256 x 413.910 um (296,466 um2, run R08). The spine is 58 um wide, not
30, because only its horizontal layers (M2, M4 and M6) carry the request
bus east and every slice's 270-bit response beat west: the slices block M1
to M6 and the top's only layer above them, M7, runs north and south. At
30 um global routing overflowed by 101,676 tracks. At 50 um 2,138 nets
crossed the middle of the die on 2,273 tracks, and the route overflowed once
the slices had 16 chains. The channels are 10.4 um.

The south row is mirrored so that each slice's outer edge faces its
channel pins. The channels between slices hold no standard cells, because
rows under 14 um beside a macro get no taps. The lockup latches sit in the
spine at the channel mouths, which is why the slice scan ports are near
the inner corners. The fabric, TAP, scan and test ports (723 pins) are on
the west edge at about 0.45 um a pin, and the clock enters at the
southwest corner.

Power grid
==========

A slice has M1 and M2 rails, vertical M5 and horizontal M6 straps, and a
grid over each macro onto its M4 supply stripes. Its supply pins are on
M6, and its signals route up to M6. The top adds vertical M7 straps joined
to the slices' M6 pins, one pair every 5.4 um, and an M8 and M9 mesh with a
pair every 10.8 um, and routes its signals up to M7. VDD and VSS bumps,
each on a 50 um pitch, are the feed points on M9. With an M7 pair every
10.8 um the top's VSS drop was 1.70% at the workload power; at 5.4 um it is
1.35%, and VDD 1.51% (run R08).

The static IR drop limit is 3% of the supply at 1.25 times the higher of
full-load and shift power, taking 2 mW for each SRAM macro. The drops of
the two levels add, so the budget is split 2.0% to the top and 1.0% to the
slice. Sign-off measures at the workload power, and the drop scales with
current, so its limits are 2.0 / 1.25 = 1.6% at the top and
1.0 / 1.25 = 0.8% in the slice. The project's script compares shift power
with full-load power and scales the result when shift is higher.

Clock tree
==========

The clock enters at the southwest corner. A trunk with a non-default rule
on M6 and M7 (double width and spacing, which the router draws at the
least width, since the layers' width tables lack that width, as the
section on the 16-lane derivative gives) runs up the west column and east
along the middle of the spine to the H-tree's root, about 560 um of wire
with a BUFx12f about every 140 um. From there a balanced H-tree reaches the
eight slice clock pins in three levels: a branch for each pair of columns,
then a driver for each column, which feeds the clock pins of its two
slices across the spine. Each slice's clock pin is at the middle of its
inner edge.

The top's registers hang on four taps, one beside each column driver at
the same depth, and the tree builder makes the tree below each tap. A slice
register sees the slice pin's arrival plus the slice's own tree, which the
top's taps do not have, so each tap has a chain of SLVT delay buffers ahead
of it. The chain is grown until the mean arrival of the tap's registers
comes within half a buffer of the slice registers' mean at FF, where hold
binds. The slice's mean register latency at each corner comes with its
timing views. The delay buffers are SLVT like the slice's tree, so that the
two scale alike between corners.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - Figure
   * - Corner pin to each slice clock pin
     - 350 ps
   * - Slice clock pin to its registers
     - 210 ps
   * - Insertion delay
     - 590 ps at most
   * - Skew over every register of the die
     - 100 ps
   * - Skew among the round unit's registers
     - 30 ps
   * - SRAM clock pins
     - about 40 ps early

The early SRAM clocks give hold margin at the macro inputs, whose Liberty
asks for 50 ps of hold, and setup margin on the read path.

Timing budgets
==============

The round-unit stage is the tightest path in the slice. The data path
(clock-to-QN and logic) carries the 5% OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Round-unit stage at SS
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Clock derate
     - -10
   * - Setup through the scan mux, RVT SDFHx1
     - -37
   * - Left for the derated data path
     - 923
   * - Divided by 1.05 for OCV
     - 879
   * - Clock-to-QN, RVT SDFHx1 at 40 ps slew and 3 to 6 fF (103 to 125)
     - -114
   * - Logic
     - about 765

The logic is planned at 650 ps. The rest covers the 30 ps skew among the
round unit's registers and the wires that placement adds.

The SRAM read (218 ps in Liberty, plus 10% for a typical-only view) is
registered at the macro with no logic in between. The 512-bit merge word
then runs from that register through the byte merge into the round unit in
the next cycle. A hazard lookup compares a 34-bit address with 16 entries
for three sources in one cycle and reduces the matches in the next.

Port budgets are external delays from the mean clock arrival. The time
left inside allows 30 ps of uncertainty, 50 ps of clock arrival away from
the mean, and the SDFHx1 setup (37 ps) or clock-to-QN (114 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay in / out (ps)
     - Left for an input (ps)
     - Left for an output (ps)
   * - Fabric (``fab_``)
     - 450 / 450
     - 433
     - 356
   * - Channel link (``ch<c>_``)
     - 400 / 400
     - 483
     - 406
   * - Hazard interface (``hz<c>_``)
     - 500 / 500
     - 383
     - 306
   * - TAP
     - 40% of ``tck``
     - 12 ns
     - 2 ns (``tdo`` leaves on the falling edge)

Channel and hazard ports go straight to a slice, so the slice's own
constraints add 50 ps to the external delays for the 5 um band and its
buffer (450 ps for the channel link, 550 ps for the hazard interface). The
slice's inner-edge ports face registers in the spine and take 400 ps of
external delay each way.

The scan and test ports take half the ``clk`` period each way. ``scan_en``
is timed in shift mode alone, from its port to the scan flops' SE pins and
the clock gates' test enables, against half the shift period (5,000 ps at
the 10 ns shift clock). The other modes hold it by case analysis, so no
path from it is timed there.

No multicycle or false path is planned inside ``clk``. The ``rst_n`` and
``trst_n`` pins are asynchronous, so the paths from them into the
synchronizer and into the TAP's reset pins are not timed. All paths after
the synchronizer are timed.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - ``tck``
     - 50 MHz, asynchronous
   * - Scan shift clock
     - 100 MHz
   * - Insertion delay from the corner pin
     - at most 590 ps
   * - Skew
     - within 100 ps
   * - External delays
     - fabric 450 / 450 ps, channel 400 / 400 ps, hazard 500 / 500 ps,
       TAP 40% of ``tck``
   * - Slice utilization
     - 53%, rectangular outline
   * - Channels between slices
     - at most 12 um
   * - Routing layers
     - slice to M6, top to M7, M8 and M9 for power
   * - SLVT cells
     - at most 28%
   * - Scan chains
     - at most 1,000 flops, within one flop of each other in a slice
   * - Hold buffers
     - under 8% of cell area
   * - Static IR drop
     - 3% at 1.25 times the higher of full-load and shift power (2.0% top,
       1.0% slice), checked as 1.6% and 0.8% at workload power
   * - Hazard reply
     - 4 cycles after the address (the limit is at most 4)
   * - Throughput
     - write interval x LANES at most 1,600
   * - Cells
     - 27,000 a slice and 12,000 at the top estimated, limits 54,000 and
       24,000

RTL freeze
==========

The RTL is frozen at the commit that records run R08. Both levels are
routed and run through sign-off from it, and the outlines above are fixed: the slice
at 162.432 x 172.800 um and the die at 716.256 x 413.910 um. Their sign-off
configurations hold the outlines as goals, and the slice's floorplan takes
its outline as given and reports the utilization that follows, since a
netlist a few cells smaller would otherwise snap it one grid step narrower.
A later RTL change needs a
reason from a report, a review case or a failing test, and goes through the
whole sign-off of both levels again.

Changes after freeze
--------------------

Three changes have been made after freeze. The second is the bounded wait
of release 1.1, and the third the TAP's update edge of releases 1.4 and 2.1
(see `Releases 1.4 and 2.1`_). The first is for review case C11. A read
held on one line and presented every cycle kept every entry of that line in
the table, because a lookup in the last three stages of the hazard pipeline
held each entry whose address it matched, written and failed entries
included. With partial writes chaining to the line, no entry of the line
was freed and the table filled, so writes to every other line stalled for
as long as the read was presented. The directed test ``+test=poll_chain``
shows this on the frozen RTL.

The freeing rule now holds only the entries that a lookup counted as open,
from its compare to its reply, as *Partial-write merge block interface*,
section Hazard lookups, states. An entry that is written back or fails in
cycle c is then held until cycle c + 3 at the latest. A lookup's reply is
fixed in its compare cycle, and the only later use of an entry number is a
promised forward, which holds its entry by itself from the compare until
its last beat is sent. A written or failed entry cannot be forwarded from
and gives no HOLD, so releasing it under a lookup changes no reply.

The Murphi pipeline model holds the same entries: the open entries of the
line for every source, and an entry allocated to the line in the compare
cycle. Its check that held lookups keep no resolved entry alive for more
than three cycles now covers written entries as well as failed ones. It
passes with the new rule and gives a counterexample with the frozen one
(switch BUG_C11). The change was reviewed against the requirements and
this plan before the RTL was changed, by working cases C11, DR2, write and
victim lookups across freeing and reuse, failed and chained entries, and
key writes through the new rule; the wording of the rule above comes from
that review. The whole sign-off of both levels is run again on the changed
RTL.

Bounded wait in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second change after freeze is the functional change of release 1.1.
In release 1.0 every pick of an entry number in the slice served the lowest
waiting number. In the testbench run ``+test=poll_chain`` a write to
another line was then answered up to 4,130 cycles after the fabric queued
it (seeds 1 and 2, and 2,766 at seed 3), because the entries of the polled
line were freed, reallocated and served first again and again. The
specification set no bound. Each of the six picks now rotates from the
number it served last, as *Partial-write merge block interface*, section
Line processors and entry arbiters, states. The preferences between units,
the allocation of the lowest free entry and every ordering rule are
unchanged. That section gives the bound as formulas and figures, and this
section derives them for LANES = 8 from the release 1.1 RTL. Every stage
time below is read from the RTL, and none rests on a measurement. Release
1.1 also keeps an entry from the line processors until its beat 1 is
stored, the fix of review case E1 (see `Beat 1 of a partial write`_), and
reads version 2 in its IDCODE (see `The top's ECO`_).

Port waits
^^^^^^^^^^

Each macro of the merge buffer and each table of the key table has its own
round-robin arbiter, which serves the first requester after the one granted
last. A client that asks is therefore granted before any other client is
granted twice. The key-write client and the key table's own writes are
active only while the slice holds no partial write, so they never compete.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Port
     - Clients that can ask while partial writes are live
     - Grants before one access
   * - Merge buffer, macro 0
     - read link, two line processors, hash-word reads, return link,
       write link
     - at most 5
   * - Merge buffer, macro 1
     - the same and the tag stage, once for each hash job
     - at most 6
   * - Key table A
     - two line processors, tag stage
     - at most 2
   * - Key table B
     - two line processors, hash stage
     - at most 2

The intake writes the merge buffer ahead of every client and takes no
grant. A partial write costs two cycles, one when beat 0 is allocated
(macro 0) and one when beat 1 arrives (macro 1, and its byte enables to
macro 0 in the same cycle). In any interval of L cycles the intake can
allocate the entries that are free at its start or freed from entries live
then (16 at most), one key write, and entries that are both allocated and
freed inside the interval. Such an entry is freed only after its write-back
has been accepted, which needs an encrypted line, or after it has failed.
A line processor encrypts a line at most once in 220 cycles (the five
blocks of a chained line), so two of them encrypt at most L / 110 + 4 lines
in L cycles. The intake therefore takes the merge buffer in at most
43 + L / 55 + 2 F cycles of any L, where F counts the entries that fail in
the interval. An intake cycle delays a waiting access by one cycle. The
stage times below count the arbiter waits alone, and the intake's cycles
are added once for the whole pass.

In a burst with 15 entries free, one access to macro 0 can wait for 5
grants and 31 intake cycles, against the 3 cycles allowed before review
case E2. Counting that worst case at every access would make
the hash unit slower than the MACs arrive, which is why the intake is
counted by its rate.

Stage times
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Stage
     - Time (cycles)
     - How it is read
   * - Round-unit slot, one block, start to next start
     - 44
     - twice the 22 cycles at 16 lanes
   * - Line processor, from an assignment until it asks for the next line
       (S_want)
     - at most 396
     - the previous line's last block (43) and eight blocks. Its block,
       merge and key accesses overlap the blocks with at least 18 cycles
       to spare at the arbiter waits above
   * - Line processor, from an assignment until the line is encrypted
       (S_lp)
     - at most 446
     - S_want, the last block and the write of the second cipher pair
       (1 + 6)
   * - One line processor, between two encrypted lines
     - at least 220 less one write's wait
     - the five blocks of a chained line
   * - Hash unit, from one take to the next while jobs wait (T_h)
     - at most 87
     - 44 with no wait, the key read (2) and eight word reads (20 on
       macro 0, 21 on macro 1), which follow the 4-cycle digits with no
       slack
   * - Hash unit and tag stage, from a take until the check or MAC is done
       (C_h)
     - at most 122
     - 71 with no wait, the hash unit's 43, the tag key (2) and the stored
       MAC (6)
   * - Read link, one request from load to the next load
     - 2 + Q_rd
     - request register
   * - Read link, cycles with ``rd_rsp_ready`` low for one response
     - at most 20
     - 3, and three buffer writes (5 + 6 + 6)
   * - Read link, from the last beat until the check waits
     - at most 15
     - 3, and the writes of beat 1 and the MAC (6 + 6)
   * - Write link, one write-back from start to the next start (u_wb)
     - at most 29 + 2 Q_wb
     - 12 with no wait, and three buffer reads (6 + 5 + 6)
   * - Return link and top arbiter, one completion (P_c)
     - at most 91 + 17 Q_rsp
     - 2, then up to eight other packets of up to 11 + 2 Q_rsp each, then
       its own beat
   * - Return link and top arbiter, one forward (P_f)
     - at most 109 + 18 Q_rsp
     - as a completion, with the read of beat 0 (4 + 5), and the wait for
       beat 1 (3 + 6) and its beat

A forward of another slice holds the top's grant between its two beats for
at most 3 + 6 cycles, plus that slice's intake cycles. That is where the 11
cycles of another packet come from.

Waits at each stage
^^^^^^^^^^^^^^^^^^^

A write W passes its stages in turn, and at each stage it waits for at
most c other entries of its slice, where c is 15 at most. The pass from
allocation to write-back acceptance is the sum of these terms:

* The write is allocated and reaches the old-line read in 4 cycles.
* The read waits for at most c + 1 loads of 2 + Q_rd cycles. Its data
  takes L_ch, plus at most 20 cycles for each of the 16 responses that the
  slice may take first, and the check waits 15 cycles after the last beat.
* The check waits at most W(c), derived below, and takes C_h.
* W is assigned after at most c other assignments. Each processor asks
  again within S_want of its own assignment, and one that asks while an
  entry is ready is given one in that cycle or, if the other processor is
  served in that cycle, in the next. After j (S_want + 1) cycles each
  processor has made at least j assignments, so W waits at most
  ceil((c + 1) / 2) x 397 cycles. The line then takes S_lp.
* The new MAC waits for the job in the hash unit and up to c other MACs,
  (c + 1) T_h cycles, and takes C_h. Checks never go ahead of a waiting
  MAC.
* The write-back takes at most (c + 1) u_wb, and the completion waits one
  cycle later.

This gives A(c) = 1,030 + W(c) + 118 (c + 1) + 397 ceil((c + 1) / 2) +
L_ch + (c + 1)(Q_rd + 2 Q_wb). With the intake's cycles the pass takes at
most (55 / 54)(A(c) + 43).

The completion then waits for at most 15 other completions and 16
forwards, because the return link alternates while both wait, which gives
16 (P_c + P_f) + 2 + Q_rsp = 3,202 + 561 Q_rsp. The top's grant also
waits for the intake cycles of the slice whose forward it holds, at most
43 + L / 55 for each of the eight slices, so the completion stage takes at
most T = (55 / 47) (3,546 + 561 Q_rsp).

Check wait
^^^^^^^^^^

The hash unit takes a MAC before a check, so a waiting check is bounded
only because MACs arrive more slowly than the unit takes them. Count from
the last cycle before W's check wait in which no MAC waited. From then on
the hash unit never idles. Until W's check waits it takes MACs alone, and
after that it takes at most c other checks before W's. The pick counts
entry numbers, so a number that was served as a MAC and then reused by a
new write can come back as a check, and that check is one of the c. The
unit also takes the job in progress at the start and every MAC that
arrives. In a window of w cycles the line processors encrypt at most
w / 110 + 4 lines, so the unit takes at most c + 5 + w / 110 jobs. Each job
takes at most T_h plus the intake's cycles. The checks taken in the window
may fail and free their entries and the entries chained to them, at most
15 (c + 2) in all. Then::

  w <= 87 (c + 5 + w / 110) + 43 + w / 55 + 30 (c + 2)

which gives W(c) = (117 c + 538) x 110 / 21. The bound needs T_h below 110,
the spacing of the MACs of two line processors that run chained lines.
T_h = 87 leaves 23 of those 110 cycles and the intake takes 2 more, so
each cycle of a job weighs 110 / 21 in W(c). A slower hash unit, or more
clients on the merge buffer, would lose the bound. The check wait
dominates B1.

Totals
^^^^^^

B1 is one pass with c = 15 and the completion, (55 / 54)(A(15) + 43 +
Q_req) + T. A write whose older entries of its line are accepted or failed
does not wait for them, so B1 also holds for it.

For B2, let X be an entry and P the youngest older open entry of its line
at X's allocation. If X waits for P, its pass starts once P is accepted or
has failed. If X is chained to P, its line processor wait starts once P
has merged, which is no later than P's acceptance, and its write-back
waits for P's acceptance. If P fails, a chained X fails in the next cycle
(the hazard table copies the failure in the cycle after it is set). Either
way X is accepted or fails at most one pass and one cycle after P. A write
with k older open entries is therefore accepted or fails within k + 1
passes and k cycles, and its completion follows.

Older entries of the line and entries of other lines share the 16
entries. An entry younger than X, of X's line, keeps its number until
after X's acceptance and does not wait for the read link, the hash unit's
checks, a line processor or the write link while X waits there. A pass
that starts after W's allocation therefore meets at most 15 - (k - i)
competitors, where i is the entry's place in the line, counted from 0 for
the oldest open entry to k for W. Two waits can have started before W's
allocation and are counted with c = 15: the pass of the oldest open entry,
and the line processor wait of at most one chained entry, since a chained
entry becomes ready only after the one before it has been assigned. The
MAC wait is always counted in full, because a chained entry can wait for
the hash unit beside its predecessor. This gives B2(k) as the interface
states it. The sum grows with k, so B2 is B2(15), a write behind 15 older
entries that each read the line and are written back in turn. That needs
each to use another key ID than the one before, with the key IDs holding
the same keys. Under different keys each of them fails its check, and a
failed pass is shorter, so B2(15) bounds that case as well.

Every failed entry outside W's check wait adds 2 intake cycles, 3 with the
factor 55 / 54. At the reference latencies of the interface (Q_req = Q_rd
= Q_wb = Q_rsp = 0, L_ch = 92) B1 is 22,728 cycles and B2 is 206,013.
Before review case E2 the derivation allowed 3 cycles for each
merge-buffer access and used measured stage times. It gave 11,588 and
104,363, and its hash unit took 60 cycles a job, where the arbiters allow
87.

Beat 1 of a partial write
^^^^^^^^^^^^^^^^^^^^^^^^^

The bound starts when beat 0 transfers at the slice, and the slice
allocates the entry then. A line processor reads the entry's byte enables,
which the intake stores with beat 1, as its first access, and reads bytes
32 to 63 later. A chained entry whose predecessor has merged is ready 3
cycles after its beat 0 transfers, and an idle line processor reads its
enables 2 cycles later.

Release 1.0 does not wait for beat 1. Beat 1 is stored in the cycle after
it transfers and goes ahead of that read, so it must transfer within 4
cycles of beat 0. If it arrives later, the write merges the enables and
data of an earlier write of that entry number, and its write-back carries
a wrong line with a valid MAC. The interface lists this as a known
limitation of release 1.0, with Q_req at 3 cycles as the condition under
which it cannot occur.

In release 1.1 the intake marks the entry of its open packet
(``beat1_pending`` and ``beat1_entry``) from the transfer of beat 0 until
the cycle in which it writes beat 1 to the merge buffer, and the hazard
table leaves that entry out of the line-processor pick. The intake holds
one packet at a time, so at most one entry is held, and its old-line read
and check are not held. W's own pass waits at most Q_req longer. The older
entries of its line sent their beat 1 before W's beat 0, since the beats
of a packet are not split on the link, so Q_req enters the bound once.
``+test=late_beat`` covers the hold (see *Design review*, case E1).

Runs and models
^^^^^^^^^^^^^^^

In ``+test=poll_chain`` at seeds 1, 2 and 3 the writes to other lines of
release 1.1 were answered within 1,270 cycles of being queued at the
fabric port, against 4,130, 4,130 and 2,766 cycles in release 1.0. That
time includes the fabric port and the distributor, so the time from
allocation, which B1 bounds, is shorter. Both are far inside B1. No run
reaches the bound's worst cases, and the bound is derived by hand.

The Murphi pipeline model checks the line-processor order of the rotating
pick and its bound of 15 other assignments. *Hazard protocol models*,
section Pipeline model, says what it leaves out. Neither model has the two
beats of a packet, so the beat 1 hold rests on the testbench and on the
derivation above. The whole sign-off of both levels has not been run on
the release 1.1 RTL.

The rotating picks do not bound the main controller's held accesses to a
line that partial writes keep chaining to, nor the wait of a request in
the distributor behind a slice with no free entry. The interface lists
the first as a known limitation, and the second is bounded only through
B2 of the slice that holds the request back.

Release 1.1 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is made as a functional ECO on the routed layouts of release
1.0, so that the floorplan, power grid, clock tree and wiring that passed
sign-off in run R11 are kept. The slice takes the rotating picks and the
beat 1 hold. The top takes a small ECO of its own beside the TAP, which
sets the version field of the IDCODE to 2 (see `The top's ECO`_), and its
GDS is merged with the new slice.

What stays frozen
^^^^^^^^^^^^^^^^^

The RTL, testbench, layout scripts and flow settings of release 1.0 are
not edited, and make still rebuilds the 1.0 layouts from them byte for
byte. Run R11 rebuilt both GDS files exactly as run R10 had. The one later
change to a 1.0 input drops the top's false path from the slices'
``scan_out`` pins, and the top rebuilt with it from the slice views of run
R11 gives R11's GDS, netlist, DEF and SPEF unchanged.

The changes of release 1.1 stand as patches in ``eco/``: the slice's RTL
change in ``eco/rtl.patch``, the IDCODE in ``eco/rtl_idcode.patch`` and
the test changes in ``eco/tb.patch``. Make applies them to a copy of
``rtl/`` and ``tb/`` under ``build/eco/src``, and the designs and sign-off
configurations of the ECO levels read that copy.

Steps
^^^^^

Each step runs from ``make eco`` and stops the build when it fails.

1. Synthesis. The patched slice RTL is synthesized with the script and
   settings of release 1.0.
2. Functional patch. ``scripts/eco_patch.py`` simulates the routed 1.0
   slice netlist and the new netlist from the same random register and
   input values, and pairs nets of equal function, first by structure and
   then by their simulated signatures. Every compare point whose function
   has changed (a register D pin, a macro or clock-gate input, an output)
   is driven from copies of the new netlist's unpaired cells. A register
   with a synchronous reset gets the reset as the last gate of its new
   cone, so that the late reset does not pass through the copied logic.
   The stored numbers of the six picks, 24 new registers, are added as
   scan flops.
3. Proof of the patch. A SAT solver (z3) proves every pair of nets that the
   patch uses and every unchanged register of the modules that the patch
   touches (hazard table, intake, read and write links, MAC control,
   return link and line processors). A pair that it cannot prove in its
   time is dropped, and its net is copied from the new netlist instead. A
   register that it cannot prove unchanged is patched like a changed one.
   The patch is checked again on fresh patterns after each change, and the
   step fails if it still differs or is unproved after 24 rounds. The
   proofs are needed because signature pairing alone paired nets of
   different function, and an early routed ECO built on such pairs failed
   the equivalence check of sign-off.
4. Layout patch (``flow/eco/slice_patch.tcl``). On a copy of the routed
   1.0 database the fill is removed, the new cells and flops are created,
   and the changed pins are rewired. A new load on a start net is taken
   from the branch of its buffer tree nearest to it, and a pin held at a
   constant is tied to the nearest spare tie cell. Each new flop is clocked
   from the nearest leaf of the clock tree and joins a shortest scan chain
   after its nearest flop, so the chains stay within one flop of each
   other. The new cells are spread by density among the start cells, which
   are locked, and legalized. Timing is repaired on the new cells alone,
   with every start cell dont_touch and locked. The step fails if a start
   cell was removed, resized or moved.
5. Routing (``flow/eco/slice_route.tcl``). The nets whose pins changed lose
   their wires and are routed again by an incremental global route and a
   detailed route. Where the router leaves faults, the nets that meet there
   are routed again, up to five rounds, because the router's own passes
   stall on the last few faults. The step fails if a fault is left. Timing
   is then repaired on extracted parasitics with the start cells locked
   again, and with no layer, cell or clock moves, so that no start net is
   rerouted. The start cells are checked once more, the fill is placed
   again, and the flow's own finishing stage writes the final database and
   the GDS. The slice's abstract and timing views are written again.
6. Top. The top's own ECO is made on its routed 1.0 database, as `The
   top's ECO`_ describes. Its GDS is merged with the new slice GDS, and its
   views are written again with the new slice views.

You can see the patched slice with its new cells marked with ``make
eco-slice-image``.

The top's ECO
^^^^^^^^^^^^^

Without a change to the top, nothing in the block would tell release 1.0
from release 1.1, although only release 1.0 needs Q_req of 3 cycles or
less (see `Beat 1 of a partial write`_). IEEE 1149.1 provides the version
field of the IDCODE (bits 31:28) for this, so release 1.1 reads version 2
where release 1.0 reads version 1. ``eco/rtl_idcode.patch`` changes the
package parameter ``IDCODE``, and the testbench patch expects the new
value.

The change is made on the routed 1.0 top in the same way as the slice's,
with these steps:

1. Synthesis. The patched top RTL is synthesized with the script, settings
   and slice views of release 1.0, so that only the RTL differs from the
   synthesis of the routed top.
2. Functional patch. ``scripts/eco_patch.py`` compares the routed 1.0 top
   netlist with the new one, with ``scan_en`` and ``test_mode`` held at 0.
   The lockup latches serve the scan path alone, so their inputs are no
   compare points (``--scan-only``). Every unchanged register of the TAP
   is proved unchanged. The patch has two changed register inputs, the
   capture values of ``u_tap.dr_shift_q[28]`` and ``[29]``, and four new
   cells. It must add no register, because the top's steps give a new
   register neither a clock leaf nor a place in a scan chain.
3. Layout patch (``flow/eco/top_patch.tcl``). On a copy of the routed 1.0
   database the fill is removed, the four cells are created and the two
   register inputs are rewired. Each new cell is placed at the middle of
   the start cells that it joins, a new load on a start net is taken from
   the branch of its buffer tree nearest to it, and the new cells are
   legalized with every start cell locked. Timing is not repaired here.
   On placement estimates the routed top reads misses that its extracted
   wires do not have, and a repair would add buffers to start nets. The
   step fails if a start cell was removed, resized or moved, and it lists
   the 13 start nets whose pins changed.
4. Routing (``flow/eco/top_route.tcl``). The changed nets lose their wires
   and are routed again incrementally, with the same rounds on router
   faults as in the slice's routing. The paths through the new cells are
   then timed on extracted wires at both corners, and a setup or hold
   miss stops the step, since there is no repair. The fill is placed
   again.
5. Finish. The flow's finishing stage writes the final database, and the
   GDS is merged with the patched slice's.

Every start cell other than fill keeps its master and place, and the clock
tree, the pins and the outline stay as signed off at 1.0. The netlist, the
base layers and the wires change by the four cells and the nets that they
join. The sizes above are those of the patch as it is built from
``eco/rtl_idcode.patch``, and the record of run R16, the release build of
1.1, gives the figures of the top's ECO.

Sign-off of the ECO levels
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each ECO level has its own sign-off configuration, with the limits of
release 1.0, its outline goals and a ``[frozen]`` table that compares the
final layout with the signed-off 1.0 DEF of that level.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Configuration
     - ``[frozen]`` keeps
     - What else differs from release 1.0
   * - ``signoff/mrg_slice_eco.toml``
     - ports, pins (shapes), pin order, outline (die and core), and
       placement (no start cell moved or removed)
     - Equivalence compares the final netlist with the synthesis of the
       patched RTL. The RTL check, the testbench, coverage and mutants run
       on the patched copy.
   * - ``signoff/mrg_top_eco.toml``
     - ports, clock tree, placement (no start cell moved or removed), pins,
       pin order and outline
     - Equivalence compares the final netlist with the synthesis of the
       patched top RTL, and the testbench runs on the patched copy. The
       slices are the ECO slice's abstract, timing views and GDS, and the
       levels check needs the slice's ECO run to pass on that GDS and RTL.

Both levels may thus gain cells and wires but keep every start cell in its
place, and the top keeps its clock tree as well.

Make targets
^^^^^^^^^^^^

At commit f78e281, ``make signoff`` built the 1.0 layouts, applied the ECO
and signed off the ECO levels (``mrg_slice-eco``, then ``mrg_top-eco``),
and ``make release`` did so under the release bars. ``make signoff-base``
signed off release 1.0 there. Release 1.2 folded the patches into the
sources, and release 1.3 replaced the ECO targets with those of a
metal-only change on the routed top (section Release 1.3), which run at
commit 2fa3ec3; the slice's functional ECO and the placement of new cells
rebuild from commit f78e281.

Figures from the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This section gives no figure of the ECO. The record of run R16, the
release build of 1.1, gives these:

* the size of the patch (new cells, new registers, rewired pins) and the
  pairs dropped as unproved
* the frozen check's counts at each level (cells added, removed, resized
  and moved, and nets rerouted)
* the farthest move of a new cell in legalization, and the distance from
  each new flop to its clock leaf
* the worst setup and hold slack through the top's new cells
* the router faults after the first detailed route and the rounds needed
  to clear them
* the slice's worst setup and hold slack in every mode and corner, against
  release 1.0
* the slice's power at the workload, which the top's configuration still
  takes as 34.85 mW from run R07
* the verdict of each ECO level and the result of the own checks

Release 1.2
~~~~~~~~~~~

Release 1.2 has the function of release 1.1 exactly, laid out again from
its RTL at both levels. The patches of 1.1 are folded into ``rtl/`` and
``tb/``, and the slice and the top go through the whole flow (synthesis,
scan, floorplan, grid, placement, clock tree, routing, fill and GDS) from
the settings of release 1.0, changed only where the area table and the
trials below show a cause. The slice's outline, pins and pin order and the
die stay as at 1.0, and so do the ports and the IDCODE (32'h2D5A0001), so
nothing in function mode tells 1.2 from 1.1. The hand-off package does,
by the checksums of its views and GDS. The scan chains are stitched anew
from the new placement, so their order differs from 1.1's and test
patterns must come from the 1.2 scan description. The TAP can't tell the
two apart, since the locked testbench expects 1.1's IDCODE.

The folded sources equal the copy that make applied 1.1's patches to in
run R16, file for file, so 1.2's RTL is 1.1's.

Area budget
^^^^^^^^^^^

The slice's core holds 26,638.7 um2, and its four SRAMs take 6,224.4 um2.
Utilization counts the standard cells without taps and fill, plus the
SRAMs, over the core. The standard cells may therefore take:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Utilization
     - Standard cells (um2)
     - Note
   * - 53.0%
     - 7,894
     - target
   * - 54.5%
     - 8,294
     - release 1.0 (54.49%), the aim of 1.2
   * - 55.0%
     - 8,427
     - the target's upper tolerance

The area by class of releases 1.0 and 1.1 (run R16) is in the run table
(``runs/area_1v0_1v1.rst``), made by ``scripts/area_classes.py``. Its main
lines, in um2 of cell area:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.0
     - 1.1
     - What 1.2 can do
   * - Registers and logic at synthesized size
     - 7,286.6
     - 7,286.6
     - New synthesis: 33 um2 more than 1.0 (the estimate grows from
       12,915.8 to 12,949.0 um2 with the SRAMs)
   * - Timing repair buffers, slew buffers, rebuilt logic, resizing
     - 592.5
     - 737.8
     - Placement keeps none of its own repairs (see below)
   * - Hold buffers
     - 204.4
     - 218.8
     - Kept at a 20 ps margin, since flat hold must keep 5 ps
   * - Clock tree
     - 42.0
     - 42.0
     - As the tree builder gives it
   * - Port buffers, tie and tap cells
     - 203.5
     - 203.5
     - Fixed: every port keeps its buffer
   * - Spare cells
     - 35.9
     - 35.9
     - Raised to about 1% of cell area, for a metal-only change
   * - ECO cells
     - none
     - 372.3
     - Gone: the change is in the RTL
   * - Dead cells (1.0 cones that the ECO replaced)
     - none
     - 251.3 (in the lines above)
     - Gone with the new synthesis

Two classes grow by the release's own targets: the spares by about
50 um2 (0.19 points) and the synthesized logic by 33 um2 (0.12 points).
From 1.0's 54.49%, the slice thus reaches 54.8% unless the repairs of the
layout shrink. Only the timing repair class can shrink by much. Hold
buffers serve the flat hold target, and port buffers, taps and ties are
fixed by rule.

Timing-driven placement at 1.0 kept 7,263 buffers of its own (+483.8 um2,
6.5% of the cell area that it placed, log message GPL-1013), sized on
wires and ideal clocks before the tree. After the tree, the repair took 1,372 buffers out again. With
``GPL_KEEP_OVERFLOW = 0`` placement still weights nets by timing but keeps
none of its repairs, and the repair after placement (slew and load) and
after the tree (setup and hold) does that work on the placed design.

Trials on the folded RTL
^^^^^^^^^^^^^^^^^^^^^^^^

Run R17 tried these changes on the slice, each judged at global routing
and, where it looked right, routed. Setup and hold are the flow's own
figures on extracted wires at SS and FF, before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 16 18

   * - Trial
     - Change from 1.0's settings
     - Utilization, global route
     - Utilization, routed
     - Setup / hold (ps)
   * - a
     - spares every 12.5 um, nothing else
     - 55.06%
     - not routed
     - +14.8 / +20.0 at global route
   * - b
     - as a, placement keeps no repairs
     - 54.86%
     - 54.86%
     - +39.8 / +18.2
   * - c
     - as b with 1.0's spares (20 um)
     - 54.66%
     - 54.66%
     - +18.4 / +15.8
   * - d
     - as c, with slack given to area and 25 ps of setup margin in every
       repair
     - 54.78%
     - 54.78%
     - +48.0 / +14.5
   * - e
     - as b, spares every 13 um, and the routed repair keeps 25 ps of
       setup and gives the rest back for area
     - 54.80%
     - 54.80%
     - +30.7 / +17.0

Trial a, 1.0's settings on the new RTL, lands over the 55% tolerance.
Placement without its own repairs (b) saves 53 um2 at global route, and
its routed setup slack (+39.8 ps) is higher than 1.0's at the same stage. Between b and c the worst setup path moved by 21 ps with
nothing but the spares changed, so the slice's setup slack is held by the
routed repair (e), which keeps 25 ps for the flat die and gives slack
beyond that back for area. A margin in every repair (d) cost 31 um2 more
than c. The spares of 1.2 sit every 14 um (92 groups), a little under trial e's
13 um, which gave 1.1%. A group holds gates and ties but no flop, so a
change that needs a register (as 1.1's 24 new scan flops did) can't be
made in metal alone.

Timing and clock budgets
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Budget of 1.2
     - Release 1.0 (1.1)
   * - Flat setup WNS at SS, every mode
     - at least +20 ps
     - +27.3 ps (+20.0)
   * - Slice setup WNS at SS, alone
     - at least +25 ps, so that the flat die keeps 20
     - +33.7 ps (+24.9)
   * - Flat hold WNS at FF, every mode
     - at least +5 ps
     - +9.8 ps (+3.3)
   * - Slice hold margin in repair
     - 20 ps after the tree, 10 ps on extracted wires
     - as 1.0
   * - Insertion delay at SS from the corner pin
     - at most 580 ps (limit 590)
     - 576.4 ps (588.5)
   * - Skew over the die's registers
     - at most 49.1 ps
     - 49.1 ps (61.2)

The slice loses 5 to 7 ps of setup in the flat die (33.7 to 27.3 ps at
1.0, 24.9 to 20.0 ps at 1.1), so its routed repair keeps 25 ps and the
flat die about 18 ps at the least. The flat check is what settles it.
Insertion delay is the latest arrival at any register. The slice's latest
register latency at SS is 209 to 216 ps in trials b to e against 221.2 ps
at 1.0, so the top's tree has some 5 ps more than at 1.0 for the
580 ps budget. Hold and skew are not shown by the slice trials, since both
are set where the slices meet the top's tree and wires: the flat checks of
the release build judge them, at the slices' channel inputs and at the
lockup latches between slices too. The top keeps 1.0's settings but for its spares, which
move from every 29 um to every 19.33 um across the spine, for about 1% of
its cell area (0.66% at 1.0).


Release 1.3
-----------

Release 1.3 is release 1.2 with the TAP's IDCODE version field set to 3,
made as a metal-only ECO on the routed 1.2 top. Nothing else of the
function changes, and the slice is release 1.2's, as built.

Its rules stand in ``eco/eco.mk``, and its sign-off configuration and
design file in ``eco/mrg_top_eco.toml`` and ``eco/mrg_top_eco.json``. They
are outside the build and CI of releases 1.4 and 2.1 and run at commit
2fa3ec3, where they stand in the Makefile, ``signoff/`` and ``designs/``,
and where ``rtl/`` and ``tb/`` hold release 1.2's sources. The make
targets below are those of that commit.

Why
~~~

Release 1.2 reads the IDCODE of release 1.1, 32'h2D5A0001, but its scan
chains are stitched anew, so 1.1's scan patterns do not apply to it. A
tester that reads the IDCODE to choose its patterns cannot tell the two
apart. The change comes after the base masks of 1.2, so it may use only
the spare gates and ties that 1.2 already places, and new wires.

.. list-table::
   :header-rows: 1

   * - IDCODE
     - Version field (bits 31:28)
     - Releases
   * - 32'h1D5A0001
     - 1
     - 1.0
   * - 32'h2D5A0001
     - 2
     - 1.1 and 1.2
   * - 32'h3D5A0001
     - 3
     - 1.3

Only bit 28 changes, from 0 to 1. The manufacturer, part number and the
fixed bit 0 stay.

The change
~~~~~~~~~~

The patch ``eco/rtl_idcode.patch`` sets the IDCODE in the RTL package, and
``eco/tb_idcode.patch`` sets the value that the testbench expects. Both are
applied to a copy of the RTL and testbench, with ``rtl/`` and ``tb/`` left
at release 1.2's, so that ``make`` at commit 2fa3ec3 builds 1.2 byte for
byte.

In the TAP, Capture-DR with IDCODE selected loads the shift register with
the IDCODE (section TAP of the interface document). In the 1.2
netlist, the D input of ``u_tap.dr_shift_q[28]`` is an inverter on an
OA222 whose output is the complement of the bit's next value; in
Capture-DR under IDCODE that next value is 0. The new function is the old
next value OR'ed with "Capture-DR with IDCODE selected". The 1.2 netlist
already has a net that is low exactly then (the OR2 output that enables
the IDCODE capture of the neighbouring bits), so one gate makes the new
value:

* ``D = OAI21(A1 = capture net, A2 = tie low, B = OA222 output)``, that is
  the old value, or 1 in Capture-DR under IDCODE.

The register's D pin moves from the inverter's output to the gate's
output. The inverter stays in place with no load.

The ECO is found by script, not by hand (``make eco-top-spares``):

#. The patched top is synthesized with 1.2's script and slice views, and
   ``scripts/eco_patch.py`` finds the compare points (register inputs,
   macro pins, outputs) whose function differs from the routed 1.2
   netlist, by simulation, with the new netlist's cells behind them. It
   finds one point, the D input above, behind two new cells (an OA332 and
   an OAI21) that no spare group holds.
#. ``scripts/eco_spares.py`` rebuilds each changed point from spare gates
   and existing nets: it takes the nets up to three levels into the old
   point's fan-in and the patch's inputs, tries each spare gate with its
   unused inputs left on their ties, then a gate behind a spare inverter,
   and keeps the realization with the fewest gates whose group is nearest
   to the register. It then simulates the rewired netlist against the new
   one at every compare point on fresh patterns, and proves each changed
   point with a SAT solver. It fails if the patch needs a register (the
   groups hold no flop), if no realization is found, or if no group within
   40 um of the register holds the gates.

Spares
~~~~~~

The top's 63 spare groups (``flow/spare_cells.tcl``, every 48 um across and
19.33 um up the spine) each hold two inverters, a buffer, a NOR2, an AO22,
an OAI21, an AOI21 and a NAND2, with one tie of each level. The ECO takes
``spare_oai21_14`` of group 14, 19.9 um (Manhattan) from the register; its
A1 leaves the group's low tie and B its high tie, and A2 stays on the low
tie. The ties of group 14 stay, with one load less each. The other 503
spare gates stay free for later changes: 62 OAI21, 126 inverters and 63 of
each other kind.

Nets and layers
~~~~~~~~~~~~~~~

Six nets change their pins and are routed again: the new net from the
spare gate to the register, the capture net and the OA222 output (one
load more each), the inverter's output (one load less), and the two ties of
group 14 (one load less each). Every other net keeps its wires: for the
route, each of them is held as a special net whose shapes are fixed, and
gets its own wires back afterwards. The changed nets are routed on the
signal layers M2 to M7 with vias V1 to V6, and may reach the cells' pins on
M1. No cell, fill cell or base layer changes. M8, M9 and the vias V7 and
V8 carry only the power grid and keep every shape, which the frozen check
of ``mrg_top-eco`` compares; the GDS files of 1.2 and 1.3 are compared
layer by layer as well, and that comparison fails on any change below M1
or on M8, M9, V7 or V8.

Timing
~~~~~~

The change is on tck (20 ns period in every mode). The new gate takes the
place of the inverter in front of the register, behind the same OA222, so
every path into the register (its own output for the hold, bit 29 for the
shift, the synchronized fail bit 20 for MBIST_STATUS, and the capture net)
ends in an OAI21 with about 40 um of new wire in place of an inverter.
Setup on tck has some 19 ns to spare. The later last stage and the longer
wire can only add delay to those paths, so hold on the register gains; its
tightest hold path, from ``u_fail_sync[20]``, is the one to watch at FF.
The two nets that gain a load (the capture net and the OA222 output) feed
other TAP registers, whose paths grow by that load alone. The new wires run
beside clk paths in the spine, which may shift their slack by a few
picoseconds through coupling. The layout stage extracts the routed wires and
times every path through the spare gate at both corners, and stops on a
miss; sign-off then times every mode at SS and FF.

Scan and test
~~~~~~~~~~~~~

The TAP's flops are kept off the scan chains (``SCAN_EXCLUDE`` of the top's
flow), and the ECO changes no flop, lockup latch or chain, so the scan
description of 1.2 holds for 1.3 unchanged: ``make
scan-sim-base-description`` loads and unloads every chain of the 1.3
netlist with the description traced from the 1.2 layout. The MBIST bench on
the final netlist reads the IDCODE through the TAP and must find the
patched package's value, 32'h3D5A0001; a run with another version field
must fail.

The patch does not leave the version bits on ties of their own. Each
IDCODE bit is a constant in the capture logic of its shift-register bit,
which synthesis merged with the other data registers' capture, so bit 28
now comes from the old logic and the spare gate. A later version change is
one ECO of this kind for each bit that changes: a bit that goes from 1 to 0
takes a rewire or a tie (bit 28 back onto its unloaded inverter, or the
capture input of bit 29's OA332 onto a high tie), and a bit that goes from
0 to 1 takes a spare gate, as bit 28 does here. Version 4, for example,
changes bits 28 to 30. None of them is a change of one connection.

Sign-off
~~~~~~~~

``eco/mrg_top_eco.toml`` (name ``mrg_top-eco``) includes the locked
top limits, has the same modes, and a ``[frozen]`` table whose start is
the routed 1.2 top (``build/mrg_top/final/mrg_top.def``), keeping the base
layers, placement, clock tree, ports, pins, pin order and outline, and
every shape on M8, M9, V7 and V8. Its equivalence check compares the final
netlist with the synthesis of the patched RTL, and its testbench, coverage
and mutants run on the patched copy. The slice is signed off as
``mrg_slice``, whose report the top's levels check reads. At commit
2fa3ec3, ``make PART=x8 signoff`` builds 1.2, applies the ECO and signs
off ``mrg_slice`` and ``mrg_top-eco``, and the hand-off package and
netlist benches take the 1.3 top; ``HANDOFF_LEVELS=base`` gives 1.2's
package there.


The 16-lane derivative
======================

Release 2.0 is a second part built from the same RTL with 16 byte lanes in
the round unit, so that a slice takes a partial write about every 100
cycles instead of 200. Its function, ports, packets and ordering rules are
those of the 8-lane part, and the part number in its IDCODE tells the two
parts apart. Release 2.1 is to release 2.0 what release 1.4 is to release
1.3 (see `Releases 1.4 and 2.1`_).

What changes and what stays
---------------------------

The derivative is built from ``rtl/x16/mrg_pkg.sv`` and
``rtl/x16/mrg_mac_ctrl.sv`` in place of ``rtl/mrg_pkg.sv`` and
``rtl/mrg_mac_ctrl.sv``. The two packages differ in two parameters, the two
MAC controls in the hash unit's pick, and every other RTL file is shared.
``rtl/x16/differences.diff`` lists every difference, and ``make
part-sources`` fails when the two sets differ otherwise, for example after
a change to a shared file that its derivative copy lacks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Parameter
     - 8-lane part
     - 16-lane part
   * - ``LANES``
     - 8
     - 16
   * - ``IDCODE``
     - 32'h4D5A0001 (part number 16'hD5A0, version 4, release 1.4)
     - 32'h2D5A1001 (part number 16'hD5A1, version 2, release 2.1)

In the round unit LANES sets HALVES = 16 / LANES. At 8
lanes (HALVES = 2) a slot holds each pipeline stage for two cycles, one for
each half of its state, and a two-bit phase counter selects the half. At
16 lanes (HALVES = 1) the composite-field inverse of stage 1 and the
stage-2 network are 16 lanes wide, so a slot passes each stage in one cycle
and completes a round every two cycles. The phase counter has one bit and
only alternates the slots. The key-schedule step runs in the slot's stage-2
cycle from the staged round key, and AddRoundKey takes its output
directly, where at 8 lanes the step runs in the slot's second stage-1 cycle
and stage 2 reads the stored key. The key schedule's own four-lane inverse
and the tag cipher do not depend on LANES.

The derivative's MAC control lets a waiting MAC and a waiting check take
turns for the hash unit, which gives the check wait its bound (see
`Write-wait bounds at 16 lanes`_). The 8-lane part keeps its MAC-first
pick. The pick is in a file of the derivative's own, not behind
LANES in the shared file, so that the 8-lane sources stay those that were
signed off.

Everything else is the 8-lane part's: the ports and their pin sides, the
four SRAM macros of a slice, the clocks, the modes, the targets, and the
RTL modules with their names (``mrg_slice``, ``mrg_top`` and every unit
below them).

The 8-lane part's sources and layouts do not change with the derivative.
``make`` builds it by default (``PART=x8``) from ``rtl/mrg_pkg.sv`` into
``build/``, with its frozen outline and its sign-off levels ``mrg_slice``
and ``mrg_top``. ``make PART=x16`` builds the derivative into
``build/x16`` and signs it off at the levels ``mrg_slice_x16`` and
``mrg_top_x16`` (``signoff/mrg_slice_x16.toml`` and
``signoff/mrg_top_x16.toml``), so both parts build side by side from one
checkout.

Write interval at 16 lanes
--------------------------

At 16 lanes a block takes 21 or 22 cycles in its slot from start to done.
The start takes one cycle, and the ten rounds of two cycles begin at the
slot's next stage-1 cycle, which comes one or two cycles later by the phase
of the slot schedule. The slot takes its next block in the cycle after
done. Blocks that follow each other without a gap keep to the 21-cycle
phase, so a busy slot starts a block every 22 cycles, as `Write
interval`_ states for the RTL. A line takes nine blocks on the slot of its line
processor (the tweak, four decryptions and four encryptions), and the two
slots run side by side, so the round unit allows one line every
9 x 22 / 2 = 99 cycles. That is within the 100-cycle interval of `Write
interval`_ with 1% to spare, and gives write interval x LANES = 1,584
against the target of at most 1,600.

The hash unit has less room. A job takes 44 cycles from take to take with
no port wait (`Stage times`_), and a line that reads its old line needs two
jobs, its check and its new MAC. At one line every 99 cycles the hash unit
is then busy 88 cycles in each 99, which leaves 11 cycles a line for its
port waits before the hash unit, not the round unit, sets the interval.
The 72 cycles in each 100 that `Write interval`_ gives count only the nine
four-cycle Horner steps of each job.

The testbench's workload run measures the interval as the interface
specification defines it. Every slice receives partial writes to fresh
lines, with key IDs alternating line by line, an old-line read latency of
10 to 60 cycles and random stalls on the links. The random lookups of the
run come only from the full-line write and victim sources, so no line is
chained or forwarded. For each slice the run takes the mean spacing of
its completions from the ninth completion to the last one at or before
the cycle in which any slice accepted its final write, so that every
slice is still fed while the window lasts. The two line processors finish
their lines in turn and unevenly spaced (at 8 lanes 47 cycles apart, then
349), so the window spans an even number of intervals and holds as many
lines of one processor as of the other. It spans at least 40
intervals at 8 lanes and 100 at 16 lanes. The figure
``write_interval_cycles`` is the worst slice, rounded up to a tenth of a
cycle.

At 16 lanes the waits at the hash unit move single completions away from
a steady rate. Longer runs were made with a local change to the write
count that is not committed, 150 writes a slice at 8 lanes and 200 at 16
lanes. Between the eighth completion and the end of the feed, the slices'
completions strayed from their mean rate by up to 62 cycles at 16 lanes
and 6 cycles at 8 lanes, and the mean intervals were 98.95 to 99.12
cycles and 197.99 to 198.01. A window of 100 intervals therefore keeps
the error within about 0.6 cycles at 16 lanes, and 40 intervals keep it
within 0.2 cycles at 8 lanes.

The figures below come from ``signoff run signoff/NAME.toml --only
design,bench,goals`` at each level, run ``+test=workload``, at commit
cc62178. The slice and top levels run the same testbench on the same
RTL and give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 8 lanes, slot arithmetic
     - 8 lanes, workload run
     - 16 lanes, slot arithmetic
     - 16 lanes, workload run
   * - Write interval (cycles)
     - 198
     - 198.0 on every slice
     - 99
     - 99.0 to 99.4 (worst slice 5)
   * - Write interval x LANES
     - 1,584
     - 1,584.0
     - 1,584
     - 1,590.4
   * - Target
     - at most 1,600
     - at most 1,600
     - at most 1,600
     - at most 1,600

The measurement agrees with the slot arithmetic, so the margin to the
1,600 target is about 1% at both lane counts. In the workload every line
reads its old line, so each line needs one check and one MAC at the hash
unit.

Write-wait bounds at 16 lanes
-----------------------------

The 16-lane part has bounds B1 and B2 of the same form as the 8-lane part.
They are derived here from the derivative's RTL, as a change to `Bounded
wait in release 1.1`_. Three things differ
at 16 lanes: a block takes half the time, the intake can take the merge
buffer twice as often, and the hash unit lets a waiting MAC and a waiting
check take turns. The port waits, the hash unit and tag stage (T_h = 87,
C_h = 122), the read and write links and the return path keep the stage
times of `Stage times`_, because their timing does not depend on LANES.

Turns at the hash unit
~~~~~~~~~~~~~~~~~~~~~~

With MACs first, the check wait has no bound at 16 lanes. The MACs of two
line processors on chained lines can come every 55 cycles, a hash job takes
up to 87 cycles at the arbiter waits, and the inequality of `Check wait`_
then holds for every w. The MAC control of the 16-lane part therefore keeps
a turn flag (``check_turn_q`` of ``mrg_mac_ctrl``). The flag is set
when the hash unit takes a MAC while a check waits, and cleared when it
takes a check. While it is set, a waiting check goes ahead of the MACs.
While a check waits, the hash unit never takes two MACs in a row, and while
a MAC waits it never takes two checks in a row. The 8-lane part keeps the
MAC-first pick, and its netlists are unchanged.

A waiting check W is taken after the job in progress, at most c other
checks and at most c + 1 MACs, one before each check including W's. Each
job takes at most T_h plus the intake's cycles, and the failure term of
`Check wait`_ is unchanged::

  w <= 87 (2 c + 2) + 43 + 2 w / 55 + 30 (c + 2)

This gives W(c) = (204 c + 277) x 55 / 53, which is 3,463 cycles at c = 15
against 12,011 at 8 lanes. The rate of the line processors no longer
enters. A waiting MAC is taken after the job in progress, at most 15 other
MACs and at most 16 checks, one before each of those MACs and before its
own. Its wait is therefore at most 32 T_h = 2,784 cycles, and this is
counted in full in every pass, because chained entries younger than the
write can wait for the hash unit beside it (see `Totals`_).

Line processor at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block takes 21 cycles from start to done and 22 from start to start when
the slot's next start follows its done. Each slot enters stage 1 on
alternate cycles, so a start that comes d cycles later while the other slot
keeps the round unit's clock running begins its rounds one cycle later
still when d is odd, and costs up to d + 1 cycles.

In a line that reads its old line, two starts can be late at the arbiter
waits. When the second block of a decrypted pair is done (decryption 1 or
3), the line processor starts the next block (decryption 2 or encryption
0), reads the block that follows it, then the write data, and then writes
the merged plaintext, one access at a time. The block just started cannot
hand over its result until the merged pair is written, which can take until
24 cycles after its start instead of 21. The block after it then starts up
to 3 cycles late and, with the slot phase, costs up to 4 cycles. Hence::

  S_want <= 21 + 8 x 22 + 1 + 2 x 4 = 206

where at 8 lanes the same accesses fit inside the 44-cycle blocks. S_lp
adds the last block and the write of the second cipher pair, which can also
wait 2 cycles behind a read of the next line that the line processor has in
flight.

These interactions are easy to miss in a count from the RTL, so the line
processor was also searched exhaustively. The search stands in
``protocol/stage_times`` and runs with ``make stage-times``, which fails on
any figure below that it does not reproduce. It builds ``mrg_line_proc``
and ``mrg_round_unit`` from the RTL of the part, with the round unit's
clock gate taken as an enable, and explores every reachable state, from
about 70,000 to 780,000 depending on the case, under these conditions:
lines assigned at any time and either plain or chained, any starts on the
other slot, each merge-buffer access granted after up to 5 other grants on
macro 0 and 6 on macro 1, each key read after up to 2, and any cycles in
which the intake holds the port. Registers without a reset value start
unknown, and no measured output depends on them. It gives the longest times
in the table below. The 206 of the hand count holds while the tag stage
takes macro 1 once a hash job. The intake's cycles can delay one access of
the tag stage towards the next, so the bound uses the values with the tag
stage ahead of every access on macro 1 and with each intake cycle counted
once, 208 and 237. The intake's cycles can then be added once for the whole
pass, as at 8 lanes. A chained line has five blocks, and although its first
encryption waits for the predecessor's plaintext and its own merges, it
asks again within 167 cycles. A search of the same kind on
``mrg_mac_ctrl``, ``mrg_ghash64`` and ``mrg_tag_cipher``, in the same
folder and make target, gives at most 86 cycles from take to take and 121
from a take to the end of the check or MAC, within the T_h and C_h that the
bound keeps. It also finds at least 38 cycles between two accesses of the
tag stage, so the line-processor search, which lets the tag stage go ahead
once in 36 cycles, allows more than the hash unit can do.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Line processor, longest time (cycles)
     - Tag stage once a hash job
     - Tag stage ahead of every access
     - With the intake's cycles
   * - From an assignment until it asks for the next line (S_want)
     - 206
     - 207
     - 208
   * - From an assignment until the line is encrypted (S_lp)
     - 235
     - 236
     - 237

The line processor's wait in A(c) therefore takes 209 cycles for each
assignment pair, and the wait of a chained entry's line processor in B2(k)
is 8 x 209 = 1,672 cycles.

Totals at 16 lanes
~~~~~~~~~~~~~~~~~~

The pass is summed as in `Waits at each stage`_, with S_lp = 237, the MAC
wait of 2,784 cycles counted in full and the other terms unchanged::

  A(c) = 3,605 + W(c) + 31 (c + 1) + 209 ceil((c + 1) / 2)
         + L_ch + (c + 1)(Q_rd + 2 Q_wb)

The constant is the 584 cycles of the 8-lane constant that lie outside the
line processor, S_lp and the MAC wait, and 31 (c + 1) holds the read
requests (2) and write-backs (29). In any L cycles the intake takes the
merge buffer for at most 43 + 2 L / 55 + 2 F cycles, so a pass takes at
most (55 / 53)(A(c) + 43), and the completion stage takes at most
T = (55 / 39)(3,546 + 561 Q_rsp). B1 and B2(k) follow as in `Totals`_,
and *Partial-write merge block interface*, section Write latency, gives
them for both parts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - 8 lanes
     - 16 lanes
     - Reason
   * - Round-unit slot, one block, start to next start
     - 44
     - 22
     - a round every two cycles
   * - One line processor, between two encrypted lines
     - at least 220 less one write's wait
     - at least 110 less one write's wait
     - the five blocks of a chained line
   * - Intake cycles in any L cycles
     - at most 43 + L / 55 + 2 F
     - at most 43 + 2 L / 55 + 2 F
     - two for each entry freed and taken again
   * - Check wait W(c)
     - (117 c + 538) x 110 / 21
     - (204 c + 277) x 55 / 53
     - turns at the hash unit
   * - New MAC's wait
     - (c + 1) T_h
     - 32 T_h in every pass
     - turns, and younger chained entries
   * - S_want and S_lp
     - 396 and 446
     - 208 and 237
     - the exhaustive search above
   * - Constant and step of A(c)
     - 1,030 and 118
     - 3,605 and 31
     - S_lp and the MAC wait
   * - Line-processor step in A(c), chained entry's wait in B2(k)
     - 397 and 3,176
     - 209 and 1,672
     - S_want + 1
   * - One pass with the intake's cycles
     - (55 / 54)(A(c) + 43)
     - (55 / 53)(A(c) + 43)
     - the intake rate above
   * - Completion stage T
     - (55 / 47)(3,546 + 561 Q_rsp)
     - (55 / 39)(3,546 + 561 Q_rsp)
     - eight slices, each with the intake above
   * - B1 and B2 at the reference values
     - 22,728 and 206,013
     - 14,726 and 124,603
     -
   * - B1 and B2 for the testbench's channel
     - 22,744 and 206,273
     - 14,742 and 124,869
     -

The testbench's channel has a read's data ready within 60 cycles and sends
due responses earliest first at most 3 cycles apart, so with 16 reads
outstanding L_ch = 60 + 16 x 3 = 108, where the reference channel gives
60 + 16 x 2 = 92. With every Q at 0 and the figures rounded up, the 16-lane
part gives 14,742 and 124,869 cycles for that channel. These are the goals
``bench_max_wait_cycles`` and ``bench_max_chain_wait_cycles`` of the levels
``mrg_slice_x16`` and ``mrg_top_x16``, and the figures to which the
testbench holds its writes at 16 lanes. As at 8 lanes, the testbench holds
each write to a bound of its own from the latencies that the write met,
plus 16 cycles for the distributor.

Runs at 16 lanes
~~~~~~~~~~~~~~~~

The sign-off bench runs at 16 lanes give these worst waits of the writes
that the testbench holds to the bound, which it now judges against the
16-lane bounds in every run. They are measurements and bound nothing. The
column for the MAC-first pick comes from a bench run on the RTL before the
turns were added, made while the testbench did not yet hold 16-lane writes
to a bound.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Run
     - ``wait_cycles``, turns
     - ``chain_wait_cycles``, turns
     - ``wait_cycles``, MAC first
     - ``chain_wait_cycles``, MAC first
   * - ``workload``
     - 398
     - 440
     - 398
     - 440
   * - ``hazard+late_beat``
     - 783
     - 818
     - 783
     - 818
   * - ``chain+writeback_order``
     - 995
     - 1,192
     - 995
     - 1,192
   * - ``poll_chain+starve`` (with ``check_turns`` since run R23)
     - 2,099
     - 2,225
     - 2,499
     - 2,225
   * - ``mac_fail+entry_reuse+mac_order``
     - 629
     - 419
     - 629
     - 419
   * - ``hash_collision+completion_order``
     - 429
     - 143
     - 429
     - 143
   * - ``keys+key_reads``
     - 1,976
     - none
     - 1,992
     - none
   * - ``reset_all``
     - 572
     - none
     - 572
     - none

The worst waits, 2,099 and 2,225 cycles, are far inside 14,742 and
124,869, as at 8 lanes, where the release build (run R20) gave 3,740 and
4,011 against 22,744 and 206,273. No run comes near the bounds' worst
cases, and the bounds are derived, not measured. For the same reason the
bounds cannot tell the turns from the MAC-first pick: a copy of the RTL
whose turn flag stays low kept its worst waits at 2,499 and 2,225 cycles,
because in any traffic that the ports can make the hash unit serves the
MACs faster than they come (jobs of 43 to 50 cycles, MACs 44 to 66 cycles
apart). A copy whose line-processor pick serves the lowest entry first does
fail, in ``poll_chain+starve``, with a write that waits 16,168 cycles
against its tier-1 bound of 14,845.

The ``check_turns`` test, appended to the ``poll_chain+starve`` run of both
16-lane levels, judges the turns through their effect on the order of
completions. Each slice keeps three writes open on each of two chained
lines, so that both line processors keep asking for MACs, and then gets
three bursts of eight writes whose old lines fail their MAC check. While
a burst's checks wait, a write whose MAC is taken after the last of them
completes after every check of the burst, since the hash unit finishes its
jobs in the order taken, and the turns allow one MAC for each check taken.
The test counts the writes answered OK between the moment every check of a
burst waits and the burst's last failed completion, and holds them to the
checks that could be taken in that window plus the 15 completions that a
slice may send ahead of a waiting one (at 8 lanes, to the line
processors' rate, one line every 110 cycles plus 4). The derivative gives
0 to 3 against limits of 22 and 23, the 8-lane part 0 against 8, and the
copy with MACs first 27 to 31, which fails every burst (run R23). Its
margin is modest: with slower line processors the MAC-first copy could
pass.

Limits of the derivation
~~~~~~~~~~~~~~~~~~~~~~~~

The figures rest on the hand derivation above and on the two searches of
``protocol/stage_times`` (``make stage-times``). The searches hold each
client of a port to the round-robin bound of `Port waits`_, take any
pattern of intake cycles and any activity on the other slot, and so cover
more cases than the slice can produce. They do not model the rest of the
slice, and the intake's rate enters only through the factor 55 / 53. The
counts of W(c) and of the MAC wait under the turns are counted from the
pick's RTL and were not searched. The 8-lane bench was not run again,
because the turns exist only at 16 lanes and the 8-lane RTL is unchanged.

The searches also check the 8-lane stage times, which the interface keeps
as released, on the 8-lane package and MAC control. Two of them are short.
S_lp is 447 at the arbiter waits, one more than `Stage times`_, because the
write of the second cipher pair can wait 2 cycles behind a read of the next
line. With each intake cycle counted once, S_want and S_lp are 397 and 448,
because a late start can lose cycles to the slot phase. T_h and C_h, on the
other hand, are at most 86 and 121. With all four searched values the
8-lane figures at the reference values come to 22,062 and 198,935 cycles,
so the released 22,728 and 206,013 still hold.

The 8-lane A(c) counts the new MAC's wait with c competitors, although
younger chained entries of the line can go ahead of it, as `Totals`_
notes. Its B2(k) still holds as a sum, because each chained entry is
charged a whole pass with a read and a check that it never makes, far more
than the one job by which its MAC can lengthen the passes of older entries.
At 16 lanes a check can follow each such MAC and the charge for a read and
a check is smaller, so the MAC wait is counted in full there. That costs
18,960 cycles at k = 15, where counting it with c competitors would give
105,643 instead of 124,603.

Slice outline
-------------

The derivative's outline comes from its own first synthesis, as the 8-lane
outline came from the 8-lane part's, and is not copied from either part's
figures. ``flow/floorplan.py`` reads the synthesized netlist, adds the scan
flops' growth, a growth for repair and the tap cells, and sizes the core
for a utilization that it is given. For the 8-lane part the plan took 4%
for repair; the routed 8-lane slice of run R20 holds 8,320.5 um2 of
standard cells against 7,437.7 um2 after synthesis with scan flops counted,
a growth of 11.87%, and the derivative is sized with that measured figure.

The placement check of CI holds the placed slice to 53% within 2 points,
and the own check holds the routed slice to the same window. Sized for 53%
(runs R21 and R22, 172.800 x 172.800 um), the derivative placed at 50.9%
and routed at 53.29%, so the placed slice missed the window. Sized for 54%,
it places at 51.8% and routes at 54.33%, both inside. The height stays
172.800 um, since the floorplan script takes the height on its 8.64 um grid
and sizes the width to the area.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - 8-lane part (R20)
     - 16-lane, sized for 53% (R22)
     - 16-lane, sized for 54% (R23)
   * - Cells after synthesis
     - 50,145 (7,658 registers)
     - 52,170 (7,666 registers)
     - 52,170 (7,666 registers)
   * - Standard-cell area after synthesis
     - 6,879.4 um2
     - 7,164.7 um2
     - 7,164.7 um2
   * - Growth of the scan flops
     - 558.3 um2
     - 558.9 um2
     - 558.9 um2
   * - Four SRAM macros
     - 6,224.4 um2
     - 6,224.4 um2
     - 6,224.4 um2
   * - Outline
     - 162.432 x 172.800 um, frozen at RTL freeze
     - 172.800 x 172.800 um
     - 169.776 x 172.800 um (29,337 um2)
   * - Placed utilization (CI's check)
     - 53.2%
     - 50.9%
     - 51.8%
   * - Routed utilization (own check)
     - 54.60%
     - 53.29%
     - 54.33%

The 16 byte lanes add 2,025 cells and 285 um2 of logic to the slice, 4% of
its cells, because only the round unit's S-box and MixColumns networks
widen and its registers stay 128 bits wide. The macro stacks, the rows
above and below them, the pin edges and the clock pin's place follow the
outline as they do at 8 lanes.

Die, channels and spine
-----------------------

The die is built up from the slice outline by the same script and rules as
the 8-lane die: the 30 um west column, four slice columns with a channel
between each pair, the 5 um east band, two slice rows either side of the
58 um spine and 5 um bands north and south.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 8-lane part
     - 16-lane part (R23)
   * - Die
     - 716.256 x 413.910 um (296,466 um2)
     - 747.360 x 413.910 um (309,340 um2)
   * - Channels between slices
     - 10.368 um
     - 10.800 um
   * - Spine
     - 58.050 um
     - 58.050 um
   * - Slice columns (lower-left x)
     - 30.24, 203.04, 375.84, 548.64 um
     - 30.24, 210.816, 391.392, 571.968 um

The die is 31.1 um wider and as tall. The pins keep their sides and their
order, and the fabric, TAP and test ports stay on the west edge, so the
integrator's floorplan changes only in the die's width and the x of each
slice's channel and hazard pins. ``signoff/mrg_top_x16.bumps.toml`` holds
the derivative's bump feed points, written by ``make PART=x16 top-bumps``
from its floorplan.

On the first derivative die (runs R21 and R22, channels of 10.368 um) one
channel's M6 straps of the top's grid ended 0.052 um from the slice's own
M6 pins, under the 0.072 um that wide M6 needs, since pdngen ends a strap
at its last via and that via stood on an M7 strap at the slice's edge. The
floorplan's last hook pulls such strap ends back to 0.1 um from the slice
and removes the vias on the cut stubs (40 strap ends and 48 vias there).
On the die of run R23 and at 8 lanes no strap ends that close.

Power and IR drop
-----------------

The derivative finishes a line about twice as often, but most of a
slice's power is the SRAMs, the registers and the clock tree, which do not
double. At the workload the derivative's slice draws 38.60 mW against
35.50 mW at 8 lanes (sign-off power of runs R23 and R20), and the die
319.60 mW against 294.05 mW, 9% more.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (workload, typical corner)
     - 8-lane part (R20)
     - 16-lane part (R23)
     - Change
   * - Slice
     - 35.50 mW
     - 38.60 mW
     - +8.7%
   * - The top's own cells
     - 10.05 mW
     - 10.80 mW
     - +7.5%
   * - Die
     - 294.05 mW
     - 319.60 mW
     - +8.7%
   * - Power density of the die
     - 0.99 W/mm2
     - 1.03 W/mm2
     - +4%

The budget of `Power grid`_ stands: 3% of the supply per rail at 1.25
times the higher of full-load and shift power, 2.0% to the top and 1.0% to
the slice, so sign-off holds the top to 1.6% and the slice to 0.8% at the
workload. The slice's grid is the 8-lane part's. The top's M8 and M9 mesh
is not. With the 8-lane mesh (1.6 um straps, a pair every 10.8 um from the
die's edge) the bumps, on their 50 um grid centred on the die, fall where
the die's width puts them against the straps, so a 16 um pad covers one to
four feed points. On the first derivative die that gave 190 VDD and 220 VSS
points for 120 bumps a rail and a VSS drop of 1.55% at the workload; on
the narrower die of run R23 it gave 200 and 231 points and 1.73%, over the
limit. The derivative's mesh takes a pair every 10 um, a divisor of the
bump pitch, laid so that each bump stands midway between two straps of its
rail in each direction. Every pad then covers four points, 480 a rail,
and run R23 measured the top at 1.19% (VDD) and 1.32% (VSS) and the slice
at 0.65% and 0.31%, its worst VDD drop at an SRAM clock buffer beside the
key table's macros, at the workload. The project's check, which scales both to
1.25 times the higher of workload and shift power, gives the totals in
the run record. The worst drop of the top is at the points where its
analysis feeds each slice's current.

Clock tree
----------

The derivative's trunk and H-tree have the 8-lane part's shape, from the
southwest corner up the west column and east along the spine to the root,
then to a branch for each pair of columns and a driver for each column.
They are timed with sign-off's parasitics, because the flow's extraction
misled the first choice. Sign-off's extraction rules hold a single width
for each layer and price a wire's resistance at the least width's figure
whatever its width, so a wider clock wire adds capacitance and saves no
resistance there. The tree of runs R21 and R22, on 0.16 um wires with
BUFx24 drivers, looked faster in the flow (322.5 ps mean at the slice pins
against 339.7 ps for the first least-width layout), but with sign-off's
parasitics it put the slice clock pins at 397 to 414 ps
and the insertion delay at 632.2 ps, over the 590 ps limit.

The derivative's tree keeps the least width and BUFx12f drivers and
differs from the 8-lane tree in two ways. The root and each branch get one
buffer for each arm that they drive: two side by side at the root, one for
each side, and one at each branch for each of its columns. A single root
buffer had driven both 183 um arms, about 60 fF with a 55 ps edge, and took
86 ps from its output to the branches. The root also stands 11 um west of
the middle between the branches, since the arm that runs back west along
the trunk came out 14 ps slower than the east arm with the root in the
middle. The trials of run R23, each a scratch layout of the top timed with
sign-off's own extraction, gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tree (slice pins and slice registers at SS)
     - Slice clock pins
     - Latest slice register
   * - 0.16 um, BUFx24, one root buffer (R22)
     - 397.0 to 413.6 ps
     - 630.9 ps
   * - Least width, BUFx12f, BUFx16f at the root and branches
     - 366.0 to 376.8 ps
     - 593.7 ps
   * - Least width, BUFx12f, a buffer for each arm
     - 346.5 to 359.1 ps
     - 575.9 ps
   * - The same on the 54% outline and its die
     - 327.4 to 347.1 ps
     - 563.5 ps
   * - The same with the root 20 um west
     - 332.7 to 342.5 ps
     - 558.7 ps
   * - The same with the root 11 um west (R23)
     - 329.0 to 338.9 ps
     - 554.6 ps

The first three rows are on the outline and die of R22, the others on
R23's. The slice's own tree takes its registers 190 to 216 ps after its
pin at SS, a little over the 210 ps budget at the late end. Nine trials
of the tree builder's settings (cluster size and diameter, slew aim,
buffer list, root and tree buffers, skew bound) came no more than 2.6 ps
earlier at the late end (run R23), so the margin is taken at the top,
whose pins stay within their 350 ps.

The top's own registers hang on four taps, each with SLVT delay buffers
ahead of it that bring its registers' mean arrival to the slices'
registers at the fast corner, where hold binds. The derivative's taps also
stop at the slices' registers at the slow corner (``CLOCK_TAP_SLOW``): the
return arbiter's tap drives 3,102 registers through the deepest tree,
which scales more between the corners than the other taps' trees, and
matched at the fast corner alone it would run about 16 ps past the
slices' latest registers at SS and set the die's skew. It takes one delay
buffer fewer than the fast corner alone would give it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget at SS
     - 8-lane part (R20)
     - 16-lane part, release 2.1 (R29)
   * - Corner pin to each slice clock pin
     - 350 ps; 298.7 ps mean
     - 350 ps; 341.8 ps mean, 346.0 ps latest
   * - Slice clock pin to its registers
     - 210 ps; 175.6 ps mean
     - 210 ps; 202.9 ps mean, 216.0 ps latest
   * - Insertion delay
     - 590 ps at most; 549.0 ps
     - 590 ps at most, aim 580 ps; 562.1 ps (own check)
   * - Skew over every register of the die
     - 100 ps; 43.4 ps
     - 100 ps, aim 50 ps; 40.2 ps (own check)

The figures of the 16-lane part are a flat session of the die at SS on
sign-off's parasitics, each slice register's arrival less its slice pin's
giving the slice's part. The 8-lane part keeps its tree and its tree
settings, and its figures here are those of release 1.3 (run R20).

Scan chains
-----------

The derivative keeps 16 chains a slice and six of the top's own, so the
top's scan ports are the 8-lane part's. Its 7,666 scan flops a slice give
chains of 479 to 480 flops, and a top chain through two slices holds at
most 960 slice flops and its lockup latches, under the 1,000-flop limit.

Hold margins
------------

Flat timing of the 8-lane die read hold inside a slice 11 ps under the
slice's own sign-off (7.7 ps against 18.8 ps in run R20, on a link-read
register), while the derivative must keep 10 ps of flat hold at FF. Its
slice flow therefore keeps 30 ps of hold in hand after the tree (20 ps at
8 lanes) and 20 ps after routing (10 ps), which costs 3,450 more hold
buffers than the 8-lane settings gave in trial, 5.1% of the slice's cell
area against the 8% limit. With them the routed slice holds about 15% more
standard-cell area than its synthesis with scan flops, not the 11.87% that
sized its outline, which the sizing for 54% leaves room for.

The top's repair after routing keeps 15 ps of hold at the derivative
(5 ps at 8 lanes). With 5 ps, release 2.0's first build (run R22) read
flat hold of 2.9 ps at FF on a top scan input (``scan_in[69]`` into the
fabric request buffer).

Releases 1.4 and 2.1
====================

Releases 1.4 and 2.1 are releases 1.3 and 2.0 with the TAP's start command
and instruction taken on the falling edge of ``tck``, a new IDCODE version
in each part, and ``scan_en`` timed in shift mode. Both parts are laid out
from ``rtl/`` with the flow settings of releases 1.3 and 2.0.

Why
---

*Partial-write merge block interface*, section MBIST against rst_n, drops
a start command whose Update-DR comes while ``rst_n`` is low, before edge
r - 4 (r the ``clk`` edge at which ``rst_n`` rises). Up to releases 1.3
and 2.0 the TAP registered the command on the rising edge of ``tck`` that
leaves Update-DR, half a ``tck`` period after the update. A start whose
Update-DR fell between about r - 13 and r - 9 then reached the ``clk`` side
after the reset, ran, and cleared the keys written after the reset. IEEE
1149.1 updates a register on the falling edge of ``tck`` in Update-DR,
which gives the table's outcome.

The TAP
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Releases 1.0 to 1.3 and 2.0
     - Releases 1.4 and 2.1
   * - Start request (``u_tap.mbist_request_q``), set in Update-DR
     - rising edge of ``tck``
     - falling edge
   * - Instruction (``u_tap.ir_q``), loaded in Update-IR and set to IDCODE
       in Test-Logic-Reset
     - rising edge
     - falling edge
   * - State, instruction and data shift registers
     - rising edge
     - rising edge
   * - ``tdo``
     - falling edge
     - falling edge

The paths between these falling-edge registers and the rising-edge ones
have half a ``tck`` period, 10 ns at 50 MHz, in every mode.
The request's crossing into ``clk`` keeps its two-flop synchronizer.
Every handshake figure of the interface stays as it was: the handshake is
idle within 8 ``tck`` cycles of Update-DR, MBIST_CTRL reads busy while a
command crosses, and the tables MBIST against rst_n and trst_n during an
MBIST handshake hold. The test of the MBIST start against ``rst_n``, in
the testbench run ``tap``, covers the case above.

IDCODE
------

The version field tells the corrected parts from the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - IDCODE
     - Part number
     - Version
     - Releases
   * - 32'h1D5A0001
     - 16'hD5A0
     - 1
     - 1.0
   * - 32'h2D5A0001
     - 16'hD5A0
     - 2
     - 1.1 and 1.2
   * - 32'h3D5A0001
     - 16'hD5A0
     - 3
     - 1.3
   * - 32'h4D5A0001
     - 16'hD5A0
     - 4
     - 1.4
   * - 32'h1D5A1001
     - 16'hD5A1
     - 1
     - 2.0
   * - 32'h2D5A1001
     - 16'hD5A1
     - 2
     - 2.1

The value stands in the package parameter ``IDCODE`` of each part
(``rtl/mrg_pkg.sv`` and ``rtl/x16/mrg_pkg.sv``). These tests read it:

* the testbench run ``tap``, which expects each part's value as the
  testbench package (``tb/mrg_tb_pkg.sv``) gives it, so a change to the
  RTL package alone fails it
* the hand-off's TAP bench, which expects the value of the BSDL, written
  from the part's package
* the netlist MBIST bench of the top, which reads it from the final
  netlist and compares it with the package's value
* the top's unit bench (``tests/top``), which checks only that the TAP
  shifts out the RTL package's own value

scan_en in shift mode
---------------------

Up to releases 1.3 and 2.0 every mode held ``scan_en`` by case analysis,
so no path from the pin was timed. Shift mode now leaves it free at both
levels of both parts. Its paths to the scan flops' SE pins and the clock
gates' test enables are timed against its budget of half the shift period
(5,000 ps), with the shift paths and the functional paths at the 10 ns
shift period. The func, capture and mbist modes still hold it at 0.

With ``scan_en`` free, the reset bypass from ``rst_n`` to the reset
registers is timed in shift mode as in capture, so the sign-off
configurations of both tops list that crossing for both modes. The flat
timing of the own checks reports the worst setup and hold paths from
``scan_en`` in every mode that leaves it free, and fails a shift session
that times no path from it (*Checks beyond sign-off*, section Flat timing).

Layouts and sign-off
--------------------

Both parts are laid out anew from ``rtl/`` at both levels, with the flow
settings of releases 1.3 and 2.0 unchanged. The 8-lane top is built from
the RTL like the derivative's and is no longer an ECO. The slices' RTL and
flow do not change, so each slice rebuilds byte for byte equal to the one
signed off before (the 8-lane slice of run R20, GDS ``b25c2622...``, and
the derivative's of run R24, GDS ``c7f25054...``). The tops are new
layouts, with their spare cells placed anew and all of them free. The die
and slice outlines stay: 716.256 x 413.910 um and 162.432 x 172.800 um at
8 lanes, 747.360 x 413.910 um and 169.776 x 172.800 um at 16 lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - Release
     - Sign-off levels
   * - ``PART=x8``
     - 1.4
     - ``mrg_slice``, ``mrg_top``
   * - ``PART=x16``
     - 2.1
     - ``mrg_slice_x16``, ``mrg_top_x16``

``make PART=x8 signoff`` and ``make PART=x16 signoff`` do the same for each
part: the slice and the top to GDS, the sign-off of both levels, the
hand-off package, the netlist benches and the own checks, which include
``make check-scan-enable-test``. ``make release`` signs off both parts
under the release bars from an empty build folder, one sign-off run at a
time. CI runs the lock, design and bench checks of the 8-lane part at
``mrg_slice`` and ``mrg_top``. Run R30 signed releases 1.4 and 2.1 off
under the release bars with one ``make release`` from a clean checkout.

Verification
============

A Python reference model of AES-XTS, the MAC and the hazard rules is
checked against the published FIPS-197 and IEEE 1619 vectors. One
self-checking top-level testbench is written from this specification and
*Partial-write merge block interface*. Its runs and the review findings
they cover are listed in *Design review*. Assertions check the four-cycle
hazard reply. Scan load and unload through all chains, and MBIST, are
simulated on the final netlists.

The ordering rules are model-checked in Murphi before the hazard table's
RTL is written, at the smallest size at which requests collide (two lines,
three entries). One model covers the messages between the main controller,
the channel queue and the return path. The other covers the hazard table's
pipeline cycle by cycle, with chained entries. ``make model`` runs both, and
each broken-rule switch once to see its counterexample.

Mutants that no run can catch
-----------------------------

The mutant check of the sign-off command draws its mutants from the RTL, and
the testbench runs catch all but those below, which stay listed as
survivors. None of them can change a value at a port in any run, for the
reasons given. The numbers are those of the default draw at each level on
the RTL of release 1.1 (run R13). Where the draw of release 1.0 gave
another number, it is given in parentheses. The 16-lane derivative's draw
(run R22) leaves the same changes: slice 22 and 98, the hash units' clock
enable as below, and top 105, the hazard table's condition as below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Why no run can see it
   * - slice 22 and 99 (21 and 99)
     - The enable of the hash units' clock gate (``hash_enable``) is
       stuck at 1, through its reset term or through the term
       ``~rst_n | hash_start``.
     - The two hash units are then clocked in every cycle. With no start,
       no word and no multiply step, the only register that changes is
       the partial product (``partial_q``), which is read only while a
       word is being multiplied. The cycle that accepts a word has the
       clock enabled through ``hash_word_valid`` and loads ``partial_q``
       before it is read, so every output and every other register keeps
       the design's value. The mutant costs power only.
   * - slice 27, release 1.0 only
     - Bit 0 of the round unit's phase (``phase_q[0]``) is stuck at 1
       where a decryption round chooses the state bytes that stage 2
       writes.
     - At 8 lanes a slot stays in stage 2 for two cycles, half 0 and then
       half 1. Under the mutant, the bytes that half 1 writes are also
       written in half 0, from a column of the wrong half. Stage 1 reads
       the other slot in both cycles, and the round unit's result is taken
       only once the slot is done, so half 1 rewrites those bytes before
       anything reads them.
   * - top 105
     - In entry 9 of slice 4, the condition ``pred_failed`` of a chained
       entry is stuck at 1, in the logic of ``status_q`` alone.
     - While chained, the entry then copies its predecessor's status in
       every cycle instead of only once the predecessor has failed. An
       entry's status differs from ``STATUS_OK`` only when it has failed,
       since both are set in one cycle, and a predecessor cannot be freed
       while its successor is chained to it. The copied value is therefore
       ``STATUS_OK`` whenever the design would keep its own ``STATUS_OK``.
       The chain run puts a chained entry behind a passing one on every
       entry of every slice, and the mutant survives it.

Two more mutants of the release 1.1 draw survived run R13 and can change a
port. The testbench now catches both, and each was seen to fail its run
with the change made by hand in a copy of the patched RTL and to pass
without it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - What catches it
   * - top 9
     - In slice 1, the completion pick stores the entry number it served
       in every cycle in which it does not start a completion, instead of
       in the cycle in which it does.
     - While the response port holds a completion back, the stored number
       moves on through the waiting entries, so the next completion is
       not the lowest waiting number above the last one served. Every
       run now checks each slice's completions against the rotating
       pick, and the test ``completion_order`` (in the run
       ``hash_collision``) holds the response port while up to 16 writes
       a slice are written back.
   * - top 27
     - In slice 0, the hash unit's request for H and H' also goes to key
       table A.
     - Where table B serves a line processor's decryption key in the same
       cycle, the grant from table A lets the hash unit take table B's
       data for the other key ID, and the MAC check of a passing write
       fails. The test ``key_reads`` (in the run ``keys``) sends two
       writes a slice under different key IDs and steps the delay of the
       second old line from 45 to 105 cycles. On the patched RTL the two
       reads meet at 75 cycles.

Both checks have limits that you should know. The completion order is
judged only for writes whose entry number an old-line read gives without
doubt, so chained writes are skipped. An entry counts as waiting at a pick
only if its write-back was accepted before that of a write already answered
on the slice, or 8 cycles before the slice's response four beats earlier
left the port, which assumes the four beat registers between the slice's
pick and ``fab_rsp``. The test ``key_reads`` catches mutant 27 at one delay
alone, so an RTL change that moves the meeting point of the two key reads
by more than 30 cycles leaves it uncaught.

Two directed tests check the write-back and new-MAC picks, which no run
had shown to rotate. The test ``writeback_order`` (in the run ``chain``)
holds every write port while 10, 16 and then 6 writes a slice pass their
new MAC, with the old lines of entries 0 to 2 late, so that a higher entry
is held at the port. The port stays held for the bound of one pass with the
round's writes as competitors (see `Waits at each stage`_), and the
write-backs that follow must leave in rotating order and wrap round to
entries 0 to 2. The test ``mac_order`` (in the run ``mac_fail``) chains two
writes a slice, in entries 0 and 3, behind heads in entries 1 and 2 whose
write-backs are held, so that both lines are encrypted within two cycles of
each other while the checks of four later writes keep the hash unit busy.
The new-MAC pick served a head last and must take entry 3 first. The write
port is released before the two lines are encrypted, so their write-backs
show the order of their MACs. With the write-back pick or the new-MAC pick
made lowest-first by hand in a copy of the patched RTL, its test failed on
every slice, and both tests pass on the patched RTL.

These checks are narrower than the completion order. Neither pick is
checked in any other run. The write-back order assumes that every write of
a round waits at the pick when the port is released, which rests on the
derived pass bound and not on a port. The test ``mac_order`` cannot see
whether both chained entries waited at the pick, so it requires entry 3
first in only one of its four trials on each slice (on the patched RTL it
comes first in all four). A timing change that no longer lines the two
lines up behind a check would leave a lowest-first new-MAC pick uncaught.

The held port of ``writeback_order`` gives the longest waits of all the
bench runs (19,164 cycles in the slice's run), although the bound does not
cover a write that meets a held port. The figures ``wait_cycles`` and
``chain_wait_cycles``, which the goals on the worst wait compare with B1
and B2, therefore count only the writes that the testbench holds to the
bound. The note of each run gives the worst wait of all writes too.
