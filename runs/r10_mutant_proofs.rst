r10: formal answers for the five mutant survivors
================================================

``make mutant-proofs`` (``tests/formal/mutant_proofs.py``) at commit 26d3d8a,
four runs side by side on the 15-core machine, each with a limit of 3,600 s of
wall time, which bounds its CPU time. The two lookup-level runs were repeated at
commit 0a8ec17, which adds one search hint (an empty owner table) after the
free-input search ran out of time at cycle 515; that commit changes nothing
else. No RTL, bench, seed or sign-off setting changed; the layout and the
sign-off figures of r09 stand.

At r07 and r09 the general mutant draw caught 25 of 30 mutants, one short of the
26 needed, and the five survivors had only an argument each that no input reaches
a difference. Sign-off's own proof left all five undecided under its 20 s CPU
limit per mutant, which ``patience`` does not raise (r09). This run gives each
survivor a formal answer of its own.

How the harnesses are built
---------------------------

For each survivor, the script copies the RTL, applies the survivor's change from
a patch in ``tests/cases/`` (``mutant_*.patch``) to the copy, renames the copy's
modules with the suffix ``_mut`` and writes a miter: the unchanged level and its
changed copy, with the same free inputs, clock and reset, and an assertion per
output of the level that the two copies give the same value in every cycle,
valid or not. The level is the smallest module that holds the change and every
reader of it. The harnesses are written from the RTL; none of sign-off's proof
files, scripts or command lines is used.

- **Start state.** Both copies start in the reset state: the reset is low in the
  first cycle, and after it the reset is a free input that may assert in any
  cycle. Every register of these levels has an asynchronous reset except the
  mutant's own unreset register, which starts at a free value.
- **Undefined values.** A value that the RTL leaves undefined (a select out of
  range, a default that is a don't-care) is zero in both copies. Left undefined,
  the tools give each copy an independent free value, which made copies of the
  same logic differ (seen on an unchanged copy of the reorder buffer).
- **Clock gates.** The cell-level clock gate is read through a behavioral model
  (``tests/formal/icg_model.sv``, a latch and an AND), and ``formalff
  -declockgate`` turns each gated clock into a clock enable on the level's clock.
  The task stops if a latch or a clock other than the level's is left. Both
  guards were seen to fail: with the clock-gate step taken out of the task of the
  ``fcrx_rob.sv:268`` miter, the latch guard stopped it, and with the latch guard
  also taken out, the clock guard stopped it on ``a.g_list[0].list_clk`` and the
  other list clocks.
- **Memories.** The SRAM macros lie outside every level but one: the descriptor
  pair. Its macro is cut out (``tests/formal/sram_cut.sv``), and its read data is
  a free input that both copies share. The memory's inputs (enable, write,
  address, data, mask) are outputs of the pair and are compared like any other
  output, so both copies see the same memory.
- **RTL assertions.** The RTL's own assertions are bench checks and are removed
  from the miter; the task checks that none is left.
- **Lemmas.** A proof by induction needs more than the outputs. Where the plain
  miter did not converge, the harness adds lemmas, which are asserted and proven
  together with the outputs, never assumed: every register of the level is equal
  in the two copies, except the registers named as divergent, and for those a
  lemma says when they may differ. For ``abc pdr`` the outputs and the lemmas
  form one assertion, so that the engine checks the whole claim for induction
  at once; the k-induction run keeps them apart.
- **Bad runs.** Each harness also ran on a mutant that the bench catches
  (``bad_*.patch``), in place of the survivor and without lemmas. Each such run
  must end with a counterexample.

Results
-------

