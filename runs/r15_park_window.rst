r15: the parked ring's loss window and the grade's park run (release 1.5)
=========================================================================

Run r14 left the 133 MHz grade open on one bench run, the locked ``park``.
It sends the drain acknowledge 9.0 us after the parked SOF, past the
115 MHz deadline of 7.3 us, and asserts that port 0 loses frames there. At
7.5 ns the port lost nothing at 9.0 us. The interface document said that the
port loses frames beyond the deadline, but its own terms make a loss certain
only once the ring needs its 257th slot before even the shortest release
(finding F7 of the design review). We measured the window, corrected the
interface and gave the grade a park run of its own. No RTL, constraint,
layout or flow file changed, and the locked bench stays as it is for the
four 115 MHz configurations.

Loss window
-----------

``make park-window`` builds a copy of the grade's bench with
``eco/park_133/window.patch``, which adds the run ``park_window``. It
repeats the park run's step every 0.1 us, from each clock's deadline to
12.0 us with full-size frames and from 16.7 to 19.0 us with header-only
frames, asserts no loss at the deadline, and prints the outcome of every
later step. Probes read the request's register edge, port 0's retire pointer
and its first ring abort by hierarchical name, so the run stays outside
sign-off and CI. It ran at 8.695 ns and 7.5 ns, seeds 1 to 6, 24 runs in
12 s. ``scripts/park_window.py`` tabulates them and fails unless each first
loss lies after the deadline and at or before the certain-loss delay.

.. list-table:: First acknowledge delay (us after the parked SOF) that lost a frame on port 0
   :header-rows: 1

   * - Seed
     - 8.695 ns, full-size
     - every step lost from
     - 7.5 ns, full-size
     - every step lost from
     - header-only, both clocks
   * - 1
     - 7.6
     - 8.1
     - 9.7
     - 9.7
     - 16.8
   * - 2
     - 7.8
     - 8.6
     - 9.7
     - 9.7
     - 16.8
   * - 3
     - 7.9
     - 8.8
     - 9.7
     - 9.7
     - 16.8
   * - 4
     - 7.7
     - 8.7
     - 9.7
     - 9.7
     - 16.8
   * - 5
     - 7.7
     - 8.8
     - 9.7
     - 9.7
     - 16.8
   * - 6
     - 7.7
     - 8.8
     - 9.7
     - 9.7
     - 16.8

At 8.695 ns the outcome alternates between the first loss and about 8.8 us,
since it depends on what the fabric stream is sending when the release
comes. At 7.5 ns the stream is idle more often, and no step lost a frame
before 9.7 us at any seed. With header-only frames every step from 16.8 us
lost frames at both clocks. No step at or before a deadline lost a frame.

The probes give the terms of the derivation::

   115 MHz: release (request taken to retire step) 122.4 to 2394.8 ns
   133 MHz: release (request taken to retire step) 105.9 to 2055.9 ns
   115 MHz full: first ring abort 9777.0 to 9785.5 ns after the parked SOF
   133 MHz full: first ring abort 9773.7 to 9780.8 ns after the parked SOF
   park_window: PASS, 24 runs, 0 misses

The shortest release is 14 core cycles after the register edge that takes
the request. A trace of one release at 7.5 ns showed the two synchronizer
edges, the splice at the fifth edge, the reader's release of the first slot
at the eleventh and the retire step at the fourteenth. The ring needs its
257th slot when the word taken 1,033 MAC cycles (9.72 us) after the parked
SOF reaches it, 52 to 64 ns later in these runs.

Derivation
----------

The interface document (Drain acknowledge deadline) now gives each grade
three ranges. A loss is certain once the acknowledge plus the shortest
release comes after the latest time at which the ring needs its 257th slot,
taken as 9 core cycles after the MAC edge (8 seen, one more for a metastable
synchronizer stage):

.. list-table::
   :header-rows: 1

   * - Core clock
     - Frames
     - Slot 257 needed by
     - Shortest release
     - Loss certain from
   * - 8.695 ns
     - full-size
     - 9.80 us
     - 0.12 us
     - 9.7 us
   * - 7.5 ns
     - full-size
     - 9.79 us
     - 0.11 us
     - 9.7 us
   * - both
     - header-only
     - 16.93 to 16.94 us
     - 0.11 to 0.12 us
     - 16.9 us

