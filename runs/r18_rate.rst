r18: write queues bounded and one busy list popped every two cycles (release 1.8)
=================================================================================

.. image:: r18_layout.png
   :width: 640

The release 1.8 database ``fcrx_fix`` after its spare-cell stage, commit
e05199a.

Two throughput faults were shown in the release 1.7 RTL, which the chip
database, the 133 MHz grade and the low-power revision all carry. We mended
both in one RTL patch (``eco/rate/rtl.patch``) and laid all three out again
with their release 1.7 flows.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - 1, port 1's write queue overflows at eight words
     - Port 0 had fixed priority at a shared bank. A writer whose oldest word
       is blocked writes one of its next two words, but a second pop only took
       a word written in an earlier cycle that ends no frame. Port 1's 3- and
       6-word frames often put a last word behind the oldest, so port 1 never
       caught up with port 0's 6- and 7-word frames.
     - The writer with more words queued chooses its bank first, port 0 on a
       tie. A second pop takes a word written in the same cycle, and a frame's
       last word, unless both words end a frame.
   * - 2, one busy list is popped every four cycles
     - A deep list's read-ahead started with its grant, the pop took its read
       decision from the grant and read the same descriptor again, and a
       three-cycle descriptor read cannot feed a pop every two cycles in any
       case.
     - The descriptor RAM takes each access in the cycle that chooses it, so
       a read returns after two cycles and is used at once. A pop that uses
       the read-ahead reads the item after its new head from the pointer just
       read, a head that arrives starts its read-ahead in the same cycle, and
       a pop decides its read from the list at the pop.

Cases
-----

``eco/rate/bench.patch`` adds the run ``rate`` (written from the case
descriptions, not by the RTL's author), which the twelfth runs
``retire_alloc_rate`` and ``retire_alloc_interface_wait_rate`` take at their
end. ``make rate-before`` on release 1.7 and on the mended RTL::

   rate-before: write queue, writers on one bank: 1 lines on release 1.7
   rate-before: line rate after a stall, one exchange: 1 lines on release 1.7
   rate-before: line rate after a stall, misses: 1 lines on release 1.7
   rate-before: overload on one list, one exchange: 1 lines on release 1.7
   rate-before: overload on one list, four exchanges of one queue: 1 lines on release 1.7
   rate-before: overload on one list, misses: 1 lines on release 1.7
   rate-before: every fault shows on release 1.7, and the mended RTL passes

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - What it does
     - Release 1.7
   * - line rate after a stall
     - 3-word frames at line rate on both ports, the fabric held for 1.1 us
       (one key) and 2.8 us (misses); the backlog must fall to 12 frames
     - 38 and 98 frames still waiting 1.6 and 4.2 us after the release
   * - overload on one list
     - 3-word frames with no gap, one exchange, four exchanges of a queue and
       misses, each at four phases of the clocks after both rings are set back
       to bank 0; at most 2.02 cycles a frame
     - a frame every 4.03, 4.02 and 4.02 cycles at one phase of each
   * - writers on one bank
     - the streams of 24 and 28 frames of the fault at the start edge whose
       cycles without a word follow words 10, 22, ... 119, and three phases
       next to it; every frame checked
     - ``write_queue_room`` fires, frame 4939 leaves with a wrong word

The mended RTL passes every case at 8.695 ns and at 7.5 ns, where the gaps of
the writers case do not exist and its streams start at the first edge. At
every overload phase the fabric sees a frame every 2.000 cycles at both core
periods.

Write queue bound
-----------------

``tests/rate/write_bound.cpp`` searches every state of the two writers from
reset: each queued word's bank, frame end and written flag, the slot rotation,
both ports' frame states, every beat that the parsers can send on each port
in each cycle (or none), and every reader request of up to two banks while a
queue holds a word or none. ``make rate-bound``::

   write_bound: fuller queue first: 298680 states, all reached within 35 cycles of reset; port 0 holds at most 4 words and port 1 at most 5, of 8
   write_bound: port 0 first: a word reaches a full 8-word queue 25 cycles after reset

``make rate-replay`` runs the bench's ``overload``, ``workload`` and ``rate``
runs with a monitor that writes each cycle's beats, reader banks and queue
counts, and checks that the search's rules give the RTL's counts in every
cycle::

   write_bound: build/rate/overload.trace: 63889 cycles equal the rules, largest queues 2 and 3 words
   write_bound: build/rate/workload.trace: 48917 cycles equal the rules, largest queues 2 and 3 words
   write_bound: build/rate/rate.trace: 18554 cycles equal the rules, largest queues 2 and 3 words
   rate-replay: the RTL's queue counts follow the search's rules, and a changed trace fails

The search is a model of the RTL's rules, not a proof on the RTL itself. Its
rules are the bank arbitration's lines, and the replay holds the RTL to them
on about 131,000 cycles of bench traffic. The search's reader asks for any
two banks, and a word may find its ring full at any slot start, which covers
more than the RTL can do.

``make rate-proof`` proves the bound on the RTL itself. The harness takes
the real reorder buffer with a scheduler stand-in whose outputs are free in
every cycle, a free ring-full flag, and port beats limited only by the
parser's frame structure (an SOF only between frames and never with its last
word, an abort with last). With lemmas on the queue layout, k-induction
(SymbiYosys, smtbmc with Yices, depth 24) proves ``write_queue_room`` on both
ports and at most five words in each queue, with a beat allowed in every
cycle. The same search for a trace on release 1.7 fails::

   SBY [build/rate/proof/mended] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [build/rate/proof/mended] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [build/rate/proof/mended] DONE (PASS, rc=0)
   SBY [build/rate/proof/release_1_7] summary:   failed assertion fcrx_write_bound.\g_port[1].write_count_bound at fcrx_write_bound.sv:174.9-174.74 step 22
   SBY [build/rate/proof/release_1_7] DONE (FAIL, rc=2)