Times are those of the run (CPU as ``/usr/bin/time`` counts it for the task, and
wall time); the summary is ``build/formal/summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 17 27 15 25

   * - survivor
     - level
     - harness
     - engine
     - result
   * - ``fcrx_rob.sv:268``
     - ``fcrx_rob`` (with the scheduler inside)
     - outputs only
     - ``abc &scorr -c`` then ``pdr``
     - **proved**: no output changes. 273 s CPU, 238 s wall. Signal
       correspondence merges every register of the two copies.
   * - ``fcrx_sched.sv:586``
     - ``fcrx_sched``
     - outputs, every register equal but ``fetch_remaining``, and
       ``fetch_remaining`` equal while ``fetch_busy``
     - ``abc pdr`` on the one assertion
     - **proved**: no output changes. 675 s CPU, 660 s wall.
   * - ``fcrx_migrate.sv:68``
     - ``fcrx_xlookup`` (the acknowledge check is read there, by
       ``ack_refused``)
     - outputs only, every input free (search hints)
     - ``abc bmc3`` to 530 cycles
     - **counterexample** at cycle 519 (1,320 s CPU, 1,315 s wall), see
       below. It needs a marker that the block is not known ever to give.
   * - ``fcrx_migrate.sv:68``, with the marker assumption
     - ``fcrx_xlookup``
     - outputs, every register equal, a slot whose marker has left is a
       migration; assumed: a marker names a busy slot and is internal exactly
       when the slot is not a migration
     - ``smtbmc`` Yices, k-induction, depth 2
     - **proved under the assumption**. 56 s CPU, 52 s wall. The assumption is
       not proven, so the survivor stays argued.
   * - ``fcrx_sram_512x32.sv:37``
     - the descriptor pair (``fcrx_desc_rob``: the macro wrapper and the
       reorder buffer, wired as in ``fcrx.sv``)
     - outputs, every register equal but the read register, and the two read
       registers equal except in a reset cycle or the cycle after one
     - ``abc pdr`` on the one assertion
     - **undecided**: time limit of 3,600 s reached at frame 8 (3,641 s CPU).
   * - ``fcrx_sram_512x32.sv:37``, second attempt (``sram32_37_scorr``,
       commit 7533411)
     - the descriptor pair
     - outputs only
     - ``abc &scorr -c -F 2`` then ``pdr``
     - **undecided**: time limit of 3,600 s reached (3,640 s CPU). Signal
       correspondence with a 2-cycle induction took about 16 minutes and left
       outputs for ``pdr``, which was at frame 10 when it stopped.
   * - ``fcrx_rob.sv:381``
     - ``fcrx_rob``
     - outputs, every register equal but the write queue and
       ``emit_finish``; port 0's queue holds at most two words, its entries
       below the count are equal and the others differ at most in the aborted
       bit; ``emit_finish`` differs only in its aborted bit and only without
       a frame end
     - ``abc pdr`` on the one assertion
     - **undecided**: time limit of 3,600 s reached at frame 8 (3,639 s CPU).

The counterexample of ``fcrx_migrate.sv:68`` with free inputs, in cycles from
the first (reset) cycle, values at the lookup's inputs and registers:

- 514: an internal marker for slot 2, which is free. The RTL assertion
  ``marker_for_busy_slot`` forbids it. Both copies request a splice for slot 2
  alike, and it is taken by 518.
- 513: ``FW_INSTALL``, the first command after the table sweep. It misses the
  empty table, and at 516 the lookup claims migration slot 0 as an install
  (``STATE_INSTALLING``).
- 517: a marker for slot 0 that is **not internal**, while slot 0 is an install,
  and in the same cycle ``FW_DRAIN_ACK`` for slot 0. The RTL assertion
  ``marker_for_busy_slot`` forbids this marker too: an install's marker is
  internal.
- 518: ``marker_left[0]`` is set, and the acknowledge is checked. The unchanged
  lookup refuses it, since slot 0 is not a migration; the changed one accepts it
  and requests a splice.
- 519: the unchanged lookup answers the command (``fw_done`` with
  ``fw_rsp.error`` and result 2) and the changed one does not; ``fw_done``,
  ``fw_rsp``, ``fw_ready`` and ``events`` differ.

