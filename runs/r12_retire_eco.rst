r12: retire faults, a functional ECO of the late-kit database (release 1.2)
==========================================================================

.. image:: r12_layout.png
   :width: 640

The retire ECO database of commit a746db8, drawn by ``make eco-retire-picture``:
macros in blue, the cells of the start database in grey (fill included), and the
613 cells that the ECO added in red. Most sit between the lookup and the reorder
buffer in the upper left, and the two small groups at the left edge serve the
parsers' header queues.

After release 1.1, a reading of the RTL against the specification and the
interface document traced three faults in the automatic retire path. Each was
only a trace, so each got a directed bench case first, run on the frozen RTL
(commit 7c647a7). All three failed. The frozen RTL, bench, constraints and
scripts stay as they are, and the fix is a patch to the RTL and bench that a
functional ECO carries into the late-kit database, which the chip takes. Both
databases of releases 1.0 and 1.1 contain the three faults.

The cases
---------

**Full retire queue (F1).** Four firmware migrations hold every slot. An
FCP_CMND with a new key and a bad CRC allocates, and its automatic retire
waits in the lookup for a slot. Three more fill the reorder buffer's retire
queue (``retire_count`` 3). A fifth FCP_CMND, good this time, allocates, and
its link waits at the head of the link queue for room in the retire queue (the
``retire_count >= RETIRE_DEPTH - 1`` term of ``link_go``). ``link_ready`` stays
low, so no lookup issues again, the drain acknowledge that would free a slot
never issues, and only ``rst_core_n`` recovers the block. ``retire_full`` runs
this and a second variant, in which the waiting retire is that of an FCP_CMND
that was migrated while it arrived and four failed FCP_CMNDs on both ports fill
the queue behind it. On the frozen RTL the first variant fails::

   BENCH FAIL four migrations: drain acknowledge of slot 0 unanswered after 256 clk_reg cycles (limit 64), the lookup has stopped

**Retire taken as a retire splice ends (F2).** FCP_CMND X with a bad CRC
allocates, and its retire is taken and accepted, which clears
``retire_pending`` but leaves X in ``retire_key_q``. When X's retire splice
ends, ``retire_cancel`` is 1 whatever ``retire_pending`` is. If FCP_CMND Y of
another key has failed so that its retire is taken in that cycle, the same edge
sets and clears ``retire_pending``, and Y's retire is lost. ``retire_race``
sweeps Y's EOF from 0 to 47 MAC cycles after X's at three clock phases (144
steps) and checks each step. On the frozen RTL 3 steps fail, at 8 and 9 MAC
cycles, with Y's entry still active, a later frame of Y's key sent to Y's core
without ``fab_error``, and ``EV_RETIRE`` one short::

   BENCH FAIL entry 4000140af2 of the second FCP_CMND is still active, owner 3
   BENCH FAIL counter 16 moved by 1, expected 2

**Queued retire survives a retire splice (F3).** The retire of FCP_CMND Y,
which was migrated while it arrived, waits in the lookup. FCP_CMND X of key K
fails and its retire {K, set, way} waits in the retire queue behind Y's.
Firmware retires K, and at that splice ``retire_cancel`` compares only Y's key.
A new FCP_CMND of K then takes the same way. When Y's slot is acknowledged, the
queued retire pops, hits the new entry and retires it, and the new exchange's
frames go to the exception queue. ``retire_stale`` fails on the frozen RTL::

   BENCH FAIL counter 16 moved by 3, expected 2
   BENCH FAIL entry 400002148a reads hit 0 ..., expected an active entry owned by 2
   BENCH FAIL frame 3 (...) tagged queue 15, expected mask 0004

The reference model already behaves as the fixed design for all three: its
list of waiting retires has no bound and never holds lookups, it has no timing,
and a retire splice drops every waiting retire of its key. No model vector holds
a retire behind another, so the model cannot reach the state of F3.

The fix
-------

``eco/retire/rtl.patch`` changes 62 lines and removes 5, in three files:

- ``fcrx.sv``: three nets between the lookup and the reorder buffer
  (``retire_claims``, ``retire_drop``, ``retire_drop_key``).
- ``fcrx_rob.sv``: ``retire_claims`` counts the retire queue's requests and the
  allocating frames that are linked, open, waiting for completion or in the
  link queue. At a retire splice every queued request of the splice's key is
  pointed at the neighbouring set, which can never hold its key, so its lookup
  finds nothing (``retire_kept``, also for the request taken in that cycle). A
  new assertion, ``retire_link_free``, says that an allocating link at the head
  never meets a full retire queue. The ``link_go`` term stays, and is never true.
