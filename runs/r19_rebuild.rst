r19: release 1.8 built again, a head read case, and link queue trials
=====================================================================

.. image:: r19_layout.png
   :width: 640

The release 1.8 database ``fcrx_fix`` after its spare-cell stage, built in
an empty build folder. The picture is byte for byte that of run r18.

The build folder of run r18 was lost with its machine, so we built the
frozen layout, the release 1.8 database, the 133 MHz grade and the
low-power revision again from the checkout, signed all three off again, and
tried the command's ``tool:`` rows again. Two things changed on the way: the
run ``rate`` gained a case for the control draw's survivor of run r18, and
two trials for the grade's deep-list miss (design review row T1) were
measured and not taken.

Layouts built again
-------------------

Each flow ran from an empty folder at eight threads. Synthesis gave 70,677
cells for the database, as in run r18, and every figure that the sign-off
records came out equal: setup, hold, power, IR drop, cell area, spare
clusters and hold cells (1.22%, ``make fix-checks``). The database's layout
picture is identical. The views of the three databases were written again
(``make handoff-fix handoff-compare-fix handoff-133 handoff-compare-133
handoff-lp handoff-compare-lp grade-pins``)::

   handoff-compare: build/handoff/fcrx_fix against build/handoff/frozen
   handoff-compare: fcrx.pins equal, 420 signal pins
   handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
   handoff-compare: fcrx.lef differs in antenna areas on 420 pins, 4776 lines, the first of them:
   handoff-compare: build/handoff/fcrx_133 against build/handoff/fcrx_fix
   handoff-compare: fcrx.lef differs in antenna areas on 378 pins, 3732 lines, the first of them:
   handoff-compare: build/handoff/fcrx_lp against build/handoff/fcrx_fix
   handoff-compare: fcrx.lef differs in antenna areas on 398 pins, 4109 lines, the first of them:

These are the counts of run r18, and ``make grade-pins`` wrote the
committed pin list again unchanged. ``make rate-proof`` passed again on the
unchanged RTL in 8 min 57 s, and release 1.7 still overflows in it.

Head read after a splice
------------------------

The control draw of run r18 left one mutant alive::

   note: survivor 97 (control): fcrx_rob.sv:693: 'track_list[1] == list_index_t'(i)' stuck at 0, in the logic of u_rob.head_returned

The compare belongs to queue 4 (the netlist compares the returning read's
list with 4), so queue 4 never takes the read of its head. No bench run read
a head's descriptor on queue 4: a busy list keeps its read-ahead, so its new
head is loaded at each pop. A head is read when a splice leaves a queue with
its head loaded and no read-ahead, and the queue is granted in the cycle that
issues the read-ahead. The pop then finds that read in flight and keeps it as
the read of its new head.

The run ``rate`` now ends with that case on each core queue. An exchange
moves to the empty queue with 3, 4 or 6 frames parked, four more frames
follow the acknowledge, and all must leave on the new queue in order. On
copies of the RTL with the head's match forced off for one queue at a time,
as the mutant does for queue 4:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - 8.695 ns
     - 7.5 ns
   * - release 1.8
     - pass, 8 of 8 queues, 65 frames
     - pass
   * - match forced off for queue 0, 1, ..., 7
     - fails at that queue: the frames behind the head never leave
     - not run

Two simpler mutants of the same line (the match removed, or the slot compare
inverted) already fail in the run ``fix_rob``, at its splice in the grant
cycle on queue 2. The exception queue's head read has no case of this kind.
In the sign-off draw the mutant is now caught by ``retire_alloc_rate``, and
the control draw passes with 19 of 20.

Link queue trials
-----------------

At 7.5 ns a core queue that a held fabric let grow deep gets one frame every
2.0445 cycles under overload (``make rate-deep``). The lookup issues in
pairs, one link of a pair meets a pop's read at the descriptor RAM and waits
a cycle, and the lookup issues nothing while a link waits. We tried two
changes of the reorder buffer, each with a link queue of three. An issue
needs no issue two cycles before it, so at most two lookups are on the way
when one issues, and three places hold them with one link waiting.

- ``tests/rate/link_three.patch``: the lookup issues while at most one link
  waits.
- ``tests/rate/link_first_wait.patch``: the lookup issues past a link only
  in the cycle that it first waits.

``make rate-phases RATE_TRIAL_DEEP=1`` runs the overload on one list at 24
start phases in place of the bench's four::

   rate-phases: 8.695 ns: overload on one list, one exchange: a frame every 2.000 2.000 ... 2.000 cycles
   rate-phases: 7.5 ns: overload on one list, one exchange: a frame every 2.000 2.000 ... 2.000 cycles
   rate-phases: link_three, 8.695 ns: overload on one list, one exchange: a frame every 2.000 2.000 2.000 2.000 2.000 2.000 2.000 2.084 2.163 2.100 2.084 2.000 ... 2.000 cycles
   rate-phases: link_three, 8.695 ns: FIGURE rate_deep_interval_cycles 2.0026
   rate-phases: link_three, 7.5 ns: FIGURE rate_deep_interval_cycles 2.0008
   rate-phases: link_first_wait, 8.695 ns: overload on one list, one exchange: a frame every 2.000 2.000 2.000 2.000 2.000 2.000 2.000 2.000 2.020 2.000 ... 2.000 cycles
   rate-phases: link_first_wait, 8.695 ns: FIGURE rate_deep_interval_cycles 2.0026
   rate-phases: link_first_wait, 7.5 ns: FIGURE rate_deep_interval_cycles 2.0008
   rate-phases: release 1.8 holds 2.02 cycles at every start phase, and both trials miss it

