Fanlight-FCRX design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults that they
could show with a failing case. A second review of the plan found three
more cases (S1 to S3). Every fix below is in the specification and the
interface document.

Rows F1 to F3 are faults found after release 1.1 by a reading of the RTL
against the specification and the interface document, each shown by a bench
case that fails on the frozen RTL. The frozen and late-kit databases of
releases 1.0 and 1.1 contain all three. They are fixed in the RTL and bench
patch of ``eco/retire``, which the retire ECO database of release 1.2 carries
as a functional ECO (run ``r12_retire_eco``). The patched bench adds the
runs ``retire_full``, ``retire_race``, ``retire_stale`` and ``retire``, which
runs the other three in turn and is the twelfth run of that database's
sign-off.

Row F4 is a suspected cost of F1's fix, traced from the same reading after
release 1.2. A bench case showed that it does not occur, so the retire logic
stays as release 1.2 has it. The cases are in the bench patch of
``eco/alloc``, and the spare-cell database of release 1.3, which the chip
takes, runs them in its twelfth run ``retire_alloc`` (the three retire cases,
then ``alloc_overload`` and ``alloc_line``), with a goal of 2.0 cycles on
``alloc_frame_interval_cycles`` (run ``r13_spare_cells``).

Rows F5 and F6 are statements of the interface document that the RTL does
not meet, found by a reading after release 1.3 and each shown by a bench
case. Both behaviours were kept and the documents corrected, so the RTL
stays as release 1.3 has it. The cases are in the bench patch of
``eco/interface``, after the allocating one. Its twelfth run
``retire_alloc_interface`` runs the retire and allocating cases and then
``reset_window`` and ``retire_order``. The same patch holds an assertion of
F4's bound, which ``make eco-iface-bound`` binds into the lookup for that run
outside sign-off, since sign-off's bench may not reach inside the design
(run ``r14_interface``).

Row F7 is a statement of the interface document that the 133 MHz grade
showed to be too strong, read from run ``r14_grade_133``. The interface was
corrected, and the grade's bench takes a park run that follows it (run
``r15_park_window``).

Row F8 is a rounding in the interface document's deadlines, found by
recomputing run ``r15_park_window``'s terms exactly. It is corrected in the
interface document alone (release 1.6).

Rows F9 and F10 are faults of release 1.7 that bench cases showed, and rows
T1 to T3 come from a review of their mends by a reviewer who had no part in
them and saw only the requirements and the changed plan. The mends change
the bank arbitration and the descriptor RAM's timing, and are in the RTL and
bench patches of ``eco/rate`` (run ``r18_rate``). Row T1 was mended in release 1.9 by the RTL and bench patches of
``eco/link`` (run ``r20_link``).