The block gives the lookup its markers from the reorder buffer's scheduler,
which reports a marker as not internal only when a marker beat leaves on the
fabric, and the lookup links such a marker into a list only for a migration
(install and retire link internal markers). Whether the block can ever give a non-internal marker for an install's
slot is the assumption of the second run. It was not replayed at the block,
because a bench case can only drive the block's ports, and the markers are made
inside. That the block never gives it rests on the RTL assertion
``marker_for_busy_slot``, which holds in every run of the bench, and on the
argument of r07; a proof at the level that drives these inputs was not made.
That level is the reorder buffer with the lookup, and the marker bits of a list
pass through the descriptor memory (``read_word.markers``), which the harness
rules cut out with free read data. With free read data the scheduler can send a
marker for any slot, so such a proof cannot hold without a model of the memory
contents.

The summary of the run (``build/formal/summary.txt``; the two lookup-level rows
from the repeat at 0a8ec17, where the first run's free-input search had stopped at
its limit at cycle 515, undecided; the row ``sram32_37_scorr`` from commit
7533411)::

   migrate_68             FAIL      expected FAIL cpu   1320 s  wall   1315 s  events_equal@519 fw_done_equal@519 fw_ready_equal@519 fw_rsp_equal@519 trace 520 cycles
   migrate_68_assumed     PASS      expected PASS cpu     56 s  wall     52 s  
   migrate_68_bad         FAIL      expected FAIL cpu   1282 s  wall   1277 s  owner_address_equal@515 owner_enable_equal@515 trace 516 cycles
   rob_268                PASS      expected PASS cpu    273 s  wall    238 s  
   rob_268_bad            FAIL      expected FAIL cpu    433 s  wall    395 s  ring_slot_equal trace 1 cycles
   rob_381                UNDECIDED expected PASS cpu   3639 s  wall   3604 s  
   rob_381_bad            FAIL      expected FAIL cpu    529 s  wall    490 s  ring_slot_equal trace 1 cycles
   sched_586              PASS      expected PASS cpu    675 s  wall    660 s  
   sched_586_bad          FAIL      expected FAIL cpu    123 s  wall    109 s  bank_wanted_equal@3 read_address_equal@3 read_enable_equal@3 trace 4 cycles
   sram32_37              UNDECIDED expected PASS cpu   3641 s  wall   3604 s  
   sram32_37_bad          FAIL      expected FAIL cpu    559 s  wall    518 s  desc_address_equal@4 desc_enable_equal@4 desc_write_data_equal@4 desc_write_equal@4 desc_write_mask_equal@4 trace 5 cycles
   sram32_37_scorr        UNDECIDED expected PASS cpu   3640 s  wall   3604 s  

What was not proved
-------------------

- ``fcrx_migrate.sv:68``: proved only under the marker assumption, which rests
  on a bench assertion. The survivor stays argued.
- ``fcrx_sram_512x32.sv:37`` (two attempts) and ``fcrx_rob.sv:381``: no
  answer within the hour, so each stays argued as in r07. The lemmas were not shown to be wrong:
  no counterexample to them was found, and ``pdr`` was still adding clauses
  when it stopped. A lemma that was wrong would show as a counterexample, not as
  a proof, since every lemma is asserted.
- The proofs start from the reset state. A start from any state in which the
  copies are equal was not proved; every register of these levels has a reset,
  and the mutants' unreset registers start at free values.
- Undefined values of the RTL are zero in both copies, as one synthesis would
  make them equal. A synthesis that resolved them differently in the two
  copies is not covered.
- The search hints of the lookup-level searches restrict only which traces the
  search looks at; the proofs carry none.
- A proof covers its level. ``fcrx_rob.sv:268`` and ``fcrx_sched.sv:586``
  change no output of their levels for any input, so they change no output of
  the block.
- Whether sign-off would count the two proved survivors as equivalent, and what
  its draw would take in their place, is not known; the command's own proof did
  not decide them.

Counterexamples on the bad inputs
---------------------------------

