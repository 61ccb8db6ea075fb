=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Findings DR1 to DR12 come from the
review of the first plan, and S1 to S6 from the review of the revised plan.
C1 to C12 come from a review of the plan as changed by S2 and by the choice
of 8 lanes, made by a reviewer who read only the requirements, the
specification and the interface. E1 to E9 come from the review of the
bounded wait of release 1.1, which worked cases through the rotating
picks and recomputed the write latency bounds. P1 to P10 come from a
review of the plan's section on release 1.2, made by a reviewer who had not
written it, against the area, timing and clock budgets, and T1 to T9 from
a review of its section on release 1.3 in the same way, against the spare
distance and wire, tck timing, hold and the TAP's capture and shift. U1 to
U13 come from a review of the section on the 16-lane derivative by a
reviewer who had not written it, against the outline and die, the
insertion delay on the larger die, IR at the derivative's power,
throughput and the wait bounds. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for
none), and the test or run that covers it. Where a row names a testbench
run, that run passes at the commit that added the row, unless the row says
otherwise. A row marked open is listed in the pending list or in the known
limitations.

Test names are tests of the top-level testbench (``+test=NAME``). A bench
run may join two tests (``+test=A+B``), so a name can share its run with
another. The two Murphi models check the ordering rules at two lines and
three entries.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A full-line write sampled the cycle before a partial write was
       allocated missed the entry and was cleared three cycles later. The
       partial write's old-line read had already left, returned the line
       without that write, and the write-back then erased it. A read soon
       after an earlier write-back to the line could also return the line
       from before it.
     - high
     - The old-line read leaves no earlier than allocation + 4. The
       channel must return data no older than all accepted write-backs
       and full-line writes cleared before the read was issued.
       Chaining removes the second case.
     - The Murphi message model, and ``+test=hazard`` with full-line
       writes one to four cycles before the allocation.
   * - DR2
     - A read compared against a merged entry. Before its reply, the
       entry's write-back was accepted, the entry was freed and given to a
       write of another line, and the promised forward carried that
       line's plaintext.
     - high
     - The forward slot is reserved at the compare stage. An entry is not
       freed while a promised forward is unsent or a lookup that counted it
       as open is in flight (changed for C11).
     - The Murphi pipeline model, and ``+test=forward_stall`` with a read
       in each of the four cycles around a write-back acceptance while the
       return path is stalled.
   * - DR3
     - A full-line write held behind a partial write still sat in the
       channel's write queue. The partial write's old-line read matched
       it, so the channel either stalled the read, which deadlocked, or
       forwarded the held write's data, which the retried write later
       overwrote.
     - high
     - An access answered HOLD counts as not issued. It is invisible to
       the channel's read-after-write checks and same-address order, and
       never delays the slice's reads or write-backs. This is an
       obligation on the channel scheduler.
     - The Murphi message model, with the channel queue.
   * - DR4
     - With the fabric response stalled, each held read of a merged line
       got FORWARD, so a forward queue of any depth overflowed. A steady
       stream of reads kept the entry alive and held writes to the line
       indefinitely, and completions could pile up without bound.
     - high
     - FORWARD needs a reserved slot of the four-slot forward queue, and
       otherwise the read gets HOLD. No new FORWARD is given after the
       write-back is accepted. An entry is freed only after its own
       completion and forwards are sent.
     - ``+test=forward_stall``, and ``+test=backpressure`` with the
       fabric response held not ready for 2,000 cycles under reads, writes
       and victims to one line.
   * - DR5
     - A second partial write to a line waited at the intake until the
       first retired, about 100 cycles plus the read latency. The request
       bus accepts in order, so all slices starved meanwhile. Unaligned
       sequential writes make such pairs often.
     - medium
     - The second write takes its own entry, chained behind the youngest
       entry of its line, and merges onto that entry's plaintext with no
       old-line read or decryption.
     - ``+test=workload`` with same-line pairs, and ``+test=chain`` for
       the order of write-backs to one line.
   * - DR6
     - Lines with different key IDs in the two round-unit slots need two
       K2 schedules on alternate cycles. With one key register the tweaks
       ran unpaired and a line took 100 round-unit cycles before
       overheads.
     - medium
     - Each slot has its own round-key register, and the key-schedule step
       logic serves the slots on alternate cycles.
     - ``+test=workload``, which alternates key IDs line by line and still
       measures the interval.
   * - DR7
     - A read under key 9 of a line with a merged partial write under key
       5 got FORWARD and received key 5's plaintext. From memory it would
       have failed its MAC check.
     - medium
     - Read lookups carry the key ID, and FORWARD needs a match. A
       mismatch gets HOLD, and the read later goes to memory.
     - ``+test=hazard`` with a read of a pending line under another key.
   * - DR8
     - MBIST_CTRL left set after a boot-time test started March C- again
       after a core reset, while the fabric port was taking requests. The
       test left K1, K2 and H at zero, and all later writes failed their
       MAC checks with no cause reported.
     - medium
     - The start is one command from Update-DR. A slice starts only when
       idle and holds its request ready low until done. Core reset and
       MBIST clear the key-valid flops, and a request to an invalid key
       completes with ``STATUS_KEY_INVALID``.
     - ``+test=mbist`` with MBIST requested in mid-traffic, and
       ``+test=reset_core`` with a request across a core reset.
   * - DR9
     - The round-unit stage was budgeted at about 840 ps of logic. An RVT
       SDFHx1 at SS has 103 to 125 ps clock-to-QN and 37 ps setup through
       the scan mux, and with uncertainty, clock derate and 5% OCV about
       765 ps remain. With 84 ps of skew between gated branches, 700 ps of
       logic misses.
     - medium
     - The logic is planned at 650 ps, with at most 30 ps of skew among
       the round unit's registers.
     - Placed timing at SS and the skew script.
   * - DR10
     - A miscompare on the last read set a fail bit in the same cycle as
       done rose, so a ``tck`` edge could see done high and fail low, and
       Capture-DR reported a pass.
     - low
     - Done rises at least three ``clk`` cycles after the last change of
       the fail bits.
     - ``+test=mbist`` with a fault injected on the last address of the
       last element.
   * - DR11
     - A lockup latch halfway up the 10 um channel between two slices was
       140 um or more from a tap, because rows under 14 um beside a macro
       get none. The placement check needs one within 30 um.
     - low
     - The channels hold no standard cells. The lockup latches sit in the
       spine at the channel mouths, and the slice scan ports are on the
       inner edge near the corners.
     - Signoff placement check at the top.
   * - DR12
     - The cell ceiling was read as 1.5 times the estimate (40,500 for a
       slice), where the plan named 54,000.
     - none (wording)
     - No change to the limits. ``cells`` is twice each level's estimate
       on purpose, because synthesis settings alone move the count by
       about half, and the size check allows 1.5 times that. LANES is still
       chosen against the 27,000 estimate. The plan's wording now says so.
     - No test.
   * - S1
     - A partial write chained to an entry whose write-back had already
       been accepted. Lookups on that entry were already CLEAR, so a
       full-line write could reach memory in between, and the chained
       write-back, built on the older plaintext, overwrote it.
     - high
     - Chain only to an entry whose write-back has not been accepted,
       decided in the allocation cycle, where an acceptance in that cycle
       counts as accepted. Otherwise the new write waits and reads the
       line.
     - ``+test=chain`` with allocations in the cycles around a write-back
       acceptance, and the Murphi pipeline model.
   * - S2
     - The MAC was the hash masked with bits of T_0, and the mask repeats
       for every write to a line. Two MACs of one line XOR to a known
       polynomial in H, so H could be solved for and MACs forged.
     - high
     - The MAC is now E_K2((1 << 127) | S), computed by a separate
       encrypt-only tag cipher with its own K2 key schedule, so the round
       unit keeps its 100-cycle budget. This changed the architecture.
       The MAC definition and the tag cipher unit were added.
     - ``+test=mac_fail``, and ``+test=workload`` with each MAC checked
       against the reference model.
   * - S3
     - A partial write under one key ID chained to a pending write under
       another, or under the same ID rewritten in between. It took
       plaintext decrypted under the other key and wrote it back under its
       own, with no MAC check of the line under the key it used.
     - medium
     - Chain only with an equal key ID and no key write between. Otherwise
       the write waits and reads the old line itself.
     - ``+test=chain`` with same-line pairs under different key IDs, and
       ``+test=keys`` with a key write between two writes to one line.
   * - S4
     - An entry completed and was freed before its chained successor had
       taken its plaintext. The entry was given to a write of another line,
       and the successor merged onto that line's data.
     - high
     - An entry is not freed before its chained successor has taken its
       plaintext or its status.
     - ``+test=chain`` with the successor delayed behind busy line
       processors, and the Murphi pipeline model.
   * - S5
     - After a core reset, old-line data for a read issued before the
       reset came back under an entry number that had been given to a new
       write waiting for its own read. The new write merged onto another
       line's data or an older copy of its own.
     - high
     - Old-line data is taken only for an entry that waits for data. The
       channel is reset with ``rst_n`` and drops outstanding reads and
       partial packets, an obligation on the channel scheduler.
     - ``+test=reset_core`` and ``+test=reset_all`` with reads
       outstanding at the reset.
   * - S6
     - A failed entry kept answering HOLD and took chained successors, so
       each new partial write to the line failed in turn, and a steady
       stream of held lookups kept the entry from being freed.
     - medium
     - A failed entry answers CLEAR and takes no chained successor.
     - ``+test=mac_fail`` with lookups and new writes to the failed line.
   * - C1
     - An entry failed with an invalid key while its old-line read was
       outstanding, was freed and given to a new write to the same line.
       The old read's data came back under the reused entry number, passed
       the check and erased a full-line write made meanwhile.
     - high
     - Already handled. The key check is made after the old data has
       arrived, so no entry is freed while its read is outstanding. The
       interface now states this rule.
     - ``+test=entry_reuse``, on every slice c: entry c fails on an
       invalid key with its old-line read answered 300 cycles late, a
       full-line write to the line is cleared once the old data has come,
       and the next write to the line, waiting for a free entry, takes
       entry c in the cycle it is freed. The old-line read ids show the
       reuse, and the write-back must merge onto the full-line write. It
       passes on the RTL at freeze. ``+test=mac_fail`` covers invalid keys
       in traffic.
   * - C2
     - Two chained entries took both line processors before their
       predecessors had merged, and each waited for a predecessor that
       needed a line processor. Nothing completed again.
     - high
     - Already handled. A chained entry becomes ready for a line
       processor only once its predecessor has merged. The specification
       now states this rule.
     - ``+test=chain`` and ``+test=workload`` with same-line pairs.
   * - C3
     - The hash is 64 bits wide. After about 2^32 write-backs under one key,
       an observer finds two lines whose hashes collide, solves a known
       polynomial of degree 8 for H, and forges MACs under that key.
     - high
     - Fixed. The MAC now covers a second hash S' under an independent key
       H', held in the former reserved bits of key table B, and E_K2 takes
       S with the low 63 bits of S'. A forgery needs both to collide, about
       2^63 write-backs under one key.
     - ``+test=hash_collision``, which stores a line whose W_0 and W_1 differ
       by (d, d * H) from the line its MAC was made for. The slice bring-up
       bench and the reference model's tests check the same pair.
   * - C4
     - On the measured slice outline (157.2 x 172.8 um) the trunk, H-tree
       and slice tree add up to about 640 ps of insertion delay, over the
       590 ps limit.
     - medium
     - Measured. The slice clock pin is at the middle of its inner edge,
       and the trunk and H-tree use SLVT BUFx12f. On the routed die the
       latest register is 563 ps after the corner pin at SS, and the
       skew over every register is 43 ps (run R08). The margin to the limit
       is 27 ps.
     - Flat timing and the clock check of the own checks (``make
       own-checks``), run R08.
   * - C5
     - The eight 270-bit response links of the slices run to the west
       column separately, which is about 2,000 signals across a 30 um spine.
     - medium
     - The spine is 58 um wide instead of 30, which makes the die 28 um
       taller, and the responses are not merged in the RTL. At 50 um the
       middle of the die had 2,273 tracks for 2,138 crossing nets, and the
       route overflowed once the slices had 16 chains (run R08). Decided:
       the responses stay separate. The cost is 28 um of die height, about
       20,000 um2 or 7% of the die, and the spine's M2, M4 and M6 carry 74%
       of the top's signal wire (run R08).
     - Top placement, global and detailed route runs.
   * - C6
     - Two top-level chains of the top's own flops would hold about 2,500
       flops each, over the 1,000 limit.
     - medium
     - Fixed. The top has six chains of its own, at most 812 flops each.
     - Placement check of the top's chains.
   * - C7
     - The interface let a lookup on a line with a failed entry get HOLD
       or CLEAR. A CLEAR while a younger unmerged entry of the line is open
       lets a full-line write pass that entry.
     - medium
     - Fixed in the interface. A failed entry counts as absent, and every
       other entry of the line counts as usual.
     - ``+test=chain`` (failed older entry with a younger one open).
   * - C8
     - Stage 1 of the round unit is the bare inverse at 640 to 670 ps,
       and stage 2 holds the maps as well as the linear layers, so both
       stages reach the 650 ps logic plan.
     - medium
     - Measured. The placed slice meets the clock with +30 ps at SS with
       ideal clocks (run R02). The margin is checked again after the
       clock tree.
     - Placed timing at SS.
   * - C9
     - With port delays taken from the clock source, a fabric output has
       520 ps inside the block while the launch clock alone arrives at
       560 ps.
     - medium
     - Already handled. The constraints take every port budget from the
       mean clock arrival at the registers, with the sign-off command's
       helper, and the plan says so.
     - ``signoff run --early`` and the sdc check.
   * - C10
     - The documents disagreed on when a slice takes a key write, and a
       decoder that counts key_done pulses could answer one key write with
       pulses of the next.
     - low
     - Already handled. The top keeps one key write in flight, and the
       next waits at the head of the distributor until the first is
       answered. The specification follows the interface.
     - ``+test=keys``.
   * - C11
     - A read held on one line and presented every cycle keeps a lookup
       of that line in the pipeline, so no entry of the line is freed while
       writes keep chaining to it, and the table can fill.
     - medium
     - Fixed after RTL freeze. A lookup holds only the entries that it
       counted as open, until its reply, so a written or failed entry is
       held until c + 3 at the latest. Under the frozen rule one polled
       line kept its written entries and stopped writes to every line.
     - ``+test=poll_chain``: a read of one line in every cycle while 44
       writes chain to it, with writes to other lines among them. It
       failed on the RTL at freeze, where the slice held new writes back
       395 cycles with at most 15 of its 16 entries still allowed in use.
       With the fix in the RTL, only a lookup that found an entry open
       holds it, and the run passes. Every entry of the slice was then
       freed at most 27 cycles after its completion, 47 of 48 within 2
       cycles (seed 1, measured with the occupancy probe in
       ``tests/probe``). The Murphi pipeline model gives a counterexample
       under the frozen rule (switch BUG_C11) and none under the new one.
   * - C12
     - Figures for 16 lanes stood beside LANES = 8, and the throughput
       workload was not defined.
     - low
     - Fixed. The figures say which lane count they are for, and the
       interface defines the workload (distinct lines on every slice).
     - ``+test=workload``.
   * - E1
     - The bound starts at beat 0, and valid may drop before beat 1 for
       any time. A chained entry whose predecessor has merged is ready 3
       cycles after beat 0, and any entry is ready after its check,
       whether or not its beat 1 has arrived.
     - high
     - Closed in release 1.1, open in release 1.0. The release 1.1 RTL
       change keeps the entry of a packet out of the line-processor pick
       from the transfer of beat 0 until the cycle that writes beat 1 to
       the merge buffer (``beat1_pending`` and ``beat1_entry`` from the
       intake to the hazard table). Its old-line read and check go ahead.
       The wait adds Q_req once to the bound. Release 1.0 merges the byte
       enables and bytes 32 to 63 of an earlier write, and the interface
       lists that as a known limitation of release 1.0 with Q_req at
       most 3.
     - ``+test=late_beat``, a test of the release 1.1 testbench patch
       that had not run when this row was written. In a directed run with
       beat 1 held 4 cycles or more behind a chained entry, release 1.0
       and the release 1.1 RTL before the change wrote back a wrong line
       with a valid MAC. With the change, a directed run with beat 1 held
       1,500 cycles completed the write correctly, and gaps of 0 to 4
       cycles passed.
   * - E2
     - The 3-cycle port wait was an allowance. Each macro is round robin
       over several clients, and the intake writes first: 15 writes sent
       back to back hold macro 0 for 30 cycles. At 7 cycles a wait, u_wb
       and the response take alone exceed B1.
     - high
     - Port waits derived from the arbiters: 5 grants on macro 0, 6 on
       macro 1, 2 on each key table. The intake is counted by its rate,
       at most 43 + L / 55 + 2 F cycles in any L, because a new entry is
       freed only through an encrypted line or a failure. Every stage time
       is read from the RTL. B1 rises to 22,728 and B2 to 206,013.
     - Derivation only.
   * - E3
     - The check wait counted one job for each waiting entry, but the pick
       counts numbers. Two MACs waiting at the start and a number reused
       as a check put more jobs ahead of W than counted.
     - medium
     - The window starts at the last cycle in which no MAC waited, so the
       MACs waiting at the start count as arrivals, and a reused number is
       one of the c checks. W(c) = (117 c + 538) x 110 / 21. The margin is
       small: a hash job takes up to 87 cycles, and MACs can come every
       110.
     - Derivation only.
   * - E4
     - When a chained entry takes its predecessor's failure was bounded
       only by the predecessor's completion, so the completion pick and
       B2 rested on each other.
     - medium
     - A chained entry fails in the cycle after its predecessor, as the
       hazard table does, and its completion wait starts then. B2(k) adds
       one cycle for each older entry.
     - Derivation only.
   * - E5
     - L_rd counted the cycles in which the slice holds read ready low,
       and its reference value assumed a 14-cycle take, which rested on
       the port allowance.
     - medium
     - L_rd is replaced by L_ch, the channel's part, which leaves out the
       cycles with ready low. The slice's part, 20 cycles for each
       response taken, is derived and counted in the bound.
     - Derivation only.
   * - E6
     - When both line processors ask in one cycle, one is served a cycle
       later, so 16 assignments can take 8 x 451 cycles, not 8 x 450.
     - medium
     - The wait is ceil((c + 1) / 2) x (S_want + 1). The interface says
       that the other processor gets the next ready entry, no earlier
       than the next cycle.
     - Derivation only, and the Murphi pipeline model's bound check.
   * - E7
     - The poll_chain figures compared a release 1.0 wait that was called
       a line-processor wait with a release 1.1 time from queueing.
     - low
     - Both releases give the time from queueing to the answer at seeds
       1 to 3: 1,270 cycles in release 1.1 against 4,130, 4,130 and 2,766
       in release 1.0. The time from allocation is shorter, far inside B1.
     - ``+test=poll_chain``.
   * - E8
     - The B2 case of 15 older entries under alternating key IDs fails its
       checks unless the key IDs hold the same keys.
     - low
     - The case now states equal keys. Under different keys each pass
       fails early and is shorter, so B2(15) still bounds it.
     - Derivation only.
   * - E9
     - The stage times came from a phase log outside the repository, and
       the plan did not say whether the Murphi model or the sign-off had
       been run on the rotating picks.
     - low
     - Stage times are read from the RTL alone. The Murphi pipeline model
       checks the rotating line-processor order and its bound. The whole
       sign-off of both levels has not been run on the release 1.1 RTL.
     - The Murphi model's bound check.
   * - P1
     - The timing budget table gave +20.0 ps as release 1.0's flat setup,
       which is 1.1's figure; 1.0's is +27.3 ps (run R10).
     - low
     - Fixed in the table, which now gives both.
     - Run R10's record.
   * - P2
     - A slice setup budget of +25 ps keeps 20 ps in the flat die only if
       the slice loses at most 5 ps there, and the repair's comment said 5
       to 14 ps.
     - medium
     - The loss is 6.4 ps at 1.0 and 4.9 ps at 1.1, and the comment now
       says 5 to 7 ps. The flat setup check decides.
     - Run R18: flat setup at SS in every mode, own check (+39.0 ps;
       the slice alone +34.1 ps).
   * - P3
     - Flat hold of +5 ps at FF does not close on paper: the slice keeps
       10 ps on the router's extraction, sign-off reads up to 6 ps worse
       at an input port, and hold reads 4 to 6 ps worse in the flat die.
     - medium
     - Margins kept as at 1.0. The flat check decides, at the channel
       inputs too.
     - Run R18: flat hold at FF in every mode, own check (+7.7 ps), and
       the slice's sign-off hold (+18.8 ps).
   * - P4
     - The plan used the slice's mean latency for an insertion budget that
       counts the latest register.
     - low
     - The section now gives the latest register latency (209 to 216 ps in
       the trials against 221.2 ps at 1.0).
     - Run R18: insertion delay at SS, own check (549.0 ps).
   * - P5
     - The skew budget equals 1.0's figure, with no margin, and the taps'
       delay chains are rebuilt from the new slice views. The table also
       said that skew counts the SRAM clock pins, which it does not.
     - medium
     - The table now says registers. The clock check decides, and flat
       hold in shift mode covers the lockup latches between slices.
     - Run R18: skew at SS and FF (43.4 and 44.7 ps) and flat hold in
       shift mode (+7.7 ps), own checks.
   * - P6
     - No trial reached the 54.5% aim, and the chosen spare pitch had not
       been run.
     - medium
     - The development build with the chosen settings routed at 54.60%.
       The area table names the classes that hold it over 54.5%.
     - Run R18: utilization, own check (54.60%), and its area table.
   * - P7
     - The area budget's repair row read 589.8 and 728.6 um2 where the
       table's classes give 592.5 and 737.8.
     - low
     - Fixed: the slew buffers had been left out.
     - The area table of run R16.
   * - P8
     - A spare group holds no flop, so a change that needs a register
       can't be made in metal alone; 1.1's change needed 24.
     - low
     - Stated in the section. The spares serve gate-level changes.
     - None; a metal-only ECO on the release database was not tried.
   * - P9
     - The top's new spare pitch puts three grid lines across the spine,
       which had overflowed when narrower, and no trial covered it.
     - low
     - The development build placed 63 groups and routed the top with no
       router fault.
     - Run R18: the top's routing and DRC checks at sign-off (passed).
   * - P10
     - Saying that nothing at the ports tells 1.2 from 1.1 is false in scan
       mode: the chains are stitched anew, and patterns for 1.1 do not
       fit 1.2. No check showed that the folded RTL is 1.1's.
     - medium
     - The section and the integration notes say that patterns must come
       from the 1.2 scan description. The folded sources equal the patched
       copy of run R16 file for file (compared with diff).
     - Run R18: scan load and unload of every chain on the 1.2 netlist
       from its own description (passed).
   * - T1
     - The GDS comparison of 1.2 and 1.3 that the plan names had no make
       rule, and make passes a phony target with no rule, so ``make
       signoff`` would have compared nothing.
     - medium
     - ``scripts/gds_layers.py`` and ``make eco-top-layers`` compare the
       two GDS files layer by layer and fail on a change of any base
       layer, of M8, M9, V7 or V8, or on a file that can't be read. The
       target runs with release 1.3's ECO at commit 2fa3ec3.
     - Run R20: ``make eco-top-layers``, and its bad inputs (one moved
       cell, one M8 shape), in the check notes.
   * - T2
     - The ECO stage's own timing saw no wires: the router's extraction
       reaches timing only with ``-for_timing``, so its 19.5 ns of setup
       and 35.8 ps of hold were on pin loads alone.
     - low
     - The stage extracts with ``-for_timing`` and prints each touched
       net's load.
     - Run R20: the ECO stage's log, and the slack check of
       ``mrg_top-eco`` (the register has +146.3 ps of hold at SS and
       +63.2 ps at FF on sign-off's extraction in run R19).
   * - T3
     - The plan said the ECO leaves the register's hold path as it was;
       the OAI21 and the new wire sit at the end of every path into the
       register, and its tightest hold path starts at the synchronized
       fail bit 20.
     - low
     - Reworded. Hold on the register can only gain (34.9 to 63.2 ps at
       FF on that path, read from the sign-off runs of 1.2 and R19).
     - Run R20: hold slack of ``mrg_top-eco`` in every mode at FF.
   * - T4
     - The netlist MBIST bench read the IDCODE but was never seen to fail
       on a wrong one; the only wrong-version run was the RTL TAP bench.
     - low
     - A netlist run with the version field's lowest bit flipped must
       fail with "IDCODE reads".
     - Run R20: netlist benches (``mbist_mrg_top_other_idcode``).
   * - T5
     - The plan said a later version change needs a spare gate for each
       changed bit; a bit that goes from 1 to 0 needs only a rewire or a
       tie.
     - low
     - Reworded.
     - None; no later change was tried.
   * - T6
     - Does the new bit 28 equal the RTL in every TAP state and for every
       instruction? Worked through for Capture-DR and Shift-DR under each
       instruction, Test-Logic-Reset and after ``trst_n``.
     - none
     - None needed: the capture net is low only in Capture-DR with IDCODE
       selected.
     - Run R20: ``equiv`` and ``rtl`` of ``mrg_top-eco``, and the netlist
       MBIST bench reading 32'h3D5A0001.
   * - T7
     - Spare distance, added wire and loads against the limits: 19.9 um to
       the register, 41.5 um of wire on the path, loads well inside the
       drivers' limits, worst slew 241 ps against 320 ps.
     - none
     - None needed.
     - Run R20: ``electrical`` and ``drc`` of ``mrg_top-eco``.
   * - T8
     - tck timing at both corners in every mode on the register and on the
       other loads of the two nets that gain one; some 101 clk endpoints
       near the new wires move by up to 3 ps.
     - none
     - One sentence in the plan on the clk paths nearby.
     - Run R20: ``slack`` of ``mrg_top-eco`` and the own flat timing of
       the die, against run R18.
   * - T9
     - Nothing in a rebuild enforces that every other net keeps its wires;
       the frozen check names only M8, M9, V7 and V8.
     - low
     - The frozen check now names every metal and via layer, M1 to M9 and
       V1 to V8, and lets only the six changed nets differ there; without
       that list it failed on M1 to M6 and V1 to V5 on the development
       build (run R19), naming only those six nets.
     - Run R20: ``frozen`` of ``mrg_top-eco`` (6 nets rerouted), and the
       layer comparison of the two GDS files.
   * - U1
     - The outline derivation and die: 53.29% routed against 53% within 2
       points and the 54.5% aim; channels and die from the same rules as at
       8 lanes.
     - none at review; CI's placement check later failed on it
     - Sized for 53% once routed, the slice placed at 50.9%, outside the
       window that CI's placement check applies. The derivative is now
       sized for 54%: 169.776 x 172.800 um, placed 51.8% and routed 54.33%.
     - Run R23: CI's ``slice-check``, own check ``slice-area`` and
       ``channels``, goals ``die_width_um`` and ``die_height_um`` at both
       16-lane levels.
   * - U2
     - The outline is sized with the 8-lane part's growth, while the
       derivative's larger hold margins added 3,450 hold buffers; routed
       cells are 15.3% over synthesis with scan flops, not 11.87%.
     - low
     - The plan's section Hold margins gives the growth; the sizing for
       54% leaves room for it (54.33% routed).
     - Run R21: ``runs/area_1v3_2v0.rst``; run R23: own check
       ``slice-area``.
   * - U3
     - No insertion delay or skew was given for the derivative, and the
       stated means do not add up to one.
     - high
     - The plan's section Clock tree of the derivative gives the budget,
       the trials timed with sign-off's parasitics and the measured
       figures of release 2.1: 562.1 ps at SS against the aim of 580 ps and
       the 590 ps limit (632.2 ps in run R22), skew 40.2 ps against the aim
       of 50 ps.
     - Run R29: own check ``clock``.
   * - U4
     - The Clock tree section describes a double-width rule that the
       router never drew (DRT-9973).
     - medium
     - The plan's section Clock tree of the derivative says so for both
       parts; the 8-lane part keeps the tree settings with which it was
       signed off.
     - Run R21's record, section Clock tree.
   * - U5
     - IR totals and the shift-power comparison were missing; the top's
       VSS drop has 0.05 points to its limit.
     - medium
     - Measured: shift 26.80 mW a slice and 219.39 mW for the die, below
       the workload; totals 2.220% and 2.405%. On the narrower die of run
       R23 the VSS drop reached 1.73% and failed; the top's mesh now takes
       a 10 um pitch with four feed points under every bump, and reads
       1.19% and 1.32% (totals 2.293% and 2.041%).
     - Runs R21, R22 and R23: sign-off ``ir`` at both levels and own check
       ``ir``.
   * - U6
     - Run R21 had no record.
     - medium
     - ``runs/r21_x16_dev.rst``, with excerpts and IR maps.
     - Run R21.
   * - U7
     - The bench's interval (95 cycles) averages 19 completions over 18
       lines of work, so its margin to 1,600 is about 1%, not 5%; the
       plan's 8-lane section still says 72 cycles in 100 for the hash unit.
     - medium
     - Fixed. The workload run measures the steady state over whole pairs
       of completions while every slice is still fed (the plan's section
       Write interval at 16 lanes), and reads 198.0 at 8 lanes and 99.4 at
       16 lanes. A copy of the RTL that holds each line processor's slot
       idle for 6 cycles after a line's last block reads 200.1 and 102.0,
       and the goal fails at both parts.
     - Bench figure ``write_interval_cycles`` and goal
       ``write_interval_x_lanes`` at commit cc62178.
   * - U8
     - The B1 and B2 figures agree across the plan, the interface and the
       goals.
     - none
     - No change.
     - Run R22: goals ``bench_max_wait_cycles`` and
       ``bench_max_chain_wait_cycles``, and the testbench's check of its
       constants against the specification's figures.
   * - U9
     - The 16-lane bound rests on the hash unit's turns, which no run
       catches (a copy with MACs first passes every run).
     - high
     - The testbench's check_turns test keeps both line processors of a
       slice asking for MACs while bursts of failing checks wait, and
       holds the writes answered meanwhile to one MAC for each check that
       could be taken. The wait bounds themselves can't tell the picks
       apart, since the hash unit serves the MACs faster than they come in
       any traffic the ports can make.
     - Run R23: bench of both 16-lane levels (run
       ``poll_chain+starve+check_turns``) passes; a copy with MACs first
       fails it in all 24 bursts (27 to 31 writes against a limit of 22).
   * - U10
     - S_want, S_lp, T_h and C_h of the bound come from state searches that
       are not in the repository.
     - medium
     - The searches stand in ``protocol/stage_times``; ``make
       stage-times`` builds them from the RTL of both parts and fails on
       any figure of the specification that it does not reproduce, and
       ``make stage-times-self-test`` sees four bad inputs fail.
     - Run R23: ``make stage-times`` (8 cases, 17 s) and its self-test.
   * - U11
     - The bench measures waits from fabric acceptance with a 16-cycle
       allowance, the bound from allocation.
     - low
     - The goal is conservative; noted here.
     - Run R22: bench (worst 2,099 and 2,225 cycles).
   * - U12
     - The derivative's outline and die are held by goals of its own
       configurations, not by a locked limit.
     - low
     - The locked limits leave them out by design; the goals fix them from
       run R21 on.
     - Run R22: goals of both 16-lane levels.
   * - U13
     - The integration notes had no 16-lane data.
     - medium
     - Integration notes, section Release 2.0, the 16-lane derivative.
     - Run R21's figures.
