======================================
Partial-write merge block interface
======================================

The merge block sits between the memory controller's fabric and its eight
channels. The fabric sends partial writes and key writes on one request
link and receives completions and forwarded lines on one response link.
Each channel c has its own link for old-line reads and write-backs
(``ch<c>_``) and its own hazard interface (``hz<c>_``), on which the main
controller checks each full-line read, write and victim against the
partial writes in flight. A TAP gives access to MBIST.

Inside, channel c is served by slice ``u_slice_<c>``. Its ``ch<c>_`` and
``hz<c>_`` ports connect straight to the slice, with no top register, so
the cycle counts given for a slice port also hold at the top port.

This document describes two parts, the 8-lane part of release 1.4 and the
16-lane part of release 2.1. The 16-lane part has the same ports, packets
and ordering rules, takes a partial write about twice as often, and has
its own wait bounds (see `The 16-lane part`_) and part number.

Earlier releases differ as follows. Every earlier release (1.0 to 1.3 and
2.0) takes the MBIST start command and the instruction on the rising edge
of ``tck`` that leaves Update-DR or Update-IR, which gives the start fault
listed in `Known limitations`_. Releases 1.1 to 1.3 otherwise have the
function of 1.4 (1.2 is 1.1 laid out again, and 1.3 is 1.2 with a new
version field), and release 2.0 that of 2.1. Release 1.0 has the same
ports, packets and ordering rules, but each of its entry picks
serves the lowest waiting entry number, so the bounds of `Write latency`_
do not hold for it, and it has the beat 1 fault listed in `Known
limitations`_. The version field of the IDCODE tells the releases apart
(see `TAP`_), but for 1.1 and 1.2, which share version 2.

Links and cycles
================

Every link is valid/ready. A beat transfers at a rising edge of ``clk`` at
which valid and ready are both high. Once a sender raises valid, it holds
valid and the payload steady until the beat transfers, and valid never
waits for ready. Ready may wait for valid.