- ``fcrx_xlookup.sv``: ``retire_cancel`` needs ``retire_pending`` (F2).
  ``retire_drop`` and its key go to the reorder buffer at every retire splice
  (F3). A registered ``retire_hold`` stops header issue while the claims, the
  allocating lookups in the pipeline and link register, and the header issued
  in its cycle reach three of the four places, so one place stays free for the
  link at the head (F1). Operations go on and drain the queue.

The first form of the hold was combinational, with one place kept by a room
count from the reorder buffer. Its layout missed setup by 1.94 ns at the slow
corner: a 16-gate path from ``u_rob.link_queue`` through the count and the
compare into the four owner SRAMs' ``A_MEN``, whose clock is taken 0.9 ns
early, and sizing the copied cells could not close it. The registered hold
takes that path off the SRAM enables, at the cost of one flop and of a release
that comes one cycle late.

``eco/retire/bench.patch`` adds ``tb/bench_retire.svh`` and the runs
``retire_full``, ``retire_race``, ``retire_stale`` and ``retire``, which runs
all three. Sign-off allows twelve runs, so ``retire`` is the twelfth in the
generated design file. The patch edits one existing line, the list of known
run names.

.. list-table:: Bench runs, Verilator
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Patched RTL
   * - ``retire_full``
     - fails (hang)
     - passes
   * - ``retire_race``
     - fails (3 of 144 steps)
     - passes
   * - ``retire_stale``
     - fails
     - passes
   * - ``retire``
     - fails
     - passes
   * - the eleven existing runs
     - pass
     - pass, with the same steering latency (8 cycles) and frame interval
       (2.0 cycles)

The three cases also passed with bench seeds 1, 2, 3, 7 and 11 on the first form
of the patch. On the final patch they ran with the default seed, in Verilator,
and in sign-off's bench and gate-level runs.

Netlist patch
-------------

The patched sources resynthesize with the frozen script to 62,960 cells (62,101
frozen) and 12,305 registers, one more than the frozen netlist:
``u_xlookup.retire_hold``. ``eco/retire/netlist_patch.py`` cut both netlists at
registers, SRAM outputs, clock-gate outputs and ports, paired by name, and
decided each endpoint by SAT. 25 pins changed: the four owner SRAMs' ``A_MEN``,
bit 2 of the four retire queue entries, ``retire_pending``, ``retire_set[0]``,
``s1_valid``, ``prefer_port1`` and the stage-1 clock gate's enable in the lookup,
and the two parsers' ``entry_valid[3:0]`` and ``read_entry[1:0]``. Random
simulation had found only 19 of them, because it never makes two keys equal.

The copy took 346 cells of the new netlist with its buffers folded into wires,
reused 437 nets of the database as cone inputs (90 through an inverter), and
removed 58 cells that were left without loads. ``make eco-retire-equivalence``
proved the patched netlist equal to the patched RTL with ``scan_en`` at 0::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same check of the unpatched late-kit netlist against the patched RTL ends
in exit 2, not a pass: its runs made paired registers differ, though no port
showed it within the check's search.

Layout
------

This is an all-layer ECO, because the base has no spare cells. The stage ran in
about 2 minutes on 4 threads. No start cell moved, the new flop sits 17.4 um
from its reference ``u_xlookup.prefer_port1``, and the chain of ``scan_out[4]``
grew to 1,817 flops. The router and the antenna check left no marker after the
patch and after the repair.

