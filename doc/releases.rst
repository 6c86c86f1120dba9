Fanlight-FCRX releases
======================

Each release of the block is a set of databases with their hand-off views, built
by ``make`` from one commit. Up to release 1.6 a release kept the databases of the
earlier ones and rebuilt them unchanged, so the chip could compare any two. Release
1.7 lays the chip database out again, and ``make signoff`` no longer rebuilds the
ECO databases of releases 1.0 to 1.3, whose last clean-checkout build is that of
commit 26e900e (run r16). Release 1.8 lays the three databases out again
with its own RTL, and those of release 1.7 build at commit 4f8660c (run r17).
Release 1.9 does the same, and those of release 1.8 build at commit 3efaaf7
(run r19).
The run records in ``runs/`` hold the figures, and
``runs/signoff.csv`` the sign-off figures of the working build that each release
recorded.

Release 1.9
-----------

Release 1.9 mends one throughput fault of the release 1.8 RTL, which the
chip database, the 133 MHz grade and the low-power revision carried, and
lays all three out again (run r20, ``runs/r20_link.rst``).

- At 7.5 ns, under overload on a list that a held fabric let grow deep, a
  link that waited a cycle behind a pop's descriptor read cost the lookup an
  issue slot, and the fabric saw one frame every 2.041 cycles. The link
  queue now has three entries and the lookup issues while it holds one link
  or none. A writer with two words or fewer queued keeps off the reader's
  next two banks, which the deep list needs at 115 MHz.
- The lookup's forwarding register loads only with a lookup in its last
  stage, so no scan output shows the owner table's unwritten contents after
  reset.
- The case ``overload on a deep list`` joins the run ``rate``
  (``eco/link/bench.patch``), and ``make link-before`` sees it miss on
  release 1.8 at 7.5 ns. The interface and the specification give one
  overload figure for both grades again.
- The database and the grade place their cells from the release 1.8
  placements, which keeps the scheduler's staging words beside the grant
  logic. Placed from scratch, both missed setup.
- The database is signed off (SIGNOFF PASS, 30 checks, 94.01 mW), its
  general mutant draw catching 26 of 30, so its ``tool:`` row is gone. The
  revision is signed off again (SIGNOFF PASS, 80.57 mW, 14.3% below the
  database), with hold cells over the 2% of release 1.1 (2.24%, listed). The
  grade is OPEN on the general mutant draw alone (25 of 30, the same five
  survivors), with setup +0.119 ns at 7.5 ns.

The figures come from run r20, in a working build whose inputs are those of
commit 5440eea.

Release 1.8
-----------

Release 1.8 mends two throughput faults of the release 1.7 RTL in the reorder
buffer, which the chip database, the 133 MHz grade and the low-power
revision carried, and lays all three out again (run r18,
``runs/r18_rate.rst``).

- Port 1's write queue overflowed at eight words when port 0 kept taking the
  bank of its oldest word. The writer with more words queued now chooses its
  bank first, and a second pop may take a frame's last word. An exhaustive
  search of the writers holds the queues to four and five words for every
  stream that the parsers can send (``make rate-bound``), and bench traces of
  the RTL follow the search's rules cycle for cycle (``make rate-replay``).
- One busy list was popped every four cycles once its items needed
  descriptor reads. The descriptor RAM now returns a read in two cycles and a
  returned pointer addresses the next read at once, so one busy list of any
  depth is popped every two cycles.
- The cases are one bench patch (``eco/rate/bench.patch``), and
  ``make rate-before`` sees both faults on release 1.7.
- The revision is signed off again (SIGNOFF PASS, 78.76 mW, 14.9% below the
  database's 92.58 mW). The database and the grade are OPEN on the general
  mutant draw alone, which keeps release 1.3's five survivors (25 of 30); the
  database's spare tie net that the extraction split is gone.
- At 7.5 ns a list that a held fabric let grow deep gets one frame every
  2.0445 cycles under overload, over the interface's 2.02 (``make
  rate-deep``, listed). Two trials of a link queue of three mend it but miss
  2.02 at some start phases at 115 MHz (``make rate-phases``), so neither is
  taken. The database's cells fill 55.90% of the frozen outline (listed).