Bench runs are selected with ``+test=NAME``. All eleven runs pass on the
frozen RTL (``workload``, ``overload``, ``overload_one``, ``latency``,
``migrate``, ``park``, ``reset``, ``errors``, ``registers``, ``model`` and
``vectors``), and the sign-off bench check passes 16 of 16 items. The Murphi
models under ``model/`` run with ``make model``, outside CI. Both models
pass and each of their failing variants fails, as the specification
records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a MAC input register ahead of the FIFO, the write pointer moves
       one MAC cycle late, and some clock phases give 10 cycles of steering
       latency. A synchronizer miss also gives 10.
     - serious
     - A beat is written into the FIFO at the edge that samples it, and
       the count starts there. No other stage is on the path (8 cycles, 9
       with a miss).
     - ``latency`` passes: 8 cycles at most over 64 MAC phase steps (goal
       at most 9)
   * - R2
     - A single marker flag per descriptor cannot carry two migrations away
       from one queue with no frame between them, so one slot is never
       acknowledged and its park list holds a ring. An empty queue has no
       tail to carry the flag.
     - serious
     - A 4-bit slot mask in each descriptor and in each list's head state,
       and one marker beat per set bit with the slot number in it.
     - Message model with two slots on one old owner passes, and the
       single-flag variant fails. ``migrate`` and ``model`` pass
   * - R3
     - Header-only frames with no gap offer 0.616 headers per cycle
       against 0.5 lookups. Without a bound, about 500 headers wait before
       the ring fills, and a stall would overrun the valid-only FIFO
       without being counted.
     - serious
     - A 4-entry header queue per port. A frame is admitted at SOF only
       with a free ring slot and header entry, and is dropped whole and
       counted otherwise.
     - ``overload`` passes: 2.0 cycles per frame with mixed owners (goal at
       most 2.0), delivered plus counted equals offered. ``errors`` passes
       with one-word and cut frames sent with no gap on one and both ports
       (``r07_mutant_closure``)
   * - R4
     - ``rst_mac_n`` alone zeroes the write pointer while the read pointer
       stays. The core then reads stale entries and sends a frame twice. A
       core reset and its sweep let the MAC side lap the FIFO.
     - serious
     - Resets carried both ways, both pointers held at zero until both
       sides are out of reset, the MAC side discards until an SOF after the
       core is ready, open frames aborted and counted, minimum reset lengths
       derived.
     - ``reset`` passes, with each reset alone and all three together at
       their minimum lengths while frames are open on both ports, and a
       frame and a register access in the first cycle after each release
       (cases added in ``r07_mutant_closure``)
   * - R5
     - Pair forwarding fed only the tag compare. Two FCP_CMNDs of one set
       with one free way both took that way and the first exchange was
       lost. Two parked frames raised the pending count by one.
     - serious
     - The first lookup's written entry replaces the second one's registered
       copy of that way for compare, free-way choice, migration check and
       count.
     - Pipeline model passes, and the variant without forwarding fails.
       ``model`` and ``migrate`` pass
   * - R6
     - Header-only frames used banks 0 to 2 only, each then fully loaded.
       With one busy list, links at fixed cycles left a pop only every
       fourth cycle.
     - moderate
     - Bank rotated by slot, (*k* + *s*) mod 4. Pops have priority at the
       descriptor RAM and links wait in a two-entry queue.
     - ``overload_one`` passes: 2.0 cycles per frame with every exchange
       on one core (goal at most 2.0)
   * - R7
     - A header-only frame of exchange X with an unlisted TYPE, put on the
       exception list, left about 270 cycles before an earlier 267-word
       frame of X.
     - moderate
     - A frame that hits is linked into its exchange's list or park list and
       only tagged for the exception queue. The exception list takes misses
       and full sets.
     - ``errors`` passes
   * - R8
     - A drain acknowledge before the marker had left spliced the parked
       frames while older frames still waited for the old owner.
     - moderate
     - Marker-sent state per slot. An acknowledge of a free slot, or before
       its marker has left, is refused with ``reg_error`` and counted.
     - Message model: the variant that accepts an early acknowledge fails.
       ``errors`` passes
   * - R9
     - One parked frame holds its port's whole ring. With full-size frames
       of other exchanges at line rate, the ring fills in about 9.7 us and
       all later SOFs on that port are dropped.
     - moderate
     - Deadline stated: a ring covers 9.7 us of full-size and 17 us of
       header-only frames, and the acknowledge must come 7.3 us or 16.7 us
       after the first parked SOF. Losses beyond it are counted (ring aborts,
       and SOF drops in ``EV_PARK_DROP``). Releasing out of order was
       rejected, because it needs a chain pointer per slot, which the
       descriptor RAM has neither the width nor the bandwidth for.
     - ``park`` passes against the 7.3 us and 16.7 us deadlines
   * - R10
     - A 7-word FCP_CMND took the last free slot, allocated a way and was
       aborted at word 4. Later frames of its key went to a core that never
       saw the command.
     - moderate
     - Every allocating frame that does not reach a core queue (abort, CRC
       error, exception) gives its entry back with an automatic retire.
     - ``errors`` passes
   * - R11
     - The descriptor RAM turned to R270 to face the channel has its Metal4
       supply pins running east to west, parallel to the Metal5 straps, and
       its 416 um pin edge overhangs the 200 um channel mouth.
     - moderate
     - The RAM stays unrotated (MX) east of bank 1 in the first row, with its
       pins along the frame-store channel's south side.
     - CI floorplan check (``scripts/check_floorplan.py``) passes on the
       placed design and fails on its bad input. The sign-off grid check
       passes (``r03_first_route``)
   * - R12
     - "Mirrored in x" named the wrong orientation and would turn the east
       strips' pins away from their channels.
     - minor
     - Orientations given by DEF name: MX and R0 in the west column, R180
       and MY in the east.
     - CI floorplan check passes, and fails on its bad input
   * - R13
     - The kit's fast SRAM view is characterized at -55 C, not -40 C. A full
       flag of the 8-entry FIFO would take 7 to 8 MAC cycles to come back.
     - minor
     - The fast view stands for the fast corner, as the specification says.
       No full flag, because the core pops every cycle and the occupancy
       stays at 4 or less.
     - FIFO occupancy assertion in all runs. No run for the corner note
   * - S1
     - An install while earlier frames of the key wait in the exception
       queue sent the next frames straight to the new owner, ahead of them.
       A retire let later frames reach the exception queue while earlier
       ones still waited for the owner.
     - serious
     - Install and retire are migrations to and from the exception queue,
       with a slot, a park list and an internal marker that sends no beat.
       The splice follows when the marker reaches the head.
     - Message model passes. ``migrate`` passes
   * - S2
     - A frame that loses its EOF before the link falls silent stays open
       at its list's head. Its queue stops and its ring fills.
     - serious
     - An open frame with no valid beat for 16 MAC cycles is aborted and
       counted in ``EV_ABORT_OPEN``, and leaves its list without a beat.
     - ``errors`` passes
   * - S3
     - A second migration of a moving exchange took a second slot while the
       entry can name only one, so the first slot's park list was spliced
       out of order or never.
     - serious
     - Migrate, install and retire of an entry that is not active are
       refused with ``reg_error``. An automatic retire waits until the entry
       is active and a slot is free.
     - Message model passes. ``migrate`` passes
   * - F1
     - With every migration slot busy, an automatic retire waits for a
       slot and three more fill the retire queue. The link of the next
       FCP_CMND that allocates then waits for room in that queue, no lookup
       issues again, and a drain acknowledge is never answered, so only a
       core reset brings the block back.
     - serious
     - Header issue waits while the retire queue has no room for one more
       request beyond the allocating frames under way, so that a link never
       waits for the queue. Operations still issue and drain it.
     - ``retire_full`` (and ``retire``) fails on the frozen RTL and passes
       on the patched RTL and on the release 1.2 database
   * - F2
     - An automatic retire taken in the cycle in which the previous
       retire's splice ends is cancelled by that splice and lost. Its entry
       stays active and leaks a way, and later frames of its key go to the
       failed exchange's core.
     - serious
     - A retire splice cancels the retire in the lookup only while one is
       pending.
     - ``retire_race`` (and ``retire``) fails on the frozen RTL (3 of 144
       steps) and passes on the patched RTL and on the release 1.2
       database
   * - F3
     - A queued automatic retire survives a retire command's splice of its
       entry, and later retires a new exchange of the same key, whose
       frames then go to the exception queue.
     - serious
     - A retire splice cancels every automatic retire of its key, the ones
       still queued in the reorder buffer included.
     - ``retire_stale`` (and ``retire``) fails on the frozen RTL and passes
       on the patched RTL and on the release 1.2 database
   * - F4
     - Suspected: the retire hold counts every allocating frame from header
       issue to its completion, about eight to ten cycles for a header-only
       frame, so with every frame an FCP_CMND of a new key the lookup would
       issue a header every three cycles, not every two, and drop more at
       SOF under overload.
     - none
     - No fix, because the case does not occur. A header-only FCP_CMND's end
       is already written when its link reaches the reorder buffer, so the
       frame is never open or pending, and its claim lasts four cycles
       (issue, s1, s2, link register). At one header every two cycles the
       claims are exactly 2 in every cycle and the hold, which needs 3, never
       rises. The claim total only grows at a header issue and the hold
       stops the next issue at 3, so it never exceeds 3 and the 3-bit sums
       cannot wrap. Longer FCP_CMNDs do raise the hold but arrive more slowly
       than the lookup rate. The margin is zero: a queued retire holds
       header-only allocating overload while it waits, which the rule
       intends and which was not measured.
     - ``alloc_overload`` gives 2.0 cycles and 286 SOF drops on the frozen
       RTL and on the patched RTL of release 1.2, and ``alloc_line`` no
       drop on either. A copy with the hold at 2 claims fails
       ``alloc_overload`` (2.50 cycles). ``retire_alloc`` passes on the
       release 1.3 database. An assertion bound into the lookup holds the
       claims plus allocating lookups to 3 in every run of the release 1.3
       RTL (largest 3, in ``retire_full``) and fails on a copy with the
       hold at 4 claims, where the lookup stops as in F1
   * - F5
     - An SOF word is taken at one MAC edge and ``rst_mac_n`` falls 1 ns
       later. The reset clears the FIFO's write pointer and entries at once,
       so the parser never reads the SOF, no counter counts the frame, and
       the counter identity of the interface fails by one. If it falls
       while the EOF word of a header-only frame waits in the FIFO, the
       complete frame is aborted and counted in ``EV_ABORT_OPEN``, where the
       interface aborted only open frames.
     - minor
     - No RTL change. A MAC reset is a link reset, and frames in flight are
       lost anyway. Keeping the words would take the reset's asynchronous
       assertion out of the MAC input path, or need new synchronizer stages
       and an abort word in the signed-off crossing. The interface gives the
       window (read at the third core edge after the taking edge, the fourth
       with a metastable stage, at most 34.8 ns) and the outcome in it, and
       the counter identity lists the loss.
     - ``reset_window`` (and ``retire_alloc_interface``) puts the reset
       1 ns after the taking edge, 1 ns after core edges 1, 2 and 4 and
       0.25 ns on each side of core edge 3, after an SOF and an EOF word, at
       eight phases, and checks each outcome and the counters. The window
       reached 25.7 ns, under the bench's 60 ns. Passes on the frozen and
       release 1.3 RTLs
   * - F6
     - An open long frame of another key holds the exception list's head. A
       retire of exchange X is accepted, a header-only frame P of X parks
       and is spliced behind the open frame, and a header-only FCP_CMND N of
       X's key then allocates on a core queue. N leaves before P, where the
       interface put P ahead of any later frame of the key.
     - minor
     - No RTL change. N starts a new exchange on another queue, so each
       exchange keeps its arrival order, and no core can see the order
       between two queues. The interface keeps P ahead of later misses of
       the key, which join the same list, and gives the order against a new
       exchange of the key as free.
     - ``retire_order`` (and ``retire_alloc_interface``) checks P with
       reason 5 after the owner's frame and before a later miss of the key,
       N's frames in order on their queue, and nothing lost or duplicated.
       N leaves 270 cycles before P. Passes on the frozen and release 1.3
       RTLs
   * - F7
     - The locked ``park`` run on the 133 MHz grade sends the drain
       acknowledge 9.0 us after the parked SOF, past the grade's 7.6 us
       deadline, and port 0 loses no frame (run ``r14_grade_133``). The
       interface said that the port loses frames beyond the deadline, but
       a loss is certain only once the ring needs its 257th slot before
       even the shortest release, at 9.7 us.
     - minor
     - No RTL change. The interface gives each grade a deadline, a
       certain-loss delay derived from the fill time, the register crossing
       and the splice (9.7 us full-size, 16.9 us header-only, both grades),
       and a free outcome between them with order and counters kept. The
       grade's bench takes its own park run (``eco/park_133/bench.patch``),
       and the 115 MHz configurations keep the locked one. At 8.695 ns,
       9.0 us lies between the 7.3 us deadline and the certain-loss delay,
       so the locked run's 9.0 us step asserts a loss where the interface
       leaves the outcome free. It holds at seeds 1 to 6, which each lose
       one frame there, and every step from 8.8 us on lost a frame at every
       seed. An acknowledge that finds the fabric stream idle is released in
       about 0.12 us, so it loses nothing at 9.0 us, and six seeds do not
       show that no traffic leaves the stream idle there. This stays a
       weakness of the locked run.
     - ``make park-window`` steps the acknowledge by 0.1 us from each
       deadline to 12.0 us (16.7 to 19.0 us header-only), at 8.695 ns and
       7.5 ns, seeds 1 to 6. First loss at 7.6 to 7.9 us at 8.695 ns and at
       9.7 us at 7.5 ns with full-size frames, 16.8 us with header-only
       frames, all inside the ranges. The grade's ``park`` passes at 7.5 ns,
       seeds 1 to 6, and fails on a copy that asserts a loss at 9.0 us and
       on one with the deadline at 9.7 us (``make park-133``)

   * - F8
     - The interface gave 7.3 us as the 115 MHz deadline with full-size
       frames, from 9.7 - 2.4 us with both terms rounded. Run r15's own
       terms (the earliest fill seen, 9.777 us, and the longest release
       that its terms allow, 2.48 us) give 7.297 us. By reasoning, an
       acknowledge at 7.3 us with the register edge, the crossing and the
       stream at their longest releases the 257th slot about 3 ns late. Not
       seen in a run, where the longest release measured was 2.39 us.
     - minor
     - No RTL change. The interface derives each deadline from bounds and
       rounds it down, and the certain-loss delay up: the word that needs
       slot 257 is taken 9,722.4 ns after the parked SOF, the ring decides
       on it no sooner than 2 core cycles later, and the longest release is
       20 ns plus 283 core cycles. That gives 7.2 us at 115 MHz. Checked
       the same way, the grade's 7.6 us became 7.5 us (7,594.9 ns exact)
       and the 115 MHz header-only 16.7 us became 16.6 us (16,698.1 ns);
       the grade's header-only 16.7 us holds (16,718.4 ns). The
       specification's grade section and the integration notes follow. The
       locked bench keeps its constants of 7.3 and 16.7 us and the grade's
       locked park run its 7.6 us, but every step at which they assert no
       loss (2.0, 5.0 and 7.0 us, 16.0 us header-only, and the grade's
       7.5 us) lies at or below the corrected deadlines
     - By reasoning only, from the interface's table of exact terms. The
       park runs were not changed or run again for it. Run r15's window,
       which started at the old deadlines, lost no frame before 7.6 us at
       8.695 ns, 9.7 us at 7.5 ns and 16.8 us header-only

   * - F9
     - Port 0 writes first at a shared bank, and a second pop takes only a
       word written earlier that ends no frame. With port 0's 6- and 7-word
       frames taking the bank of port 1's oldest word again and again and
       port 1's 3- and 6-word frames, port 1's eight-word write queue fills
       and a ninth word is lost (release 1.7).
     - major
     - The writer with more words queued chooses first, and a second pop
       takes a word written in the same cycle or a frame's last word. An
       exhaustive search of the writers bounds the queues at four and five
       words for every stream the parsers can send
     - ``writers on one bank`` in the run ``rate``, which fails on release
       1.7 (``make rate-before``). ``make rate-bound`` (port 0 first
       overflows after 25 cycles) and ``make rate-replay``
   * - F10
     - A list of three or more frames is popped every four cycles: its
       read-ahead starts with its grant, the pop reads the same descriptor
       again, and a three-cycle read cannot feed a pop every two cycles.
       At line rate after a stall the backlog grows until the rings drop
       frames, and under overload the fabric sees one frame every 4 cycles
       at some phases (release 1.7).
     - major
     - The descriptor RAM takes each access in the cycle that chooses it,
       so a read returns in two cycles, a returned next pointer addresses
       the following read at once, and a pop decides its read at the pop
     - ``line rate after a stall`` and ``overload on one list`` (four
       phases, three kinds of list) in the run ``rate``, which fail on
       release 1.7 (``make rate-before``)
   * - T1
     - At 7.5 ns, with header-only frames and no gap after the fabric held
       ``fab_ready`` low for 1,500 to 3,000 cycles, the lookup issues in
       pairs, one link of a pair meets a pop's read and waits a cycle, and
       the lookup issues nothing while a link waits. The fabric sees one
       frame every 2.0445 cycles, over the 2.02 of the interface.
     - major
     - The link queue has three entries and the lookup issues while it
       holds at most one, so a link that waits a cycle costs no lookup slot.
       A list that has grown deep then stays deep, and at 115 MHz the reader
       fell behind the writers on the banks at some phases, so a writer with
       two words or fewer queued now keeps off the reader's next two banks
       (release 1.9, ``eco/link``)
     - ``overload on a deep list`` in the run ``rate``, two phases and three
       kinds of list, fails on release 1.8 at 7.5 ns (``make link-before``).
       ``make rate-deep`` holds 2.02 at both clocks, and ``make
       rate-phases`` holds 24 start phases at both clocks and sees a link
       queue of three alone miss at 8.695 ns
   * - T2
     - The plan said that no pop needing a descriptor read is granted while
       a link or a completion waits. Read so, a deep list is popped every
       four cycles under overload.
     - minor
     - Only pops of a list without a read-ahead wait, as the RTL does. The
       specification says so
     - The run ``rate``'s overload case, 2.000 cycles a frame at every phase
   * - T3
     - The plan argued that the other writer can only come level with the
       fuller one. It can pass it by a word when its own oldest word is
       blocked and it writes ahead.
     - minor
     - The specification takes the bound from the search alone
     - ``make rate-bound``

The review also recomputed and found sound the line-rate loads (0.264,
3.64, 0.914, 0.53 and 0.69, 0.924), the uncertainties, the paired read and
write schedule, the 512-cycle sweep, the outline (a 2,416 x 1,510 um core for
0.62 mm2 of cells), the macro rows and columns against the keep-out, the pins
per edge, the port budgets, the SRAM read path, the owner-table loop, the
hold area with the early SRAM clock and the static IR drop. The outline was
later sized again from the measured cell area, as the specification
derives.

One more fault was found after RTL freeze, by a bench case and not by a
review. One-word frames, or frames cut by the next SOF, sent with no gap
overran the CDC FIFO, because each needed one more core cycle for its abort
beat. The parser now takes that cycle only while no second word waits, and
drops the next frame at its SOF otherwise (``r07_mutant_closure``). It
changes the parser's behaviour under that input only, so the plan was not
reviewed again.