.. list-table:: The ECO in figures
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (patch, repair)
     - 613 (437, 176: 121 rebuffer, 48 fanout, 7 slew buffers)
   * - cells removed, resized, moved
     - 58, 0, 0
   * - nets rerouted (stage, sign-off's count)
     - 1,040, 1,459
   * - hold cells
     - 2,863 (1.82% of the cell area), none added
   * - cell area
     - 1,438,257 um2 (1,432,340 before)

Sign-off's count of rerouted nets is larger than the stage's, which lists the
nets whose wires it removed. The difference is taken to be neighbours that the
router rerouted while clearing its own violations, which was not checked.

.. list-table:: Worst slack in ns, sign-off, late-kit ECO (r11) and retire ECO
   :header-rows: 1

   * - Mode, check
     - slow
     - typical
     - fast
   * - func setup
     - +0.433, +0.240
     - +2.354, +2.350
     - +2.963, +2.962
   * - func hold
     - +0.200, +0.200
     - +0.122, +0.122
     - +0.064, +0.064
   * - shift setup
     - +25.86, +25.86
     - +26.97, +26.96
     - +27.60, +27.60
   * - shift hold
     - +0.200, +0.200
     - +0.121, +0.122
     - +0.064, +0.064

The worst setup path is now a changed one, from ``u_xlookup.u_migrate.request[1]``
into ``u_xlookup.retire_hold``. About 2.5 ns of it is two copied cells at
synthesis size driving long wires (``eco_retire_c0``, a ``nor3_1`` on 68 fF, and
``eco_retire_c1``, an ``o21ai_1`` on 86 fF), which the repair buffered but did
not resize. The worst hold path is unchanged, at an SRAM data pin. Every changed
path has at least 0.24 ns of hold at the fast corner.

Power on the workload at the typical corner is 87.06 mW (87.00 mW before), and
the static IR drop 0.063%.

Sign-off
--------

``make eco-retire-signoff`` ran the project's checks and then the whole
sign-off with ``signoff/fcrx_eco_retire.toml``, with ``--record``::

   hold area: PASS, 1.82% is within 2%
   XCHECK PASS
   SCAN chain 4: length 1817, 1945 bits compared, 0 mismatches
   SCAN PASS: 8 chains, 3762 shift cycles
   PASS  frozen       4 of 4 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   OPEN  mutants      1 of 2 items passed, 1391 s
   SIGNOFF OPEN fcrx_eco_retire (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

``frozen`` keeps the late-kit database's ports, pin shapes, pin order and
outline, and gives cells_added 613, cells_removed 58, cells_resized 0,
cells_moved 0 and nets_rerouted 1,459. ``equiv`` passes against the
resynthesized netlist and ``rtl`` against the patched RTL. ``gatesim`` runs all
twelve runs, ``retire`` included, on that netlist and on the routed one from
three random starts and from all ones. DRC (590 rules), LVS and IR pass. The
``record`` line is N/A because this run wrote the figures.

.. list-table:: Function figures beside release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (frozen RTL)
     - Release 1.2 (patched RTL)
   * - line coverage
     - 98.73% (1,708 of 1,730)
     - 98.91% (1,725 of 1,744)
   * - branch coverage
     - 96.59% (539 of 558)
     - 96.79% (542 of 560)
   * - mutants caught, general draw
     - 25 of 30
     - 25 of 30
   * - mutants caught, control draw
     - 20 of 20
     - 20 of 20

The five survivors of the general draw are those of release 1.1, at the same
places (``fcrx_rob.sv`` 381 and 268 moved to 384 and 271). The row
``fcrx_eco_retire:mutants:all`` in ``signoff/pending`` holds it open.

Extra DRC rules
---------------

The routine runs leave the kit's extra rules out. We ran ``signoff run --only
drc`` once on the retire ECO's GDS, the one that the chip takes, with a scratch
copy of the configuration that differs only in ``extra_rules = true``. It
checked 862 rules in 52 minutes and found no marker::

   PASS  drc          3 of 3 items passed, 3116 s

The frozen and late-kit GDS of this release, which equal release 1.1's, were
not run with these rules.

Hand-off views
--------------

``make handoff-compare-retire`` compares the views of the new database with the
late-kit views of the same build, which equal release 1.1's::

   handoff-compare: fcrx.pins equal, 420 signal pins
   handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
   handoff-compare: fcrx.lef equal in antenna areas

In the slow timing view, the minimum period of ``clk_core`` rises from 8.32 to
8.57 ns, and ``scan_out[4]`` leaves up to 0.19 ns later. Every other arc of the
three views moves by less than 0.03 ns.

Release build
-------------

Commit a746db8 was built from a clean checkout with an empty home folder and
build folder on 15 cores, with ``make -k signoff handoff handoff-eco
handoff-eco-retire handoff-compare handoff-compare-retire eco-retire-picture``,
in 80 minutes. The frozen and late-kit netlists and DEFs equal those of the
release 1.1 build, and their GDS files differ only in the dates of their
records, which an earlier clean build of commit 6089ded had shown as well. The
resynthesized netlist, the patch, the patched netlist and the retire ECO's
DEF, netlist, picture and hand-off views equal the working build's. The proof
of the patched netlist, the own checks and the three sign-offs gave::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   hold area: PASS, 1.82% is within 2%
   SCAN PASS: 8 chains, 3762 shift cycles
   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_retire (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The ``record`` check passed on all three against the committed
``runs/signoff.csv``, whose retire row the working build's run wrote. The
``lock`` check had no locked copies to compare with in the clean checkout. It
passed in the working build.

CI
--

``make ci`` now also runs the bench and coverage of the patched RTL
(``make function-retire``). Its first run on a fresh clone stopped there,
because the configuration names the updated kit views and nothing had
written them yet. With the views as a prerequisite (commit 54c6c38) it
passed on a fresh clone with an empty home folder in 12 minutes.

Not checked
-----------

- The patched netlist is proved equal to the RTL with scan held off only. The
  new flop's place in its chain rests on the stage's trace and on the scan
  shift run.
- The model was read against the fix but not changed or rerun, since it already
  follows the fixed rules.
- The bench's random-start runs, the kit's density rules and the release
  sign-off (``--release``) were not run on this database.