(lines shortened). Release 1.8 gives 2.000 at all 24 phases and in all
three kinds of list at both clocks. Both trials mend the deep list at
7.5 ns, but miss 2.02 at 8.695 ns. We traced the four bad phases of the
first trial against release 1.8. Both lookups issue 200 headers in the
400-cycle window. In release 1.8 no link waits and every other pop reads the
descriptor RAM (100 reads), and 200 frames leave. In the trial a link waits
in 104 to 110 cycles, every pop reads (185 to 192), the list stays deep, and
grants are lost in cycles where the frame-store reader, which reads only the
banks that the writers leave free, still holds two jobs, so 185 to 192
frames leave. In release 1.8 a link that waits makes the lookup skip a
slot, which moves its pairs off the pops' cycles. The second trial keeps
most of that but loses two frames in 400 cycles at one phase (2.0203). Neither is taken, the grade's figure stays a listed miss, and
``make rate-phases`` (in CI) holds release 1.8 to every phase and sees both
trials fail.

The ``tool:`` rows tried again
------------------------------

``signoff run --only mutants`` on the frozen RTL and on the retire and spare
ECOs' RTL and benches, and the whole sign-offs below, give 25 of 30 in the
general draw with the same five survivors in every configuration. On the
frozen RTL::

   note: survivor 7 (all): rtl/fcrx_migrate.sv:68: 'kind[ack_slot] == STATE_MIGRATING' stuck at 1 in 'assign ack_accept = ack_valid', in the logic of u_xlookup.u_migrate.ack_accept
   note: survivor 12 (all): rtl/fcrx_sram_512x32.sv:37: u_desc.read_data is never reset
   note: survivor 16 (all): rtl/fcrx_sched.sv:586: u_rob.u_sched.fetch_remaining is never reset
   note: survivor 21 (all): rtl/fcrx_rob.sv:381: u_rob.write_queue[357] inverted
   note: survivor 30 (all): rtl/fcrx_rob.sv:268: 'beat_valid[p] && in_frame[p]' stuck at 1, in the logic of u_rob.abort_ring

The command is still version 1.6d, and the rows in ``signoff/pending`` say
that they were tried again.

Sign-off
--------

``signoff run --record`` on the database, then the grade and the revision,
one at a time in the working build of commit 0fbc313, with CI and the
``tool:`` row runs beside the first two::

   PASS  frozen       4 of 4 items passed, 346 s
   PASS  bench        17 of 17 items passed, 2165 s
   PASS  coverage     3 of 3 items passed, 2192 s
   PASS  slack        42 of 42 items passed, 2355 s
   PASS  gatesim      24 of 24 items passed, 3036 s
   OPEN  mutants      1 of 2 items passed, 3291 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   SIGNOFF OPEN fcrx_fix (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2795 s
   OPEN  mutants      1 of 2 items passed, 4663 s
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2622 s
   PASS  mutants      2 of 2 items passed, 3885 s
   SIGNOFF PASS fcrx_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure that ``runs/signoff.csv`` records came out equal to run r18, so
the file is unchanged. The control draws catch 19 of 20 in the database and
the grade, where run r18 caught 18. The one survivor left, ``fcrx_regs.sv:148``
(the request fields loaded in every cycle), changes nothing that a host
following the register port's handshake can see.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - database
     - 133 MHz grade
     - revision
   * - setup, func, slow
     - +0.359 ns
     - +0.083 ns
     - +0.438 ns
   * - hold, func, fast
     - +0.076 ns
     - +0.071 ns
     - +0.068 ns
   * - power on the workload
     - 92.58 mW
     - 100.51 mW
     - 78.76 mW
   * - coverage, lines and branches
     - 99.39%, 96.90%
     - 99.67%, 97.25%
     - 99.41%, 97.01%
   * - mutants, general and control draws
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20

The revision's port traces equal the database's in all 12 bench runs at
seeds 1 to 6 (``make lp-trace``, 72 compares), with the new case. CI passed
on a clean clone of commit 0fbc313 in 82 min, on four jobs beside the
sign-offs, and on a clean clone of commit 81ae66d in 65 min.

The revision draws 78.76 mW on the workload, 14.9% below the database's
92.58 mW. ``make lp-power`` wrote the power tables of both from their
sign-off folders (``r19_power_database.rst`` and ``r19_power_revision.rst``).

Extra DRC rules
---------------

``signoff run --only drc`` ran once on the database's GDS, with a scratch
copy of the configuration that differs only in ``extra_rules = true``, on
two jobs. It found no marker::

   PASS  drc          3 of 3 items passed, 8438 s
           note: density was not checked

What failed or was not checked
------------------------------

- The grade's deep-list overload at 7.5 ns still misses 2.02 cycles (2.0445,
  row T1). Neither trial is taken.
- The exception queue's head read has no case like the core queues'.
- The general mutant draw keeps its five survivors, so the database and the
  grade stay SIGNOFF OPEN.
- Density rules were not run. The block's GDS carries no metal fill.