The deadlines stay as they were, 7.3 us at 115 MHz and 7.6 us in the grade
with full-size frames, and 16.7 us with header-only frames. Every first
loss of the table lies between them and the certain-loss delays. The
table's check was seen to fail with the full-size figure set to 9.6 us
(``make park-window-negative``), since at 7.5 ns nothing was lost at 9.6 us
at any seed::

   MISS 133 MHz full seed 6: nothing lost at 9.6 us, at or after the certain-loss delay
   MISS 133 MHz full seed 6: first loss at 9.7 us, outside (7.6, 9.6]
   park_window: FAIL, 24 runs, 12 misses

The grade's park run
--------------------

``eco/park_133/bench.patch`` applies after the interface patch, in the
grade's bench only (``GRADE_PATCHES`` in ``flow/fcrx_133.mk``). It changes
the park run and nothing else: the full-size deadline becomes 7.6 us, the
certain-loss delays of 9.7 us and 16.9 us stand beside the deadlines, a loss
is asserted only from the certain-loss delay on, the outcome between is
printed, and the full-size steps gain 7.5 us and 9.7 us. Each changed line
carries its reason. Delivery of the parked frame, port 1's zero loss, order
and counters are checked at every step as before.

At 7.5 ns, seed 1::

   BENCH acknowledge after 7.5 us: 0 frames lost on port 0
   BENCH acknowledge after 9.0 us: 0 frames lost on port 0
   BENCH acknowledge after 9.0 us: outcome free between 7.6 and 9.7 us, nothing lost
   BENCH acknowledge after 9.7 us: 1 frames lost on port 0
   BENCH acknowledge after 12.0 us: 2 frames lost on port 0
   BENCH acknowledge after 20.0 us: 5 frames lost on port 0
   BENCH acknowledge after 19.0 us: 35 frames lost on port 0

``make park-133`` runs it at seeds 1 to 6, which all pass with 1,611 frames
offered and 1,568 delivered, and two broken copies, which both fail::

   ERROR 195632.857 ns (core cycle 26084): port 0 lost nothing with the acknowledge 9.0 us after the parked SOF
   park-133-negative: loss_at_9us failed as it must
   ERROR 245092.857 ns (core cycle 32679): port 0 lost 1 frames with the acknowledge 9.7 us after the parked SOF
   park-133-negative: deadline_at_certain failed as it must

The first copy sets the certain-loss delay to 9.0 us, as the locked run
asserted in r14. The second moves the deadline up to 9.7 us. CI runs
``make park-133``.

The locked run at 115 MHz
-------------------------

At 8.695 ns, 9.0 us lies between the 7.3 us deadline and the 9.7 us
certain-loss delay, where the interface leaves the outcome free. The locked
run asserts a loss there. It holds at seeds 1 to 6, each of which lost one
frame at 9.0 us, and every step from 8.8 us on lost a frame at every seed.
An acknowledge that finds the fabric stream idle is released in about
0.12 us and would lose nothing at 9.0 us, and six seeds do not show that the
traffic never leaves the stream idle there. The run is locked, so this stays
a listed weakness (design review F7).

Retire waiting under overload
-----------------------------

The grade's first draw with its own park run caught 19 of 20 control
mutants, where the spare-cell database's draw of the same RTL caught 20. The
survivor lets a waiting automatic retire leave its wait in every cycle
without a splice end (``fcrx_xlookup.sv``, the ``retire_wait`` register), so
the retire takes every other lookup. At 8.695 ns the
errors run sees this through SOF drops under line-rate traffic, but at
7.5 ns the lookup has room for the retries, so nothing was lost. The
specification lets a waiting retire take no lookup until a splice ends, and
gives one frame every 2.0 cycles under overload.

``eco/retire_wait/bench.patch`` (grade only, after the park patch) adds the
case ``retire_wait_overload``: a failed FCP_CMND of a migrating exchange
holds its retire while header-only frames come with no gap on both ports,
and the fabric must see a frame every 2.0 cycles. The grade's twelfth run
becomes ``retire_alloc_interface_wait``, the interface run's cases and then
this one, since sign-off allows twelve runs. ``make retire-wait-133`` runs
the case at seeds 1 to 6 and on an RTL copy with that mutant::

   BENCH retire_wait_overload: 2000 frame starts while the retire waits, one every 2.0000 cycles
   ERROR 75332.857 ns (core cycle 10044): fabric saw a frame every 4.0000 cycles while a retire waited, not every 2.0
   retire-wait-133-negative: the broken copy failed as it must