The whole target took 8 min 48 s. abc pdr left the bound undecided in an
hour, and a proof with z3 passed its induction step but was stopped in the
base case, so only the Yices proof stands. Before this the proof harness
found two faults in drafts of the mend: port 1 still overflowed at cycle 23
with port 0 first and the new pops, and the first fuller-first draft had a
combinational loop (below).

Layouts and timing
------------------

The first layouts with the mends met setup at 115 MHz, but the grade missed
by 0.2 to 0.4 ns on the scheduler's paths from the grant into the staging
words and the output registers, which the mends do not touch and which
release 1.7's grade had met with 0.06 ns in the flow. Each run moved the
worst path to the next start point of the same grant logic, so we took
compares off it in the RTL without changing any cycle: the read block and
the round robin's upper mask are registered from their next values, and the
single and double word sizes are taken per list ahead of the grant. The
descriptor RAM's inputs now come from logic, and at 7.5 ns they keep about
0.1 ns after the frame channel's clock advance.

Flow figures of the layouts kept (setup and hold at fast, in ns, and
global-route overflow):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - after the tree
     - global route
     - routed
     - overflow
   * - release 1.8 database
     - +0.877, +0.100
     - +0.123, -0.148
     - +0.313, +0.031
     - 7,754
   * - 133 MHz grade
     - +0.379, +0.100
     - -1.427, -0.160
     - +0.001, +0.076
     - 20,538
   * - low-power revision
     - +0.894, +0.100
     - +0.412, -0.154
     - +0.320, +0.069
     - 3,886

The grade's routed setup over the attempts, all with the mends (the first
two with port 0 first):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - RTL
     - routed setup
     - worst path from
   * - mends as first written
     - -0.400
     - ``pending_valid``
   * - read block registered
     - -0.200
     - ``last_grant``
   * - fuller writer first, with defaults
     - -0.315
     - ``last_grant``
   * - upper mask registered
     - -0.304
     - ``read_blocked``
   * - sizes taken per list (kept)
     - +0.001
     - into ``skid_beat``

Every layout routed with no router marker and no antenna violation. The
spare stages placed 124, 120 and 118 clusters (2,852, 2,760 and 2,714 spares
with 1,123, 1,077 and 1,062 tie cells, 2.94%, 2.83% and 2.82% of the cell
area). Hold cells take 1.22%, 0.52% and 1.09% of the cell area, banned
cells none. The four-state reset run and the scan shift pass on all three,
and our own equivalence check proves the delivered netlists of the database
and the revision equal to their RTL (``make fix-equivalence
lp-equivalence``).

A run with the fuller writer first written through a run-time port index
(+0.013 ns routed in the grade) had a combinational loop in its netlist: the
block assigned each element of the arbitration's outputs in one of two steps
and never as a whole, and synthesis kept the old value as a loop. A lint of
the proof's harness found it. Defaults at the top of the block removed it,
and every figure here is from RTL without it.