- The run ``rate`` ends with a head read after a splice onto each core
  queue, which catches the control draw's survivor of run r18.

The figures come from run r19, in a build folder begun empty, whose layouts
equal those of run r18 (commit e05199a).

Release 1.7
-----------

Release 1.7 mends five faults of the release 1.3 RTL, which the chip
database, the 133 MHz grade and the low-power revision carried, and lays all
three out again (run r17, ``runs/r17_mends.rst``).

- A frame could leave with another frame's reason code or length, a park
  list spliced onto a queue in the cycle of its head's grant stopped that
  queue, port 1's write queue overflowed under short frames with no gap on
  both ports, a MAC reset while a header crossed the FIFO could create an
  entry for a key never received, and a reset of one side of the register
  port cleared fields that the other side could still sample.
- The mends are one patch (``eco/fix/rtl.patch``) with a bench case for
  each fault. ``make fix-before`` sees every fault on release 1.3, the
  result half of the register fault aside, which zero-delay simulation
  cannot show.
- The release 1.7 database ``fcrx_fix`` is a new layout of the mended RTL on
  the late kit with the frozen pins, pin order and outline, and spare cells.
  It replaces the spare-cell database in the chip.
- The low-power revision is signed off with the release 1.7 RTL (SIGNOFF
  PASS, 78.05 mW, 15.2% below the database's 92.06 mW). The release 1.7
  database passes 28 checks and fails two that are listed as faults of the
  command (the general mutant draw with release 1.3's five survivors, and one
  spare tie net that the extraction splits). The grade is OPEN on its mutant row alone (25 of 30).
- The database's cells fill 55.61% of the frozen outline, against the 53%
  that sized it (listed), and the write queue depth rests on measurement.

The figures come from the working build of commit 315917b.

Release 1.6
-----------

Release 1.6 adds a low-power revision of the chip's 115 MHz block for its
next tape-out, and rounds the interface document's drain acknowledge
deadlines down (run r16, ``runs/r16_low_power.rst``). The five databases of
release 1.5 and their views rebuild unchanged.

- A table of where the chip database's power goes (``scripts/power_table.py``)
  showed 39.1 of its 87.1 mW in flops, most of them wide registers that hold
  their value but are clocked in every cycle, and the SRAMs accessed only as
  the traffic needs.
- The revision ``fcrx_lp`` adds clock gates to 2,662 of those flops
  (``eco/lowpower/rtl.patch`` on the release 1.3 RTL) and has a layout of its
  own with the chip database's pins, pin order and outline. The port traces
  of every bench run at seeds 1 to 6 equal those of release 1.3.
- Its first layout took 6.42% of its cell area in hold cells. Hold repaired
  on routed wires only, gates moved to their registers' centre before the
  tree, two groups left ungated and an earlier frame-store clock brought
  that to 1.72%.
- The revision draws 72.45 mW on the workload (16.8% less than 87.08 mW,
  target 78.4 mW), with setup +0.136 ns and hold +0.077 ns.
- The deadlines are derived from bounds (F8): 7.2 us at 115 MHz and 7.5 us
  in the 133 MHz grade with full-size frames, 16.6 and 16.7 us header-only.
  The locked benches keep their constants, whose steps that assert no loss
  lie at or below the corrected deadlines.
- ``fcrx_lp`` is signed off (SIGNOFF PASS in a clean checkout of 26e900e,
  figures recorded, and its release sign-off passed once), and the kit's
  extra DRC rules found no marker on its GDS. The other five configurations stay OPEN on the mutant row alone, and
  their databases and views from that checkout equal those of release 1.5.

The revision's figures come from commit 26e900e.

Release 1.5
-----------

Release 1.5 keeps the RTL, layouts and views of release 1.4, corrects the
interface document's drain acknowledge deadline, and closes the 133 MHz
grade's bench, gate-level, coverage and mutant checks (run r15,
``runs/r15_park_window.rst``).