Cycle numbers count rising edges of ``clk``. An event in cycle n is sampled
at edge n, and an output for cycle n is sampled there. The terms below are
used throughout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Meaning
   * - Lookup sampled in cycle s
     - ``hz_*_valid`` and ``hz_ready`` are both high at edge s.
   * - Allocation cycle a
     - Beat 0 of a partial write transfers on the slice's request link.
   * - Write-back accepted in cycle w
     - The write-back's last beat (``link_wr_last`` = 1) transfers.
   * - Live entry
     - An entry from its allocation until it is freed.
   * - Open entry
     - A live entry whose write-back has not been accepted and that has
       not failed.
   * - Merged entry
     - An entry whose merged plaintext is complete after a passed MAC
       check (for a chained entry, its predecessor's check).

Figures
=======

These are the numbers that verification needs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Hazard reply
     - in cycle s + 4 for a lookup sampled in cycle s
   * - Earliest old-line read of an entry
     - cycle a + 4
   * - Hazard entries in a slice
     - 16
   * - Wait of an entry at a pick of its slice
     - at most 15 other services, as `Waits in services`_ states
   * - Write latency
     - B1 and B2 of `Write latency`_
   * - Forward-queue slots in a slice
     - 4
   * - Hold on an entry by lookups
     - until cycle c + 3 at the latest, for an entry accepted or failed in
       cycle c
   * - Key IDs
     - 64
   * - Throughput
     - write interval x LANES at most 1,600 cycles (200 cycles at the
       chosen 8 lanes, 100 at 16), where the write interval is the mean
       number of cycles between STATUS_OK completions of one slice while
       every slice receives partial writes to distinct lines, with no
       chaining or forwards and an old-line read latency of 10 to 60
       cycles
   * - MBIST run
     - 640 memory operations on each macro, done at least 3 ``clk`` cycles
       after the last change of a fail bit
   * - MBIST start handshake
     - idle again within 8 ``tck`` cycles of its Update-DR
   * - ``rst_n`` minimum length
     - 32 ``clk`` cycles
   * - ``trst_n`` minimum length
     - 2 ``tck`` cycles with ``tck`` running
   * - ``rst_n`` pin to the core logic
     - 3 or 4 ``clk`` edges, for the top's logic and each slice alike

Ports of mrg_top
================

c is the channel number, 0 to 7. K is ``SLICE_CHAINS`` (16).

.. list-table::
   :header-rows: 1
   :widths: 26 7 9 9 49

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - 1
     - clk
     - Request link handshake
   * - ``fab_req_op``
     - in
     - 2
     - clk
     - Operation
   * - ``fab_req_tag``
     - in
     - 8
     - clk
     - Request tag, returned in the response
   * - ``fab_req_addr``
     - in
     - 34
     - clk
     - Line address. Bits 2:0 select the slice
   * - ``fab_req_key``
     - in
     - 6
     - clk
     - Key ID
   * - ``fab_req_data``
     - in
     - 256
     - clk
     - Beat data
   * - ``fab_req_be``
     - in
     - 32
     - clk
     - Byte enables of the beat
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - 1
     - clk
     - Response link handshake
   * - ``fab_rsp_kind``
     - out
     - 2
     - clk
     - Completion or forwarded line
   * - ``fab_rsp_status``
     - out
     - 2
     - clk
     - Completion status
   * - ``fab_rsp_tag``
     - out
     - 8
     - clk
     - Request tag, or the read's tag for a forward
   * - ``fab_rsp_chan``
     - out
     - 3
     - clk
     - Slice that answered, 0 for an answer from the top
   * - ``fab_rsp_data``
     - out
     - 256
     - clk
     - Forwarded data, zero in a completion
   * - ``fab_rsp_last``
     - out
     - 1
     - clk
     - High on a completion and on beat 1 of a forward
   * - ``ch<c>_rd_req_valid``, ``ch<c>_rd_req_ready``
     - out, in
     - 1
     - clk
     - Old-line read request handshake
   * - ``ch<c>_rd_req_addr``
     - out
     - 34
     - clk
     - Line address
   * - ``ch<c>_rd_req_id``
     - out
     - 4
     - clk
     - Entry number, returned with the data
   * - ``ch<c>_rd_rsp_valid``, ``ch<c>_rd_rsp_ready``
     - in, out
     - 1
     - clk
     - Old-line data handshake
   * - ``ch<c>_rd_rsp_id``
     - in
     - 4
     - clk
     - Entry number of the read
   * - ``ch<c>_rd_rsp_data``
     - in
     - 256
     - clk
     - Ciphertext beat
   * - ``ch<c>_rd_rsp_mac``
     - in
     - 64
     - clk
     - Stored MAC, valid on the beat with last
   * - ``ch<c>_rd_rsp_last``
     - in
     - 1
     - clk
     - High on beat 1
   * - ``ch<c>_wr_valid``, ``ch<c>_wr_ready``
     - out, in
     - 1
     - clk
     - Write-back handshake
   * - ``ch<c>_wr_addr``
     - out
     - 34
     - clk
     - Line address, on both beats
   * - ``ch<c>_wr_data``
     - out
     - 256
     - clk
     - Ciphertext beat
   * - ``ch<c>_wr_mac``
     - out
     - 64
     - clk
     - New MAC, on both beats
   * - ``ch<c>_wr_last``
     - out
     - 1
     - clk
     - High on beat 1
   * - ``hz<c>_ready``
     - out
     - 1
     - clk
     - Lookups are sampled only while high. Low in reset and in the cycle
       after, high otherwise
   * - ``hz<c>_rd_valid``
     - in
     - 1
     - clk
     - Full-line read lookup
   * - ``hz<c>_rd_addr``, ``hz<c>_rd_key``, ``hz<c>_rd_tag``
     - in
     - 34, 6, 8
     - clk
     - Address, key ID and tag of the read
   * - ``hz<c>_wr_valid``, ``hz<c>_wr_addr``
     - in
     - 1, 34
     - clk
     - Full-line write lookup
   * - ``hz<c>_vic_valid``, ``hz<c>_vic_addr``
     - in
     - 1, 34
     - clk
     - Victim lookup
   * - ``hz<c>_rd_reply_valid``, ``hz<c>_rd_reply``
     - out
     - 1, 2
     - clk
     - Reply to a read lookup
   * - ``hz<c>_wr_reply_valid``, ``hz<c>_wr_reply``
     - out
     - 1, 2
     - clk
     - Reply to a write lookup
   * - ``hz<c>_vic_reply_valid``, ``hz<c>_vic_reply``
     - out
     - 1, 2
     - clk
     - Reply to a victim lookup
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 test clock, mode select and data in
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - tck
     - Test data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, also turns on every clock gate. Timed in shift
       mode, static in the other modes
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan shift and capture. Takes the core reset straight
       from ``rst_n`` and keeps MBIST idle
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4K + 6
     - clk
     - Scan chains

Ports of mrg_slice
==================

All ports are in the ``clk`` domain. ``test_mode`` is static in every
mode, and ``scan_en`` in every mode but shift.

.. list-table::
   :header-rows: 1
   :widths: 26 7 9 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top, already synchronized, active low, used
       synchronously
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - Request link from the distributor, partial writes and key writes
   * - ``req_op``, ``req_tag``, ``req_addr``, ``req_key``
     - in
     - 2, 8, 34, 6
     - As ``fab_req_``
   * - ``req_data``, ``req_be``
     - in
     - 256, 32
     - As ``fab_req_``
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - Response link to the arbiter
   * - ``rsp_kind``, ``rsp_status``, ``rsp_tag``
     - out
     - 2, 2, 8
     - As ``fab_rsp_``
   * - ``rsp_data``, ``rsp_last``
     - out
     - 256, 1
     - As ``fab_rsp_``
   * - ``key_done``
     - out
     - 1
     - One-cycle pulse when a key write has been applied. A key write gets
       no response from the slice
   * - ``link_rd_req_valid``, ``link_rd_req_ready``, ``link_rd_req_addr``,
       ``link_rd_req_id``
     - out, in, out, out
     - 1, 1, 34, 4
     - As ``ch<c>_rd_req_``
   * - ``link_rd_rsp_valid``, ``link_rd_rsp_ready``, ``link_rd_rsp_id``,
       ``link_rd_rsp_data``, ``link_rd_rsp_mac``, ``link_rd_rsp_last``
     - in, out, in, in, in, in
     - 1, 1, 4, 256, 64, 1
     - As ``ch<c>_rd_rsp_``
   * - ``link_wr_valid``, ``link_wr_ready``, ``link_wr_addr``,
       ``link_wr_data``, ``link_wr_mac``, ``link_wr_last``
     - out, in, out, out, out, out
     - 1, 1, 34, 256, 64, 1
     - As ``ch<c>_wr_``
   * - ``hz_ready``, ``hz_rd_*``, ``hz_wr_*``, ``hz_vic_*``, and the three
       reply pairs
     - 
     - 
     - As ``hz<c>_``
   * - ``mbist_start``
     - in
     - 1
     - One-cycle start pulse
   * - ``mbist_done``
     - out
     - 1
     - Level, high from the end of a run until the next start or reset
   * - ``mbist_fail``
     - out
     - 4
     - Level, bit m set by a miscompare on macro m, cleared by reset and by
       a new start
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - K
     - Scan chains. ``scan_out`` is tied low in the RTL and the chains are
       stitched in the flow

Macro m is 0 and 1 for the merge buffer, 2 for key table A and 3 for key
table B.

Codes
=====

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Name
     - Value
     - Meaning
   * - ``OP_PWRITE``
     - 1
     - Partial write of one line
   * - ``OP_KEYWRITE``
     - 2
     - Write of one key-table row
   * - (op 0 and 3)
     - 
     - Illegal, answered with ``STATUS_BAD_OP``
   * - ``KIND_COMPLETION``
     - 0
     - One-beat answer to a request
   * - ``KIND_FORWARD``
     - 1
     - Two-beat merged line for a read answered FORWARD
   * - ``STATUS_OK``
     - 0
     - Done, or a forward
   * - ``STATUS_MAC_FAIL``
     - 1
     - The old line failed its MAC check. Nothing was written
   * - ``STATUS_KEY_INVALID``
     - 2
     - The key ID has no valid key. Nothing was written
   * - ``STATUS_BAD_OP``
     - 3
     - Illegal operation
   * - ``REPLY_CLEAR``
     - 0
     - Go ahead
   * - ``REPLY_HOLD``
     - 1
     - Do not issue, present the access again later
   * - ``REPLY_FORWARD``
     - 2
     - Reads only. The line comes on the response link under the read's
       tag, and the read must not be issued

Reply code 3 is never sent.

Packets
=======

Within a beat, line byte 32b + i of beat b is ``data[8i+7:8i]`` and
``be[i]`` is its enable. A request is two beats. The beats of one packet
are consecutive transfers on their link, with nothing between them,
though valid may drop between them.

Partial write (``OP_PWRITE``). The header is taken from beat 0, and beat 1
repeats it. Any byte-enable pattern is allowed, all zeros and all ones
included, and each is handled alike.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Beat 0
     - Beat 1
   * - ``tag``, ``addr``, ``key``
     - request header
     - repeated, ignored
   * - ``data``
     - line bytes 0 to 31
     - line bytes 32 to 63
   * - ``be``
     - enables of bytes 0 to 31
     - enables of bytes 32 to 63

Key write (``OP_KEYWRITE``). Keys are in FIPS-197 byte order, key byte k
at bits 8k + 7 to 8k of its field. ``addr`` and ``be`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Beat 0
     - Beat 1
   * - ``tag``, ``key``
     - request tag and key ID
     - repeated, ignored
   * - ``data[127:0]``
     - K1
     - H in bits 63:0 and H' in bits 127:64, each little-endian
   * - ``data[255:128]``
     - K2
     - ignored

You must give H and H' as two random, nonzero and different values. A zero
hash key makes its hash constant, and equal keys make the second hash a copy
of the first. The slice does not check them.

Responses. A completion is one beat with ``kind`` = ``KIND_COMPLETION``,
its status, the request's tag, ``data`` zero and ``last`` high. A forward
is two beats with ``kind`` = ``KIND_FORWARD``, ``STATUS_OK``, the read's
tag, the merged plaintext (line bytes 0 to 31, then 32 to 63) and ``last``
high on beat 1. At the top, ``fab_rsp_chan`` is the slice number, or 0 for
a key-write completion and a ``STATUS_BAD_OP`` completion.

Channel packets. A read request is one beat with the line address and the
entry number as ``id``. Read data is two beats of ciphertext (line bytes 0
to 31, then 32 to 63), both with the read's ``id``, and the stored MAC with
``last`` on beat 1. Read data for different ids may return in any order,
but the two beats of one response are not split by another. A write-back
is two beats of ciphertext with the address and the new MAC on both and
``last`` on beat 1. A MAC is a 64-bit little-endian integer computed
as the section MAC of *Partial-write merge block specification* defines.

Partial writes
==============

The slice allocates an entry for a partial write when beat 0 transfers.
It takes beat 0 of a packet only while an entry is free, no key write
waits, no MBIST start is pending or running, and it is neither in reset
nor in the first cycle after it. Beat 1 of a packet whose beat 0 was taken
is held back by the reset rule alone. Beat 1 may follow beat 0 after any
number of cycles. The entry's old-line read and MAC check go ahead without
it, but the entry is not given a line processor before beat 1 has been
written to the merge buffer, because the line processor reads the byte
enables and bytes 32 to 63 that come with beat 1. A write that fails, or
whose predecessor fails, can be answered before its beat 1 has been taken.

1. If the new entry does not chain (see `Chaining`_), it issues an
   old-line read with ``id`` = entry no earlier than cycle a + 4. It also
   waits until all older entries of its line have had their write-backs
   accepted or have failed.
2. Old-line data is taken for the entry named by ``id`` only if that entry
   waits for data. Any other beat is accepted and dropped, which covers
   data left over from before a reset.
3. The slice checks the stored MAC against the old ciphertext. An invalid
   key ID ends the write with ``STATUS_KEY_INVALID``, and a mismatch with
   ``STATUS_MAC_FAIL``. Neither writes anything. Both are decided only after
   the old data has arrived, so no entry is freed while its old-line read is
   outstanding.
4. Otherwise the slice decrypts the line, merges the enabled bytes over the
   old plaintext, encrypts the result and computes the new MAC. It writes
   the line back, and sends the ``STATUS_OK`` completion after the
   write-back's last beat has been accepted.

Write-backs of one line leave in allocation order. Write-backs of
different lines, old-line reads and responses of different entries are in
no fixed order.

Chaining
--------

A new partial write to line X chains to the youngest live entry E of X
when all of the following hold in its allocation cycle:

* E's write-back has not been accepted. An acceptance in the allocation
  cycle counts as accepted.
* E has not failed.
* E's key ID equals the new one.
* No key write was accepted between E's request and the new one.

The chained entry reads no old line, and it is not given a line processor
before E has merged. Once E has merged, the chained entry takes E's merged
plaintext, merges its own bytes, encrypts and writes back
after E. If E fails, the chained entry fails in the next cycle, completes
with E's status and writes nothing. A partial write that may not chain
waits as rule 1 says and then reads the old line itself. If the line was
last written under another key ID, its MAC check fails unless the two key
IDs hold the same keys.

Line processors and entry arbiters
==================================

Each entry of a slice passes through a short series of shared units: the
old-line read, the MAC check, one of the two line processors, the new MAC,
the write-back and the completion. Where several entries wait for one unit,
the unit chooses one of them by entry number. Each of the six picks below
keeps the number of the entry it served last. It serves the lowest waiting
entry number above that one, or the lowest waiting number when none is
above, and then stores the number it served. Reset sets every stored number
to 15, so the first pick after a reset serves the lowest waiting entry.

.. list-table::
   :header-rows: 1
   :widths: 20 16 36 28

   * - Pick
     - Unit
     - An entry waits from
     - until
   * - Line processor assignment
     - hazard table
     - its MAC check has passed (for a chained entry, its predecessor has
       merged) and its beat 1 is in the merge buffer
     - a line processor is given the entry
   * - Old-line read
     - read link
     - its read may leave (rule 1 of `Partial writes`_)
     - its request is loaded into the link's output register
   * - MAC check
     - hash unit
     - its old data and MAC have arrived
     - the hash unit takes the check
   * - New MAC
     - hash unit
     - its line has been encrypted
     - the hash unit takes the MAC
   * - Write-back
     - write link
     - its new MAC is stored and every older entry of its line has been
       accepted or has failed
     - the write link starts the write-back
   * - Completion
     - return link
     - its write-back has been accepted or it has failed
     - its completion is loaded into the response register

The fixed preferences between units are those of release 1.0:

* The hazard table assigns at most one entry a cycle. When both line
  processors want a line in one cycle, the one that was not served last
  gets it, and the other is served in a later cycle. Which entry is
  assigned is decided by the pick alone.
* The hash unit takes a waiting MAC before a waiting check. In the
  16-lane part the two take turns. Once the hash unit has taken a MAC while
  a check waited, a waiting check goes ahead of the MACs until the hash
  unit has taken a check.
* The return link alternates forwards and completions while both wait.
  Forwards leave in the order in which they were promised.
* A new partial write takes the lowest free entry. Any free entry serves
  it, so this is not a wait.

Chaining, failed entries, key writes, the reuse of entry numbers and every
rule of `Ordering`_ keep their outcomes. The picks change only which of
several waiting entries goes first, and that order was already free. The
turns of the 16-lane part change only the order of a check and a MAC of
different entries, which no rule fixes.

Waits in services
-----------------

An entry that waits in a pick is served before the pick serves any entry
number twice. If the pick last served number L and the waiting entry has
number e, at most (e - L - 1) mod 16 other entries are served first when e
differs from L, and at most 15 when e equals L. This holds whether a number
keeps one write throughout or is freed and given to a new write. A number
that starts to wait after the pick has passed it waits for the next round.
For each pick:

* An entry ready for a line processor is assigned after at most 15 other
  assignments on its slice. When both line processors want a line in one
  cycle, the one not served is given the next ready entry, no earlier than
  the next cycle. An entry whose beat 1 is not yet in the merge buffer is
  not ready, and the pick serves other entries meanwhile. It becomes ready
  at most Q_req cycles later than with beat 1 sent right after beat 0 (see
  `Write latency`_).
* An entry whose read may leave issues it after at most 15 other old-line
  reads of its slice.
* A waiting check is taken after at most 15 other checks. A number served
  as a MAC and then reused by a new write can also be served as a check.
  The MACs taken in between are bounded by the rate of the line processors
  (see *Partial-write merge block specification*, section Changes after
  freeze). In the 16-lane part at most one MAC is taken before each of
  those checks and before the waiting check, 16 MACs at most.
* A waiting MAC is taken after at most 15 other MACs and at most one check
  that the hash unit had taken before the MAC arrived. In the 16-lane part
  the hash unit can also take one check before each of those MACs and
  before the waiting MAC, 16 checks at most besides the job in progress.
* A write-back that may start starts after at most 15 other write-backs.
* A completion is sent after at most 15 other completions of its slice and
  at most 16 forwards.

Write latency
-------------

The write latency runs from the allocation cycle a to the cycle in which
the write's completion transfers on ``fab_rsp``. It does not include the
time a request spends at the top before it reaches its slice. That time is
2 or 3 cycles when nothing is ahead of it, but a request can wait there
behind a request to a slice with no free entry or behind a key write.

The bound rests on five latencies that you must meet at the ports. The
reference values are those of a fabric that sends the two beats of a
packet back to back and takes every response beat at once, and of a
channel that takes every request and write-back beat at once, has the
data of a read ready at most 60 cycles after the request, and sends ready
data earliest first with no idle cycle between responses. A slice has at
most 16 reads outstanding, so such a channel gives L_ch = 60 + 16 x 2.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Name
     - Meaning (cycles, at most)
     - Reference value
   * - Q_req
     - ``fab_req_valid`` is low between the two beats of a partial write
     - 0
   * - Q_rd
     - ``ch<c>_rd_req_valid`` is high before its request transfers
     - 0
   * - L_ch
     - from the transfer of an old-line read request to the transfer of
       the last beat of its data, not counting the cycles in which
       ``ch<c>_rd_rsp_ready`` is low
     - 92
   * - Q_wb
     - ``ch<c>_wr_valid`` is high before each write-back beat transfers
     - 0
   * - Q_rsp
     - ``fab_rsp_valid`` is high before each response beat transfers
     - 0

The slice holds ``ch<c>_rd_rsp_ready`` low for at most 20 cycles for each
response that it takes and 2 for each response that it drops, plus the
cycles in which the intake takes the merge buffer. L_ch counts the
channel's own delay and the beats of other responses sent first, and the
cycles in which the slice holds ready low are part of the bound. Q_req
counts once, for the write's own wait for its beat 1, since the older
entries of its line had their beat 1 before the write's beat 0. With
release 1.0 you must keep Q_req at 3 or less, or a write can be merged
wrongly (see `Known limitations`_).

For the 8-lane part the bound has two tiers. B1 holds for a write that has
no older open entry of its line at its allocation, and so for one with no
older live entry. This is the case of a write to a quiet line while other
lines of the slice are busy. B2 holds for every write, with its older entries of the line,
chained or not, counted. Both hold while no entry of any slice fails. Each
entry of any slice that fails while the write is live adds at most 3 cycles
to either bound. Checks that fail while the write's own check waits are
already counted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bound
     - Cycles
     - At the reference values
   * - B1
     - 22,634 + 1.02 (L_ch + Q_req) + 16.3 Q_rd + 32.6 Q_wb + 657 Q_rsp
     - 22,728
   * - B2
     - 204,513 + 16.3 L_ch + 1.02 Q_req + 153.8 Q_rd + 307.6 Q_wb
       + 657 Q_rsp
     - 206,013

A write with k older open entries of its line at its allocation (write-back
not accepted and not failed) has a bound B2(k) between the two. With A(c)
the time of one pass from allocation to write-back acceptance against c
competing entries, and W(c) the wait of its MAC check::

  W(c)  = (117 c + 538) x 110 / 21
  A(c)  = 1,030 + W(c) + 118 (c + 1) + 397 ceil((c + 1) / 2)
          + L_ch + (c + 1)(Q_rd + 2 Q_wb)
  T     = (55 / 47) (3,546 + 561 Q_rsp)
  B1    = (55 / 54) (A(15) + 43 + Q_req) + T
  B2(k) = (55 / 54) (A(15) + 43 + Q_req + k + 3,176
          + (sum of A(c) for c = 16 - k to 15)) + T

for k of 1 or more. Any count that is not less than k gives a valid bound,
for example the number of older writes of the line not yet completed.

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - k
     - B2(k)
     - k
     - B2(k)
   * - 0
     - 22,728
     - 8
     - 148,547
   * - 1
     - 44,498
     - 9
     - 159,509
   * - 2
     - 62,288
     - 10
     - 169,727
   * - 3
     - 78,930
     - 11
     - 178,797
   * - 4
     - 94,827
     - 12
     - 187,122
   * - 5
     - 109,576
     - 13
     - 194,298
   * - 6
     - 123,580
     - 14
     - 200,730
   * - 7
     - 136,436
     - 15
     - 206,013

The figures hold after the slice has left reset. A channel that still
sends data of reads from before a reset breaks rule 5 of `Channel scheduler
obligations`_. The slice drops each such response, and each one ahead of a
read adds up to 4 cycles to that read.

The 16-lane part
~~~~~~~~~~~~~~~~

The bounds above are those of the 8-lane part. The 16-lane part (releases
2.0 and 2.1) has the same picks, port latencies and two tiers, with the
turns at the hash unit stated in `Line processors and entry arbiters`_. Its
bounds hold under the same conditions, and each entry of any slice that
fails while the write is live adds at most 3 cycles to either of them. A
line takes half the time in its line processor, the intake can take the
merge buffer twice as often, and a check waits for at most one MAC before
each check that goes ahead of it and one before its own, so the terms
differ::

  W(c)  = (204 c + 277) x 55 / 53
  A(c)  = 3,605 + W(c) + 31 (c + 1) + 209 ceil((c + 1) / 2)
          + L_ch + (c + 1)(Q_rd + 2 Q_wb)
  T     = (55 / 39) (3,546 + 561 Q_rsp)
  B1    = (55 / 53) (A(15) + 43 + Q_req) + T
  B2(k) = (55 / 53) (A(15) + 43 + Q_req + k + 1,672
          + (sum of A(c) for c = 16 - k to 15)) + T

for k of 1 or more. The constant of A(c) holds the new MAC's wait in full,
32 hash jobs of 87 cycles, because chained entries younger than the write
can wait for the hash unit beside it. The figures come from these formulas,
rounded up. The linear forms in the table round each term up, so they can
exceed the figures by a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bound
     - Cycles
     - At the reference values
   * - B1
     - 14,630 + 1.04 (L_ch + Q_req) + 16.61 Q_rd + 33.21 Q_wb + 792 Q_rsp
     - 14,726
   * - B2
     - 123,075 + 16.61 L_ch + 1.04 Q_req + 156.7 Q_rd + 313.4 Q_wb
       + 792 Q_rsp
     - 124,603

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - k
     - B2(k)
     - k
     - B2(k)
   * - 0
     - 14,726
     - 8
     - 84,254
   * - 1
     - 26,142
     - 9
     - 91,053
   * - 2
     - 35,571
     - 10
     - 97,599
   * - 3
     - 44,531
     - 11
     - 103,677
   * - 4
     - 53,240
     - 12
     - 109,503
   * - 5
     - 61,480
     - 13
     - 114,861
   * - 6
     - 69,467
     - 14
     - 119,966
   * - 7
     - 76,987
     - 15
     - 124,603

The terms compare with those of the 8-lane part as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - 8-lane part
     - 16-lane part
   * - W(c)
     - (117 c + 538) x 110 / 21
     - (204 c + 277) x 55 / 53
   * - Constant of A(c)
     - 1,030
     - 3,605, with the new MAC's wait
   * - Step of c + 1 in A(c)
     - 118, with the new MAC's wait
     - 31
   * - Step of the line-processor wait in A(c)
     - 397
     - 209
   * - Wait of a chained entry's line processor in B2(k)
     - 3,176
     - 1,672
   * - Factor on each pass for the intake's cycles
     - 55 / 54
     - 55 / 53
   * - T
     - (55 / 47) (3,546 + 561 Q_rsp)
     - (55 / 39) (3,546 + 561 Q_rsp)
   * - B1 at the reference values
     - 22,728
     - 14,726
   * - B2 at the reference values
     - 206,013
     - 124,603

The terms L_ch and (c + 1)(Q_rd + 2 Q_wb) of A(c) are the same for both
parts. *Partial-write merge block specification*, section The 16-lane
derivative, derives the 16-lane figures. It also explains why the 8-lane
figures, which count the new MAC's wait with c competitors, still hold.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A line is looked up every cycle while partial writes keep chaining
       to it, and a write to another line arrives
     - The write to the other line has no older entry of its line, so B1
       holds. The lookups take part in no pick, and the chained entries of
       the polled line count only as competitors. Their forwards are
       counted as the 16 forwards of the completion wait, and their
       merge-buffer reads as other clients of the ports.
   * - A chained entry behind a passing one, and a write under another key
       behind both
     - The chained entry is not checked and cannot fail. The write under
       the other key waits until the older entries of its line have been
       accepted, then reads the line and fails its check unless the two
       key IDs hold the same keys. A failed entry leaves every pick except
       the completion, and no later write chains to it. Its completion
       waits at most as `Waits in services`_ says.
   * - A chained entry whose predecessor fails
     - It fails in the next cycle, with the predecessor's status, and from
       then on waits only in the completion pick. It has no line processor,
       MAC or write-back. A chain of n entries behind the failed one has
       failed n cycles later.
   * - An entry is freed and its number reallocated while a pick passes it
     - If the pick has already passed the number, the new write waits for
       the next round. If not, the number is served in this round. Either
       way it is served at most once before any entry that waited when it
       was reallocated.
   * - Both line processors want a line in one cycle
     - One is given the entry that the pick chooses, and the stored number
       moves to it. The other is given the next ready entry, no earlier
       than the next cycle.
   * - The fabric sends partial writes to one slice back to back while an
       entry's access waits for a merge-buffer port
     - Each allocation writes the merge buffer in two cycles, ahead of
       every client. With 15 entries free, an access to macro 0 can wait
       for 5 grants and 31 intake cycles. Later bursts need freed entries,
       and the bound counts them by the rate at which entries can be
       freed.
   * - Beat 1 of a partial write comes many cycles after beat 0
     - The entry reads the old line and is checked as usual, and then
       waits for beat 1 to be written to the merge buffer before it takes
       part in the line-processor pick. The write's bounds grow with
       Q_req, and the bounds of other writes do not change.
   * - ``rst_n`` reaches the slice in the cycle of an assignment
     - The entries, the line processors and every stored number are
       cleared, and the assignment is lost with its entry. The first
       assignment after the reset goes to the lowest ready entry.

Hazard lookups
==============

Each of the three sources may present one lookup a cycle. A lookup is
answered from the entries allocated in its sampling cycle or earlier, with
their state at the end of that cycle, and its reply comes in cycle s + 4
(input register, compare, reduce, output register). Lookups change nothing
in the table except the forward-queue slot that a FORWARD reserves, and
they delay freeing as the freeing rule below states.

* Write and victim lookups get HOLD if any open entry of the line exists,
  and CLEAR otherwise.
* A read lookup looks at Y, the youngest open entry of the line. With no Y
  it gets CLEAR. It gets FORWARD when Y has merged, Y's key ID equals the
  read's, and a forward-queue slot is free. The slot is reserved at the
  compare stage. In all other cases it gets HOLD.

After a FORWARD, the slice sends Y's merged plaintext on the response link
as a forward packet under the read's tag. The forward may leave before,
with or after the reply, and the requester matches it by tag. A slot is
free again from the cycle in which its forward's last beat transfers on
the slice's response link.

An entry is freed when its completion and all forwards promised from it
have been sent, its chained successor (if any) has taken its plaintext or
its status, and no lookup that counted it as open is still in flight. A
lookup sampled in cycle s counts the open entries of its line as they are
at the end of cycle s, and it holds them until its reply in cycle s + 4.
It holds no other entry. An entry that is accepted for write-back or fails
in cycle c is therefore held by lookups until cycle c + 3 at the latest,
however often its line is looked up. A FORWARD counts as promised from Y
from its compare in cycle s + 1. Each entry sends its own completion, so completions waiting to leave
never outnumber the entries.

Key writes
==========

Key writes are taken in request order. After a slice takes a key write it
takes no further request until it has applied the key. It waits until
all earlier entries have been freed, writes K1, K2, K1's last round key, H
and H' to the key table, sets the key's valid flop and pulses ``key_done``. The
top answers the fabric with a ``STATUS_OK`` completion under the key
write's tag once all eight slices have pulsed ``key_done`` for it. The
key-valid flops are cleared by ``rst_n`` and by MBIST.

Top behaviour
=============

The fabric request port is registered at the west edge. Requests reach each
slice in fabric order. The order across slices is free. A partial write
goes to slice ``addr[2:0]``. A key write goes to all slices, each slice
taking it in its own time, and the distributor moves on once all eight have
taken both beats. For an illegal op the top takes both beats and answers a
completion with ``STATUS_BAD_OP`` itself. The return arbiter is round-robin
over the eight slices and the top's completions, and it holds a grant for
the beats of one packet. Up to three beats of each slice wait between its
response link and ``fab_rsp``, one in the return arbiter and two in the
response port. What this document states at a slice's response link is seen
on ``fab_rsp`` up to three beats later. Every request gets exactly one
response with its tag, except requests lost to ``rst_n``. Responses to
different requests are in no fixed order.

Ordering
========

This section gives the outcome wherever two requests meet on one address
or resource. Where it says that the order is free, each listed outcome is
correct and a testbench must accept each.

Lookups against an allocation
-----------------------------

A partial write to line X is allocated in cycle a, with no other live
entry of X. Lookups of X are sampled in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - s
     - Write
     - Victim
     - Read
   * - a - 4 to a - 1
     - CLEAR
     - CLEAR
     - CLEAR
   * - a (same cycle)
     - HOLD
     - HOLD
     - HOLD
   * - a + 1 to a + 4
     - HOLD
     - HOLD
     - HOLD

A write cleared from a lookup sampled in cycle a - 1 gets its reply in
cycle a + 3, before the entry's old-line read can leave in cycle a + 4. The
channel obligations then put that write ahead of the read. When older
entries of X are live, the new entry is the youngest open entry from cycle
a on, so a read gets HOLD until the new entry has merged, even if an older
entry has.

Lookups of the same line from two sources in one cycle are answered
independently.

Lookups against chained entries
-------------------------------

Entry P is chained to entry E of line X. A read has a matching key ID and
finds a free slot.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - State at the end of the sampling cycle
     - Write or victim
     - Read
   * - E not merged
     - HOLD
     - HOLD
   * - E merged, P not merged
     - HOLD
     - HOLD (Y is P)
   * - P merged, P's write-back not accepted
     - HOLD
     - FORWARD, with P's plaintext
   * - E's write-back accepted, P's not
     - HOLD
     - as P's state
   * - P's write-back accepted
     - CLEAR
     - CLEAR
   * - E failed, P has not taken the status
     - HOLD
     - HOLD
   * - P has taken E's failure
     - CLEAR
     - CLEAR

P takes E's failure no later than the cycle in which P's completion is
sent. A failed entry never gets a chained successor, so a stream of new
writes cannot keep a failed line held.

Read against a write-back acceptance
------------------------------------

Y is the youngest open entry of X, merged, with a matching key ID, and a
slot is free. Its write-back is accepted in cycle w. A read of X is
sampled in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - s
     - Read reply
   * - w - 2, w - 1
     - FORWARD with Y's plaintext, which is the line written back
   * - w, w + 1, w + 2
     - CLEAR, unless a newer entry of X has been allocated since

Y is not freed while a promised forward is unsent or a lookup that counted
it as open is in flight. A forward therefore always
carries Y's line, even when the return path is stalled across the
acceptance. An entry has merged before its write-back is first offered, so
while it is the youngest open entry of its line, a read sampled between
that offer and the acceptance gets FORWARD when the key matches and a slot
is free.

Forward queue full
------------------

While four forwards are promised and not yet sent, a read that would get
FORWARD gets HOLD. The slot of a forward is free from the cycle in which
its last beat transfers on the slice's response link, and a read sampled in
that cycle can take it. A slice has one read source, so at most one slot is
reserved a cycle. Completions and forwards share the response link in no
fixed order.

Failure and lookups
-------------------

A failed entry answers lookups as if it were not there, and every other
entry of the line counts as usual. A younger entry of the line that is
still open keeps writes and victims at HOLD. The failure is decided no
later than the cycle in which its completion is sent. For a lookup sampled
while the failure is being decided, the failed entry counts either as
present and unmerged or as absent, and which one is free.

Key writes against requests
---------------------------

Outside MBIST runs, a request sees the key that was current when the fabric
accepted it (see `MBIST against traffic`_). A partial write accepted before
a key write uses the old key, or gets ``STATUS_KEY_INVALID`` if there was
none, and one accepted after uses the new key. This holds in all slices,
because a slice applies a key write only after freeing all earlier entries
and takes no later request until it has applied it. Read lookups compare
key IDs only. While a key write waits in a slice, lookups are answered from
the entries still live. A key write holds the distributor until all eight
slices have taken it. Each slice then drains and applies it in its own
time, so a later request waits only for the slice that it goes to. A second
key write waits at the top until the first has been answered, and the
requests behind it wait with it.

A key write while another waits
-------------------------------

A second key write reaches a slice only after that slice has applied the
first. The top answers key writes in their fabric order, each once all
eight slices have applied it. Partial writes between the two see the first
key.

MBIST against traffic
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Start while the slice is idle (no live entry)
     - The run starts at once.
   * - Start while entries are live
     - From the second cycle after the start pulse the slice takes no new
       packet. The second beat of a packet already started is still taken.
       The run starts when all entries have been freed.
   * - Start while a key write waits
     - The key is applied first, then the run clears it.
   * - Start while a key write is being broadcast
     - Slices that took the key write before their start apply it and lose
       it to the run. The others take it after done and keep it. Software
       must write every key again after MBIST.
   * - Start while a run waits or is in progress
     - Ignored.
   * - Lookups during a run
     - Answered CLEAR, as no entry is live. ``hz_ready`` stays high.
   * - A partial write that reaches the slice after its start pulse, one
       sent before the start command included
     - Taken after the run, ``STATUS_KEY_INVALID``.
   * - Partial write after a run, before its key is written again
     - ``STATUS_KEY_INVALID``.

``mbist_done`` and ``mbist_fail`` clear in the cycle after a start pulse
that is taken. ``req_ready`` may rise again from the cycle in which
``mbist_done`` is first high.

MBIST against rst_n
-------------------

The pin ``rst_n`` rises at edge r.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - A run in progress when the reset reaches the slice
     - Stopped. Done and fail clear. It is not run again.
   * - A request not yet turned into a start pulse when the reset reaches
       the top's logic
     - Dropped.
   * - Update-DR while ``rst_n`` is low, before edge r - 4
     - Dropped.
   * - Update-DR between edges r - 4 and r + 4
     - The order is free. The run starts once or not at all.
   * - Update-DR after edge r + 4
     - Runs once.

A dropped command still completes its handshake, so the TAP can send the
next one.

rst_n in mid-packet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Link
     - Partial transfer when the reset arrives
     - Outcome
   * - Fabric request
     - Beat 0 taken by the top or by a slice
     - Dropped with no response. The first beat taken after the reset is
       beat 0 of a new packet, so the fabric must not resume the old one.
   * - Fabric response
     - Beat 0 of a forward sent
     - Beat 1 never comes. The fabric must drop the partial packet.
   * - Old-line read request
     - Reads outstanding
     - Abandoned. The channel drops them (see the obligations below).
   * - Old-line read data
     - Beat 0 taken
     - Dropped. Later beats for that id find no waiting entry and are
       dropped.
   * - Write-back
     - Beat 0 taken
     - Beat 1 never comes. The channel drops the partial write, and the
       line keeps its old content.
   * - Hazard interface
     - Lookups in the pipeline
     - A reply due after the reset reaches the slice is not sent. The
       requester presents the access again after ``hz_ready`` rises.
   * - All
     - Requests accepted and not yet answered
     - No response.

Transfers that complete between the pin's fall and the reset's arrival at
the logic are lost with the rest of the state.

trst_n during an MBIST handshake
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``trst_n`` asserted
     - Outcome
   * - After the ``clk`` side has made the start pulse
     - The run goes on to the end. Only the ``tck`` side resets.
   * - While the request is raised and not yet seen by the ``clk`` side
     - The order is free. The run starts once or not at all, never twice.
   * - During a run, with no handshake open
     - The run goes on, and MBIST_STATUS shows its result after the reset.

After ``trst_n`` rises the handshake is idle before the TAP can issue the
next command.

Channel scheduler obligations
=============================

The channel scheduler that serves ``ch<c>_`` and the main controller that
uses ``hz<c>_`` must meet these rules. The slice's correctness rests on
them.

1. Data returned for an old-line read is no older than every write-back
   accepted on the slice's write link before the read was issued, and
   every full-line write answered CLEAR on the hazard interface before the
   read was issued. The read is issued in the cycle its request transfers.
2. An access answered HOLD counts as not issued. It is invisible to the
   channel's read-after-write checks and same-address order, and the
   slice's reads and write-backs never wait behind it.
3. An access answered FORWARD is not issued. Its data comes on the
   response link.
4. Writes to one address take effect in the order in which they were
   accepted.
5. The channel is reset with ``rst_n``. By the end of a reset of the
   minimum length it has dropped every outstanding read and every partial
   packet, and it sends no read data from before the reset.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001, Test-Logic-Reset selects IDCODE, and registers shift least
significant bit first. The instruction takes effect on the falling edge of
``tck`` in Update-IR, and Test-Logic-Reset selects IDCODE on the falling
edge too. Outside Shift-IR and Shift-DR, ``tdo`` is 0. The block has no
boundary-scan register, because its ports are inside the die.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 12 22

   * - Instruction
     - Code
     - Register
     - Length
     - Capture-DR loads
   * - IDCODE
     - 0001
     - identification
     - 32
     - the IDCODE below
   * - MBIST_CTRL
     - 0100
     - start
     - 1
     - busy, 1 while a command is still crossing
   * - MBIST_STATUS
     - 0101
     - status (read only)
     - 40
     - done and fail bits
   * - BYPASS
     - 1111 and every other code
     - bypass
     - 1
     - 0

Update-DR of MBIST_CTRL with the bit at 1 sends one start command to every
slice, taken on the falling edge of ``tck`` in Update-DR, and with 0 it
does nothing. A command issued while the previous one's handshake is still
open (busy captured as 1) is ignored. Update-DR of MBIST_STATUS has no
effect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - MBIST_STATUS bits
     - Contents
   * - 7:0
     - ``mbist_done`` of slice s at bit s
   * - 39:8
     - ``mbist_fail[m]`` of slice s at bit 8 + 4s + m

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - IDCODE bits
     - Value
     - Field
   * - 31:28
     - 8-lane part: 4 in release 1.4 (1 in release 1.0, 2 in releases 1.1
       and 1.2, 3 in release 1.3). 16-lane part: 2 in release 2.1 (1 in
       release 2.0)
     - version
   * - 27:12
     - 0xD5A0 for the 8-lane part, 0xD5A1 for the 16-lane part
     - part number
   * - 11:1
     - 0
     - manufacturer, left zero for the integrator to set in the package
       parameter ``IDCODE``
   * - 0
     - 1
     - fixed by IEEE 1149.1

Release 1.4 thus reads 32'h4D5A0001 and release 2.1 reads 32'h2D5A1001.
Earlier releases read 32'h1D5A0001 (1.0), 32'h2D5A0001 (1.1 and 1.2),
32'h3D5A0001 (1.3) and 32'h1D5A1001 (2.0).

The done and fail bits reach the TAP through two-flop synchronizers. Each
fail bit is stable at least three ``clk`` cycles before done rises, so a
Capture-DR that sees done high also sees the final fail bits.

MBIST
=====

A start command from the TAP gives one ``mbist_start`` pulse to each
slice. A slice takes it only when idle, as `MBIST against traffic`_ says,
and runs March C- on its four macros in parallel. ``mbist_fail[m]`` is set
by any miscompare on macro m. ``mbist_done`` rises after the last
operation and stays high until the next start or ``rst_n``. MBIST clears
all key-valid flops. ``test_mode`` high keeps MBIST idle.

Resets
======

``rst_n`` may fall and rise at any time relative to ``clk``. The top's
logic and each slice enter and leave reset three or four edges after the
pin changes. With f and r the first ``clk`` edges that see the pin low and
high, the logic is reset at edges f + 3 to r + 2. ``hz_ready`` and every
ready and valid output are low from cycle f + 4 to cycle r + 3, and
``hz_ready`` is high from cycle r + 4. Each comes one cycle later when the
synchronizer misses the change. ``trst_n`` resets the TAP at once.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_n`` alone
     - the entries, the forward queue, the key-valid flops, link state and
       partial packets, a waiting key write, the distributor and arbiter,
       MBIST state, done and fail, and the ``clk`` side of the start
       handshake
     - the TAP and its instruction, and the SRAM contents (unused, since
       all keys are invalid)
   * - ``trst_n`` alone
     - the TAP (Test-Logic-Reset, IDCODE selected) and the ``tck`` side of
       the start handshake
     - core traffic and a running MBIST
   * - both
     - all of the above
     - 

In reset all valid outputs are low, all ready outputs and ``hz_ready``
are low, ``key_done`` is low, and ``mbist_done`` and ``mbist_fail`` are 0.
No port accepts a transfer while the logic behind it is in reset or in the
first cycle after it. A beat offered in the first cycle after the reset
transfers at the earliest in the second. A lookup presented then is not
sampled until ``hz_ready`` rises.

After ``trst_n`` rises, hold ``tms`` high for the first rising edge of
``tck``. The TAP then stays in Test-Logic-Reset whether or not that edge
saw the release, and it follows ``tms`` from the next edge.

Known limitations
=================

* The line format has no version counter. An old line replayed with its
  old MAC at the same address passes the MAC check.
* The two hashes together keep 127 bits. After about 2^63 write-backs
  under one key an observer can expect two lines whose S and low 63 bits
  of S' both agree, and solve for H and H'. Change keys well before 2^63
  writes.
* Requests in flight at a core reset get no response.
* A key write in flight at an MBIST start can leave that key valid in some
  slices and not in others. Write every key again after MBIST. Partial
  writes still queued at the top at a start get ``STATUS_KEY_INVALID``.
* A key write stalls each slice's requests until that slice has drained.
  A second key write stalls all requests until the first has been
  answered.
* In releases 1.0 to 1.3 and 2.0 the TAP takes the start command on the
  rising edge of ``tck`` that leaves Update-DR, half a ``tck`` period
  late. A start whose Update-DR falls between about edges r - 13 and r - 9
  of a reset (see `MBIST against rst_n`_) can then run after the reset
  and clear the keys written after it. With these releases, give no start
  command while ``rst_n`` is low. Releases 1.4 and 2.1 drop such a start.
* In release 1.0 an entry can be given a line processor before its
  beat 1 is stored. The line processor first reads the entry's byte
  enables, which are stored with beat 1, and later bytes 32 to 63. A
  chained entry whose predecessor has merged can reach that read 5 cycles
  after its beat 0 transfers at the slice, and any other entry after its
  old-line read and check. The write then merges enables and data left by
  an earlier write of that entry number and writes back a wrong line with
  a valid MAC. With release 1.0, keep ``fab_req_valid`` low for at most 3
  cycles between the two beats of a partial write (Q_req of `Write
  latency`_), and the fault cannot occur. Release 1.1 waits for beat 1,
  as `Partial writes`_ states.
* The write latency bound covers partial writes only. A full-line write or
  victim gets HOLD while any open entry of its line exists, and a read gets
  HOLD while its key ID differs from the youngest open entry's. Partial
  writes that keep chaining to the line keep it open, so such an access
  waits for as long as they arrive. The main controller must stop sending
  partial writes to a line on which it holds an access.