Each harness ran once on a mutant that the bench catches, with the same level,
start state and set-up, without lemmas. All five ended with a counterexample.
No mutant of the draw lies in ``fcrx_sram_512x32.sv``, so the descriptor pair
ran with one in the reorder buffer's descriptor port.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - harness
     - caught mutant (patch)
     - engine, CPU
     - counterexample
   * - lookup (``fcrx_migrate.sv:68``)
     - ``fcrx_migrate.sv:110``, ``ack_accept`` stuck at 1 in slot 2's
       acknowledge (control draw, registers run; ``bad_migrate_110.patch``)
     - ``abc bmc3``, 1,282 s
     - cycle 515: at 513, the first command after the table sweep is
       ``FW_DRAIN_ACK`` for slot 2, which is free; the unchanged lookup refuses
       it, the changed one requests a splice for slot 2 and reads the owner
       table: ``owner_enable`` and ``owner_address`` differ (516-cycle trace,
       search hints as for the survivor)
   * - descriptor pair (``fcrx_sram_512x32.sv:37``)
     - ``fcrx_rob.sv:732``, ``link_go`` stuck at 0 in ``link_splice``
       (general draw, migrate run; ``bad_rob_732.patch``)
     - ``&scorr -c``, ``pdr``, 559 s
     - cycle 4: ``desc_enable``, ``desc_write``, ``desc_address``,
       ``desc_write_data`` and ``desc_write_mask`` differ (5-cycle trace)
   * - scheduler (``fcrx_sched.sv:586``)
     - ``fcrx_sched.sv:337``, ``fetch_word[0]`` stuck at 1 in ``step``
       (general draw, park run; ``bad_sched_337.patch``)
     - ``&scorr -c``, ``pdr``, 123 s
     - cycle 3: ``bank_wanted``, ``read_address`` and ``read_enable`` differ
       (4-cycle trace)
   * - reorder buffer (``fcrx_rob.sv:381``)
     - ``fcrx_rob.sv:381``, ``alloc[11]`` inverted at its output (control
       draw, registers run; ``bad_rob_381.patch``)
     - ``&scorr -c``, ``pdr``, 529 s
     - cycle 0, in the reset: ``ring_slot`` of port 1 differs (it shows
       ``alloc_next``)
   * - reorder buffer (``fcrx_rob.sv:268``)
     - ``fcrx_rob.sv:262``, bit 0 of the constant inverted in ``alloc[p] +
       9'd1`` (general draw, migrate run; ``bad_rob_262.patch``)
     - ``&scorr -c``, ``pdr``, 433 s
     - cycle 0, in the reset: a first beat on port 1 makes ``ring_slot``
       differ

Engines that did not decide
---------------------------

Before the runs above, other set-ups were tried on the same miters and stopped:

- ``abc pdr`` on the plain miter of the reorder buffer (12,380 latches after
  both copies) found no answer in 600 s, working output by output.
- ``abc scorr`` and ``&scorr`` before ``pdr``: with the undefined values left
  free, 5% of the latches merged and no pair of copies, since each copy had its
  own free values (the old ``scorr`` did not finish in 13 minutes).
  With them set to zero, ``&scorr -c`` (the non-circuit SAT solver) merged the
  whole miter of ``fcrx_rob.sv:268`` and of an unchanged copy, which is how that
  survivor is proved. For the three survivors whose change leaves a register
  apart for many cycles, signal correspondence merged nothing, since it can only
  prove registers equal in every reachable state.
- ``smtbmc`` with Yices, k-induction with the lemmas as separate assertions:
  the induction step of ``fcrx_sched.sv:586`` and ``fcrx_rob.sv:381`` did not
  return in 30 minutes, and one step that did return showed a lemma missing for
  ``emit_finish`` (the reorder buffer takes its head entry's ``aborted`` bit in
  every cycle, and reads it only at a frame end), which the lemmas now hold.
  The same engine proves the lookup-level case in under a minute.
- ``abc bmc3`` for the lookup-level search, from the reset state with every
  input free: the lookup sweeps its table for 512 cycles after a reset and takes
  no command meanwhile, and the search slowed to 80 s per cycle by cycle 17.
  The lookup-level searches therefore keep the reset high after the first cycle
  and send no header, retire or test traffic (search hints in the script). With
  these hints, the first run's free-input search spent its hour at cycle 515,
  and the repeat at 0a8ec17 adds an empty owner table to the hints. A trace
  found under the hints is a trace at the level's inputs all the same; a search
  that finds none proves nothing.