- The locked park run failed on the grade because it asserts a loss at every
  step past the 115 MHz deadline, and at 7.5 ns the port lost nothing at
  9.0 us (F7). A measurement at every 0.1 us from each deadline, at both core
  clocks and seeds 1 to 6, put the first loss at 7.6 to 7.9 us at 115 MHz and
  at 9.7 us in the grade with full-size frames, and at 16.8 us with
  header-only frames. The interface now gives each grade a deadline, a
  certain-loss delay derived from the ring's fill time and the shortest
  release (9.7 us and 16.9 us in both grades), and a free outcome between.
- The grade's bench takes its own park run (``eco/park_133/bench.patch``),
  which follows those ranges, passes at seeds 1 to 6 and fails on two broken
  copies. The 115 MHz configurations keep the locked run, whose 9.0 us step
  asserts an outcome that the interface leaves free (a listed weakness).
- The grade's first draw missed a control mutant that the 115 MHz errors run
  catches by its SOF drops: a waiting retire that retries in every cycle.
  The grade's twelfth run now adds a retire waiting under overload, where the
  fabric must still see a frame every 2.0 cycles
  (``eco/retire_wait/bench.patch``). The mutant gives 4.0 cycles.
- The grade is OPEN on its mutant row alone, like the four 115 MHz
  configurations, with the same five survivors. Its bench and gate-level
  runs pass, with 99.37% of lines and 96.79% of branches covered, and the
  control draw caught 20 of 20.

Its bench, coverage and mutant figures come from commit 6673d2e, and its
layout figures stay those of ffaf39f. The release sign-off of the grade ran
once, before the overload case was added, and failed on the mutant row alone
(30 passed). A clean checkout of 6673d2e, with an empty home folder and
``build/``, ran ``make -k signoff`` with every hand-off view, compare and
picture in 108 minutes, and the grade's recording run. All five databases and
their views came out equal to release 1.4's clean build, the GDS files but for
the dates in their headers. The frozen database's sign-off refused its folder,
into which a stopped first attempt had written, and ran again once the folder
was removed: SIGNOFF OPEN for the mutant row alone. The other four gave
SIGNOFF OPEN for the mutant row alone. The recording run left
``runs/signoff.csv`` unchanged. ``make ci`` passed on a fresh clone of the
same commit in 15 minutes.

Release 1.4
-----------

Release 1.4 keeps the RTL of release 1.3, corrects two statements of the
interface document, and adds a 133 MHz grade of the block (runs r14,
``runs/r14_interface.rst`` and ``runs/r14_grade_133.rst``).

- A MAC reset loses the words that the parser has not read (F5), and a new
  exchange of a retired key can leave before the retired exchange's parked
  frames (F6). Both behaviours stay, the interface document gives the window
  and the order, and the bench cases of ``eco/interface/bench.patch`` pass on
  the frozen and release 1.3 RTLs. The same patch asserts the retire claim
  bound of F4, which holds at 3 and fails on a copy with the hold at 4.
- The grade (``signoff/fcrx_133.toml``) is the release 1.3 logic laid out for
  a 7.5 ns core clock, with the chip database's pins, outline and macros. It
  needed no RTL change. Its clock tree gives the frame store an advance of its
  own, its pins come from the chip database's DEF, and its hold is repaired
  after the tree and on the routed wires only. Setup +0.128 ns and hold
  +0.070 ns in sign-off, hold cells 1.09%, 106 spare clusters.