The draw with the case caught 20 of 20 control mutants and, in the general
draw, the same 25 of 30 with the same five survivors.

The grade's sign-off
--------------------

The grade's layout, netlists, DEFs and views are release 1.4's (see the
clean build below), so its layout checks and figures are those of run r14
and its picture is ``r14_layout.png``. With both patches in its bench, the
clean build's sign-off of the grade gave::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

.. list-table:: Function checks beside the chip's database
   :header-rows: 1

   * - Check
     - ``fcrx_eco_spare`` at 8.695 ns (r13, r14)
     - ``fcrx_133`` at 7.5 ns (r15)
   * - bench
     - 12 runs pass
     - 12 runs pass, the park run and the twelfth run the grade's own
   * - gate-level runs
     - synthesized and final netlists, every start
     - the same, 24 of 24
   * - line coverage
     - 98.91% (1,725 of 1,744)
     - 99.37% (1,733 of 1,744)
   * - branch coverage
     - 96.79% (542 of 560)
     - 96.79% (542 of 560)
   * - general mutant draw
     - 25 of 30, open
     - 25 of 30, open, the same five survivors
   * - control mutant draw
     - 20 of 20
     - 20 of 20 (19 of 20 without the overload case)

The grade's four park rows left ``signoff/pending``, and its mutant row
became a ``tool:`` row like those of the other four configurations, since
the survivors are exactly the known five.

The release sign-off (``signoff run signoff/fcrx_133.toml --release``) ran
once, in the working build with the park patch and before the overload case
was added. It failed on the mutant row alone, 30 checks passed, record 23 of
23::

   SIGNOFF FAIL fcrx_133 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Clean checkout
--------------

A clean checkout of 6673d2e, with an empty home folder and ``build/``, ran
``make -k signoff`` with the park, overload and window targets and every
hand-off view, compare and picture in 108 minutes, and then the grade's
sign-off with ``--record``. Every netlist, DEF, spare list and plan and
every view of the five databases came out equal to release 1.4's clean
build (85 files, the GDS files but for the dates in their headers). The
recording run wrote the grade's 21 figures with the values that
``runs/signoff.csv`` already held, so the file is unchanged.

The first attempt at this build was stopped three minutes in, but one of
its sign-off processes kept running and wrote into the new build's
``build/signoff/fcrx``, so the frozen database's sign-off refused that
folder. It ran again once the folder was removed::

   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks passed with it (four-state reset run, scan shift,
hold cells 1.16%). The other four gave SIGNOFF OPEN for the mutant row alone,
the grade with 29 checks passed.

``make ci`` passed on a fresh clone of 6673d2e in 15 minutes, beside the
clean build.

Not done or not checked
-----------------------

- No configuration is signed off: the general mutant draw stays open on all
  five, with the command's proof of the five survivors still limited to
  20 s of CPU each. Our miter proofs of run r10 were not repeated on the
  release 1.3 RTL.
- The locked park run's 9.0 us step at 115 MHz asserts an outcome that the
  interface leaves free. It passed at seeds 1 to 6, which is no proof for
  other traffic.
- The loss window was measured at line rate with the bench's background
  traffic only, and seeds change keys and payloads more than timing: at
  7.5 ns all six seeds gave the same steps.
- The certain-loss term "at most 8 core cycles" from the MAC edge to the ring
  is the largest seen in these runs (52 to 64 ns), not derived stage by
  stage. A metastable synchronizer stage is added as one more cycle, which
  simulation does not show.
- The 115 MHz full-size deadline keeps its rounded terms (9.7 - 2.4 =
  7.3 us). With the earliest fill seen (9.777 us) and the longest release
  that its terms allow (up to 20 ns for the register edge, 15 core cycles of
  crossing and splice and 2 x 134 cycles of stream, 2.48 us) it comes to
  about 7.30 us, so the stated deadline has no margin left. The longest
  release measured at 8.695 ns was 2.39 us, and no step at or before the
  deadline lost a frame.
- The release sign-off ran before the overload case was added, and was not
  repeated.
- The kit's extra DRC rules and the density rules were not run again, since
  no layout changed.