Sign-off
--------

``signoff run signoff/fcrx_fix.toml --record`` on the release 1.8 database,
then the grade's and the revision's, one at a time in the working build of
commit e05199a, with the CI run beside the grade's::

   PASS  frozen       4 of 4 items passed, 457 s
   PASS  parasitics   3 of 3 items passed, 2049 s
   PASS  slack        42 of 42 items passed, 2054 s
   PASS  gatesim      24 of 24 items passed, 3085 s
   OPEN  mutants      1 of 2 items passed, 3353 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   SIGNOFF OPEN fcrx_fix (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2207 s
   OPEN  mutants      1 of 2 items passed, 4180 s
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2963 s
   SIGNOFF PASS fcrx_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The revision draws 78.76 mW on the workload, 14.9% below the database's
92.58 mW (release 1.7: 78.05 against 92.06 mW), with setup +0.438 ns and
hold +0.068 ns at the fast corner, and its general draw catches 26 of 30.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.7 database
     - release 1.8 database
     - 133 MHz grade (1.7, 1.8)
   * - setup, func, slow
     - +0.354 ns
     - +0.359 ns
     - +0.112, +0.083 ns
   * - hold, func, fast
     - +0.046 ns
     - +0.076 ns
     - +0.088, +0.071 ns
   * - power on the workload
     - 92.06 mW
     - 92.58 mW
     - 101.73, 100.51 mW
   * - IR drop
     - 0.105%
     - 0.165%
     - 0.084%, 0.079%
   * - cells at synthesis
     - 69,104
     - 70,677
     - 68,956, 70,564
   * - coverage, lines and branches
     - 99.77%, 97.56%
     - 99.39%, 96.90%
     - 99.66% and 97.39%, 99.67% and 97.25%
   * - mutants, general and control draws
     - 25 of 30, 19 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20 (1.8)

The database's sign-off no longer fails on parasitics: the spare tie net
that the extraction split in the release 1.7 layout is joined in this one,
so its ``tool:`` row is gone and ``make fix-net-wires`` left the sign-off
chain. The general draw keeps the five survivors of release 1.3, now at
``fcrx_sched.sv:589`` and ``fcrx_rob.sv:399`` and ``272``. The control draw
has a new survivor, ``fcrx_rob.sv:693`` (a head's descriptor return never
matched), which no bench run catches. The views of the database were
written again (``make handoff-fix handoff-compare-fix``): the pin file equals
the frozen one (420 signal pins), and the abstract equals it but for the
antenna areas of all 420 pins. The grade's and the revision's views match
the database's pin file (420 signal pins) and abstract but for antenna areas
on 378 and 398 pins (``make handoff-compare-133 handoff-compare-lp``), and
``make grade-pins`` writes the committed pin list again unchanged. The
revision's port traces equal the database's in all 12 bench runs at seeds 1
to 6 (``make lp-trace``, 72 compares). CI passed on a clean clone of commit
dd723a3 in 59 min, beside the grade's sign-off.

Review
------

A review of the change to the plan by a reviewer who had no part in it found
three faults (rows T1 to T3 of the design review). T2 and T3 were wrong
statements of the plan, now corrected. T1 stands: at 7.5 ns, with a list
that a held fabric let grow deep before an overload, the lookup issues in
pairs, one link of a pair meets a pop's read and waits a cycle, and the
lookup issues nothing while a link waits. ``make rate-deep``::

   rate-deep: 8.695 ns: FIGURE rate_deep_interval_cycles 2.0004
   rate-deep: 7.5 ns: FIGURE rate_deep_interval_cycles 2.0445

Letting the lookup issue past one waiting link would need a deeper link
queue and a new bound on its retire claims, which release 1.8 does not
take. The interface and the specification give the grade's figure.

Not done
--------

- No better case yet for the control draw's new survivor
  ``fcrx_rob.sv:693``. By reasoning, a busy list keeps its read-ahead, so a
  head is read after a pop only after a splice or a read-ahead that could
  not start at once, and no case forces that.
- At 7.5 ns the deep-list overload misses 2.02 cycles (``make rate-deep``).
- The power tables, the extra DRC rules and a clean-checkout build of all
  databases were not run for release 1.8.
- The grade closed with 0.083 ns of setup after three RTL changes to the
  scheduler's grant paths that change no cycle. Its margin stays small.