- The grade passes every layout, timing and logic check at 7.5 ns (slack, DRC,
  LVS, IR, antenna, equivalence, crossings, and ``frozen`` against the chip
  database's ports, pins, pin order and outline), but it is not signed off.
  The locked bench's park run expects a loss at the 115 MHz deadline, and at
  7.5 ns the block drains faster and loses none there, so that run fails and
  gate-level simulation, coverage and the mutant draw, which were not measured
  on the grade, fail with it. Their five rows in ``signoff/pending`` give no
  ``tool:`` reason. Every other run of the bench passes at 7.5 ns.

Its figures come from commit ffaf39f, whose working build wrote the grade's row
of ``runs/signoff.csv`` and gave SIGNOFF OPEN for the park run's five rows. A
clean checkout of bd1bc91, with an empty home folder and ``build/``, ran
``make -k signoff`` with every hand-off view, compare and picture in 143
minutes. The frozen, late-kit, retire ECO and spare-cell databases came out
equal to release 1.3's, netlists, DEFs, spare list and views, and their GDS
files equal but for the dates in their headers. All four gave SIGNOFF OPEN for
the mutant row alone. The grade came out equal to the working build's, with
SIGNOFF OPEN for its five rows and its record passed, and its pins and
abstract equal to the spare-cell database's but for the antenna areas. The
release sign-off of the grade failed on its four open checks alone (27
passed), and the kit's extra DRC rules found no marker on its GDS. ``make ci``
passed on a fresh clone of the same commit in 17 minutes, beside the clean
build.

Release 1.3
-----------

Release 1.3 keeps the RTL of release 1.2 and adds spare cells to the database
that the chip takes (run r13, ``runs/r13_spare_cells.rst``).

- A reading of release 1.2 suspected that its retire hold lets allocating
  frames through only every three cycles (F4 in ``doc/design_review.rst``).
  Bench cases of header-only FCP_CMNDs of new keys, with no gap and at line
  rate (``eco/alloc/bench.patch``), gave 2.0 cycles and the same drops on the
  frozen RTL and on release 1.2's, so the retire logic is unchanged and there
  is no third functional ECO.
- ``make eco-spare`` adds 101 clusters of spare cells, 2.59% of the cell area,
  to the retire ECO database in sites that fill held, for later metal-only
  fixes. No start cell moves and no logic changes. The spare-cell database
  (``signoff/fcrx_eco_spare.toml``) replaces the retire ECO database in the
  chip, and its hand-off views add the spare-cell list.

Its figures come from commit 644b11c, whose working build wrote the spare-cell
database's row of ``runs/signoff.csv``. A clean checkout of that commit, with
an empty home folder and ``build/``, ran ``make -k signoff`` with every
hand-off view, compare and picture in 120 minutes. The frozen, late-kit and
retire ECO databases and their views came out equal to release 1.2's, the
spare-cell database equal to the working build's, and all four configurations
gave SIGNOFF OPEN for the mutant row alone. The release sign-off ran on the
spare-cell database and failed only on that row, and the kit's extra DRC rules
found no marker on its GDS. ``make ci`` passed on a fresh clone of cc18142 in
15 minutes.

Release 1.2
-----------

Release 1.2 fixes three faults of the automatic retire path, found after
release 1.1 by a reading of the RTL against the documents and shown by bench
cases that fail on the frozen RTL (run r12, ``runs/r12_retire_eco.rst``):

- a full retire queue held an allocating frame's link, so no lookup issued
  again and a drain acknowledge was never answered until a core reset
- a retire taken in the cycle in which a retire splice ended was lost, and its
  entry stayed active
- a queued retire survived a retire splice of its key and later retired a new
  exchange of that key

The frozen and late-kit databases of releases 1.0 and 1.1 contain all three,
and rebuild unchanged. The fix is a patch to the RTL and the bench
(``eco/retire/``), applied to a copy and carried into the late-kit database as
a functional ECO (``make eco-retire``, described in ``eco/README.rst``). The
retire ECO database replaces the late-kit one in the chip, with the same pins
and abstract, one more flop in the chain of ``scan_out[4]`` and new timing
views (``doc/integration.rst``).

Its figures come from commit a746db8, whose working build wrote the database's
row of ``runs/signoff.csv``. A clean checkout of that commit, with an empty
home folder and ``build/``, ran ``make -k signoff handoff handoff-eco
handoff-eco-retire handoff-compare handoff-compare-retire`` in 80 minutes on
15 cores and gave the same netlists, DEFs and views, and the same verdicts:
SIGNOFF OPEN on all three configurations, for the mutant row alone. The kit's
extra DRC rules found no marker on the retire ECO's GDS in 52 minutes. ``make
ci``, which from this release also runs the bench and coverage of the patched
RTL, passed on a fresh clone of 54c6c38 with an empty home folder in 12
minutes.

Release 1.1
-----------

Release 1.1 has the RTL, bench, constraints, outline, macros and pins of
release 1.0 and less hold area (run r11, ``runs/r11_hold_recovery.rst``).
Shift-mode hold is repaired on the routed wires with both modes timed at both
corners, in place of a 0.2 ns repair at placement. The flow's extraction takes
the technology LEF's via resistance, which the platform's RC script had cut to
a tenth, and its timing takes sign-off's 5% OCV, so its routed hold slack is
within 0.03 ns of sign-off's. Hold cells fell from 5.99% to 1.16% of the cell
area on the frozen database and from 6.18% to 1.83% on the ECO database, and
power from 84.9 to 84.6 mW and from 87.7 to 87.0 mW. The synchronizer first
stages still need 27 hold cells, and the register tree's mean gap to the core
tree is 0.032 ns at the fast corner against 0.010 ns at the slow one.

Its figures come from commit 0874caa, built from a clean checkout with an
empty home folder and an empty ``build/`` on 15 cores. The build gave the same
netlist and DEFs as the working build whose sign-off wrote
``runs/signoff.csv``. Its frozen part took 40 minutes. The ECO's sign-off was
cut off by a full disk and ran again in 20. ``make handoff-compare-release``
holds the new views to release 1.0's: pins, pin order and the abstracts
outside the antenna areas are equal. The timing views give clock-to-output
about 0.08 ns later than release 1.0's, because their extraction now takes the
kit's via resistance, so the chip must take the new views.

Release 1.0
-----------

Release 1.0 is the frozen layout and the late-kit ECO, which replaces the five
banned cells and takes the slower lower metals (``eco/README.rst``).

The release figures come from commit ff44306, built from a clean checkout with
an empty home folder and an empty ``build/`` on a machine with 15 cores, with
the layout stages on 8 threads, the hand-off sessions on 4 and ``signoff``
with 8 jobs (run r09). ``make signoff handoff handoff-eco handoff-compare``
took 51 minutes, and each release sign-off 25 minutes. The earlier build of
commit b5ad54b (run r08), which differs only in one bench case, gave the same
layout and views, and there ``make ci`` took 9 minutes. The hand-off views of
both databases are written by ``make handoff`` (``build/handoff/frozen/``) and
``make handoff-eco`` (``build/handoff/eco/``), and ``make handoff-compare``
holds the ECO's abstract and pin order to the frozen ones.

The RTL was frozen at commit 7b4fe2b. One change followed, at 7c647a7, for a
failing bench case: one-word and cut frames sent with no gap overran the CDC
FIFO. The outline did not change.

Figures of the earlier databases
--------------------------------

The frozen layout of release 1.1 (run r11, commit 22644a6, RTL of commit 7c647a7),
which releases 1.2 and 1.3 rebuild unchanged, with its late-kit ECO and the retire
ECO database of release 1.2 (run r12):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - specification
     - measured
   * - core clock
     - 115 MHz (8.695 ns)
     - met at 8.695 ns
   * - setup at ``slow_1p08V_125C``, 5% OCV, 3% uncertainty
     - slack at least 0
     - +0.818 ns (func), +19.7 ns (shift)
   * - hold at slow and fast, 50 ps uncertainty
     - slack at least 0
     - +0.100 ns (func, fast), +0.101 ns (shift, fast)
   * - MAC inputs
     - 4.2 ns input delay
     - constrained; sign-off ``sdc`` and ``slack`` pass
   * - fabric stream
     - 4.35 ns output and ``fab_ready`` input delay
     - constrained; ``sdc`` and ``slack`` pass
   * - register port
     - 8 ns input and output delay
     - constrained; ``sdc`` and ``slack`` pass
   * - starting utilization
     - 53%
     - 52.9% at the floorplan, 55.7% routed
   * - outline
     - about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze
     - 2,803.20 x 1,765.26 um (1.59:1, 4,948,377 um2), keep-out empty
   * - static IR drop
     - 3% per rail
     - 0.060% (0.72 mV), fed at the block's TopMetal1 pins
   * - hold buffers
     - under 8% of cell area (release 1.1: under 2%)
     - 1.16% (own check; 5.99% in release 1.0)
   * - steering latency
     - at most 9 cycles
     - 8 cycles over 64 MAC phase steps, and exact departure edges under contention (bench)
   * - frame interval under overload
     - at most 2.0 cycles
     - 2.0 cycles, mixed owners and one owner (bench)
   * - size
     - about 31,000 instances (estimate)
     - 62,092 cells at synthesis, 77,176 placed (see doc/spec.rst, Size)
   * - power
     - 
     - 84.6 mW on the workload at the typical corner (84.9 mW in release 1.0)
   * - late kit update (ECO)
     - no banned cell, every target again, equivalence, no macro, pin or outline change
     - no banned cell (20,093 replaced), setup +0.433 ns, hold +0.064 ns, IR 0.063%, hold cells 1.83%, 87.0 mW, equivalence and ``frozen`` (logic, pins, pin order, outline) pass
   * - retire ECO on the late-kit database (release 1.2, run r12)
     - the three retire faults fixed, every target again, no banned cell, ``equiv`` and ``rtl`` pass, no port, pin or outline change
     - the three retire cases fail on the frozen RTL and pass on the patched RTL and the routed netlist; setup +0.240 ns (func, slow), hold +0.064 ns (fast), IR 0.063%, hold cells 1.82%, 87.1 mW, 613 cells added, 58 removed, none moved, ``equiv``, ``rtl`` and ``frozen`` (ports, pins, pin order, outline) pass

Open points of every release
----------------------------

Mutant draw
~~~~~~~~~~~

Every check of the command passes on each database except the general mutant
draw, where the bench catches 25 of 30 mutants against the 26 that are needed.
The control draw catches 20 of 20. Three attempts at better tests raised the
count from 23 (run r07). The command's own proof of the five survivors stops at
its time limit and left them undecided (r09), so each configuration's row in
``signoff/pending`` gives a reason that starts with ``tool:``.

The project's own miter proofs (``make mutant-proofs``, run r10, SymbiYosys)
stand in for the command's proof. Each compares every output of the smallest
level that holds the change with an unchanged copy, in every cycle from the
reset state. Two survivors are proved to change no output: ``fcrx_rob.sv:268``
and ``fcrx_sched.sv:586``. ``fcrx_migrate.sv:68`` is proved only under an
assumption at the lookup's marker inputs, which rests on an RTL assertion seen
in the bench. With free inputs the lookup shows a difference at cycle 519, so
it stays argued. The proofs of ``fcrx_sram_512x32.sv:37`` (two attempts) and
``fcrx_rob.sv:381`` were undecided at their one-hour limit, and both stay
argued as in ``runs/r07_mutant_closure.rst``. Each harness was seen to fail on
a mutant that the bench catches. The proofs do not make the draw pass, and
only SIGNOFF PASS signs a database off.

Other points
~~~~~~~~~~~~

- The release sign-off (``signoff run --release``), which allows no open row,
  gave SIGNOFF FAIL on both configurations of release 1.0 (28 and 29 checks
  passed) and on the spare-cell database of release 1.3 (30 passed), failed
  only by the mutant draw (r09, r13). It was not run on releases 1.1 and
  1.2.
- The kit's extra DRC rules (862 rules in place of 590) found no marker on the
  frozen and ECO GDS of release 1.0 (r09), on the retire ECO GDS of release
  1.2 (r12) and on the spare-cell GDS of release 1.3 (r13). They were not run
  on the frozen and late-kit GDS of releases 1.1 to 1.3. The routine runs leave them out, as a release of this size does,
  because they take about an hour. The kit's density rules, which need fill,
  were not run.
- Runs of the bench from a random start state (``+verilator+rand+reset+2``)
  still stop on one RTL assertion with some simulator seeds. The simulator
  applies an asynchronous reset only on its falling edge, which a reset
  synchronizer that starts at 0 never gives, so registers behind a closed
  clock gate keep their random values. We take it as a property of the
  simulation (r07). Sign-off's gate-level runs from random starts pass.
- The design is about twice the specification's size estimate. The cause is
  register-heavy state, not the queue count (r01).
