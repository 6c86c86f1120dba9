r13: allocating traffic behind the retire hold, and spare cells (release 1.3)
=============================================================================

.. image:: r13_layout.png
   :width: 640

The spare-cell database of commit 644b11c, drawn by ``make eco-spare-picture``:
macros in blue, the cells of the retire ECO database in grey, the spare cells
and their tie cells in red, and a 150 um ring around each of the 101 cluster
centres.

Release 1.3 answers one question about release 1.2's fix and adds spare cells
to the database that the chip takes, so that a later fix can be metal-only.
The RTL stays that of release 1.2. The frozen, late-kit and retire ECO
databases rebuild unchanged.

Allocating traffic (F4)
-----------------------

A reading of release 1.2 suspected that the registered retire hold costs
throughput when every frame allocates. The trace assumed that each allocating
frame holds its claim from header issue to its completion, eight to ten
cycles for a header-only frame, so three claims would let a header issue only
every three cycles. Nothing had measured it: the overload run sends data
frames of installed exchanges, which allocate nothing.

The bench patch ``eco/alloc/bench.patch`` (after the retire bench patch) adds
two cases. ``alloc_overload`` sends header-only FCP_CMNDs of new keys on both
ports with no gap, spread over the 512 sets so that no set fills, and measures
the fabric interval over 2,200 cycles as the overload run does, printing
``FIGURE alloc_frame_interval_cycles``. ``alloc_line`` sends the same frames
with the workload's gaps and fails on any SOF drop. ``retire_alloc`` runs the
three retire cases and then both, and is the twelfth run of the spare-cell
configuration, which holds ``bench_alloc_frame_interval_cycles`` to 2.0 with
a goal of its own.

.. list-table:: Allocating cases on both RTLs
   :header-rows: 1

   * - Figure
     - Frozen RTL (7c647a7)
     - Release 1.2 RTL
   * - ``alloc_frame_interval_cycles``
     - 2.0000
     - 2.0000
   * - SOF drops under allocating overload
     - 286 (143, 143)
     - 286 (143, 143)
   * - SOF drops at line rate
     - 0
     - 0
   * - highest claims plus allocating lookups
     - (no hold)
     - 2

Bench seeds 1 to 6 gave the same figures on both. The trace is wrong: a
header-only FCP_CMND's end is already written when its link reaches the
reorder buffer (``have_done``), so the frame never becomes open or pending.
Its claim lasts four cycles (issue, s1, s2, link register), and at one header
every two cycles the claims are exactly 2 in every cycle, one short of the
hold. The retire logic therefore stays as release 1.2 has it, there is no
third database, and no metal-only fix was run. Release 1.2's database
passes both cases.

The claim total only grows at a header issue, every other step moves a frame
from one term to another or removes it, and the registered hold stops the
next issue once the total reaches 3. The total therefore never exceeds 3, and
neither 3-bit sum can wrap. In the fourteen earlier runs the count peaked at
3, in ``retire_full``. The bound is argued and seen in the bench, and it is
not asserted in the RTL, since release 1.3 changes no RTL.

Each check was seen to fail on a slowed copy of the release 1.2 RTL with only
the hold threshold changed: at 2 claims ``alloc_overload`` fails with 2.50
cycles and 536 drops, and at 1 claim both cases fail (5.00 cycles, and 195
drops at line rate).

The margin is zero. A queued automatic retire raises the claims by one and
holds header-only allocating overload while it waits, which the rule intends
and which was not measured. FCP_CMNDs longer than their header stay open
until their EOF and do raise the hold, but they arrive more slowly than the
lookup rate. Outside the bench, with frames sent with no gap, 8-word
FCP_CMNDs on one port and header-only ones on the other gave 306 SOF drops on
the release 1.2 RTL against 290 on the frozen RTL. That traffic is above line
rate and outside the overload goal, which is defined on header-only frames.
At line rate every mix that was tried gave the same result on both RTLs.

Spare cells
-----------

The databases so far have no spare cells, so every fix has been an all-layer
ECO. ``make eco-spare`` (``eco/spare/``, ``eco/README.rst``) adds them to the
routed retire ECO database in sites that fill held, and changes nothing else.

The mix follows the retire ECO, which added 612 gates and one flop: each kind
of spare gets its share of 20 gates by the retire ECO's cells that it would
stand in for, rounded and at least one, and a cluster also has one scan flop
of the design's master with asynchronous reset and one clock gate of the
design's master.

.. list-table:: One cluster
   :header-rows: 1

   * - Spare
     - Retire ECO cells it stands for
     - Per cluster
   * - INV
     - 148 (24.2%)
     - 4 ``sg13g2_inv_2``, 1 ``sg13g2_inv_4``
   * - BUF
     - 125 (20.4%)
     - 3 ``sg13g2_buf_2``, 1 ``sg13g2_buf_4``
   * - AOI21
     - 104 (17.0%)
     - 3 ``sg13g2_a21oi_1``
   * - XOR2
     - 98 (16.0%)
     - 3 ``sg13g2_xor2_1``
   * - NAND2
     - 84 (13.7%)
     - 3 ``sg13g2_nand2_1``
   * - NOR2
     - 36 (5.9%)
     - 1 ``sg13g2_nor2_1``
   * - OAI21
     - 17 (2.8%)
     - 1 ``sg13g2_o21ai_1``
   * - MUX2
     - 0
     - 1 ``sg13g2_mux2_1``
   * - flop, clock gate
     - 1 flop, no clock gate
     - 1 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_slgcp_1``

Cluster centres are chosen so that every standard cell lies within 150 um of
one, and the registers and clock gates of the lookup (with the migration
unit) and the reorder buffer within 130 um, since the retire fix changed
those units. The rows are 43% full on average. 101 clusters hold 2,323 spares
and 915 tie cells (at most six inputs on a tie cell), 37,244 um2 or 2.59% of
the retire ECO's cell area. Every spare input is tied low and every output is
open. The flop's clock and reset are tied low too, so it sits in reset, never
clocks, and the clock tree keeps exactly its sinks. 7 cells lie beyond 150 um,
up to 214.5 um, all in the column channel between the SRAM strips, inside its
soft blockage, where no spare may go. Two of them are the lookup's clock gates
``u_link_gate`` and ``u_stage1_gate``, the only unit cells beyond 130 um
(202.9 um).

.. list-table:: Stage figures
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (spares, ties)
     - 3,238 (2,323, 915)
   * - cells removed
     - 4,530, all fill (3,873 fill cells put back in the gaps)
   * - cells moved, resized, start cells removed
     - 0, 0, 0
   * - nets routed by the stage
     - 1,100 (915 tie nets, 185 start nets moved by a track or so)
   * - router markers, antenna violations
     - 0, 0
   * - spare power, typical corner
     - 0.463 uW, all leakage
   * - stage run time, 4 threads
     - about 3 minutes (the same DEF and netlist on 8)

Sign-off counts 1,129 nets rerouted. ``make eco-spare-nets`` finds the same
1,129 nets with different wiring: the 915 new tie nets, the 185 start nets of
the stage's list, and 29 start nets that the detailed router moved around the
new wires on its own. The stage does not list those 29 because it did not take
their wires out. The same script explains release 1.2's count: sign-off's
1,459 nets are the retire stage's 1,040, 58 nets that its patch deleted with
their cells, and 361 start nets that the detailed router moved, 360 of them
within 20 um of a new wire. A rerun of that patch step with a DEF written
after each command saw no change from the incremental global route, the
antenna repair or the repair step.

Before a placement cost for Metal2 wires over a spare's footprint was added to
the plan, the route moved 832 start nets.

Timing, power and hold cells
----------------------------

.. list-table:: Sign-off figures, retire ECO (r12) and spare-cell database
   :header-rows: 1

   * - Figure
     - Retire ECO
     - Spare cells
   * - setup, func, slow
     - +0.240 ns
     - +0.219 ns
   * - setup, func, typical and fast
     - +2.350, +2.962 ns
     - +2.351, +2.961 ns
   * - hold, func, slow, typical, fast
     - +0.200, +0.122, +0.064 ns
     - +0.202, +0.123, +0.064 ns
   * - setup (recovery), shift, slow
     - +19.340 ns
     - +19.338 ns
   * - hold, shift, fast
     - +0.064 ns
     - +0.065 ns
   * - power, workload, typical
     - 87.06 mW
     - 87.08 mW
   * - static IR drop
     - 0.063%
     - 0.063%
   * - hold cells
     - 1.82% of 1,438,257 um2
     - 1.77% of 1,475,501 um2 (the same cells)

The worst setup path, from ``u_xlookup.u_migrate.request[1]`` into
``u_xlookup.retire_hold``, lost 0.021 ns. Its wires did not change, but two of
its nets gained 1.1 to 1.6 fF of coupling to new tie wires beside them. In the
slow timing view the minimum period of ``clk_core`` rises from 8.574 to 8.595
ns, and every other arc of the three views moves by less than 0.009 ns.

Sign-off
--------

``make eco-spare-signoff`` ran the project's checks and the whole sign-off with
``signoff/fcrx_eco_spare.toml``, with ``--record``::

   hold area: PASS, 1.77% is within 2%
   SCAN PASS: 8 chains, 3762 shift cycles
   PASS  frozen       7 of 7 items passed, 340 s
           note: logic: frozen.except allows 101 changes
   PASS  gatesim      24 of 24 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  lvs          11 of 11 items passed, 1329 s
   FAIL  mutants      1 of 2 items passed, 1379 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL fcrx_eco_spare (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The pending row ``fcrx_eco_spare:mutants:all`` was written while this run was
under way, and this run gave FAIL for the mutant row. The clean-checkout build
below, which had the row from its start, gave SIGNOFF OPEN for the same mutant
row alone. ``frozen`` keeps the retire ECO database's ports, pin shapes, pin
order, outline, logic and placement with ``spare_*`` excepted, and gives
cells_added 3,238, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 1,129 (fill is not counted as a cell). ``equiv`` against the
resynthesized retire netlist and ``rtl`` against the retire patch's RTL
compare the same 12,305 registers as before, since no spare drives anything.
``gatesim`` runs all twelve runs, ``retire_alloc`` included, on that netlist
and on the routed one. The general mutant draw catches 25 of 30 with the same
five survivors, and the allocating cases catch none of them. The command's own
proof of survivors still stops at 20 s of CPU with ``signoff`` 1.6d (a
``--only mutants`` run on the retire ECO configuration at the start of this
release gave the same count).

Extra DRC rules
---------------

The routine runs leave the kit's extra rules out. We ran ``signoff run --only
drc`` once on the spare-cell GDS of the working build, which equals the clean
build's but for the dates of its records, with a scratch copy of the
configuration that differs only in ``extra_rules = true``. A first attempt
with two jobs ran the whole deck in one process and was stopped after 110
minutes of CPU. With six jobs the deck ran in six parts, each of which found
no marker, in 55 minutes::

   PASS  drc          3 of 3 items passed, 3291 s
           note: density was not checked

Release sign-off
----------------

``signoff run signoff/fcrx_eco_spare.toml --release``, which allows no open
row, ran once on the spare-cell database of the working build (the same DEF
and netlist as the clean-checkout build). It passed every check but the
mutant row, and ``record`` compared 22 figures with ``runs/signoff.csv``::

   FAIL  mutants      1 of 2 items passed, 2024 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL fcrx_eco_spare (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Releases 1.1 and 1.2 did not run it. It overlapped for about twenty minutes
with the clean-checkout build's first sign-off, which made both slower (34
minutes for this run).

Hand-off views
--------------

``make handoff-compare-spare`` compares the views of the spare-cell database
with the retire ECO views of the same build::

   handoff-compare: fcrx.pins equal, 420 signal pins
   handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
   handoff-compare: fcrx.lef equal in antenna areas

The set adds ``fcrx_spare_cells.csv``, the spare-cell list, with 3,238 rows.
The timing views were each written in a session with only their corner
loaded, as before.

Release build
-------------

Commit 644b11c was built from a clean checkout with an empty home folder and
build folder on 15 cores, with ``make -k signoff handoff handoff-eco
handoff-eco-retire handoff-eco-spare handoff-compare handoff-compare-retire
handoff-compare-spare eco-retire-picture eco-spare-picture eco-spare-nets``,
in 120 minutes, part of it beside the release sign-off and the extra DRC run
above. The netlists, DEFs and synthesized netlists of the frozen, late-kit and
retire ECO databases, the retire patch and the hand-off views of all three
equal those of release 1.2's clean build (commit a746db8). The spare-cell
database's DEF, netlist, plan, spare list, picture and views equal the working
build's. The proof of the retire patch, the own checks and the four
sign-offs gave::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   hold area: PASS, 1.77% is within 2%
   SCAN PASS: 8 chains, 3762 shift cycles
   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_retire (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_spare (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The ``record`` check passed on all four against the committed
``runs/signoff.csv`` (22 figures for the spare-cell database). The ``lock``
check had no locked copies to compare with in the clean checkout, and passed
in the working build. The three compares of views gave equal pin files and
abstracts, with the late-kit set's antenna areas different from the frozen
set's as in release 1.1, and those of the retire ECO and spare-cell sets
equal to the set before each.

CI
--

``make ci`` now also runs design, bench and coverage of the chip's
configuration with the allocating cases (``make function-alloc``). It passed
on a fresh clone of cc18142 with an empty home folder in 15 minutes.

Not checked
-----------

- F4's bound of 3 claims is argued and seen in the bench, not asserted in the
  RTL, since this release changes no RTL. The case of a queued retire under
  header-only allocating overload, which the hold delays by design, was not
  measured.
- Release 1.2's database itself was not run with the allocating cases. Its RTL
  passes them in simulation, and sign-off's gate-level runs of
  ``retire_alloc`` pass on the spare-cell database, whose netlist is release
  1.2's with unloaded spares added.
- The Murphi models and ``model/fcrx_model.py`` were not changed or rerun.
  They have no cycle timing and never hold a lookup, so they model neither
  the hold nor the interval.
- Seven cells in the column channel are farther than 150 um from a spare
  cluster, up to 214.5 um, because the channel's soft blockage keeps spares
  out. A fix there reaches spares on either side of the channel.
- The stage's site check was seen to refuse a plan with one flop moved off
  the site grid by one database unit and one clock gate moved onto a start
  cell (``plan refused: spare_c000_flop_0 at (2289601, 1561140) R0 is off the
  site grid ...; spare_c000_clockgate_0 overlaps _050746_``). Its finish
  checks for moved, resized or removed start cells were not seen to fail.
- No metal-only fix was made with the spares, so their use is untried. A spare
  flop must get its clock from a leaf of the tree, its reset and ``scan_en``,
  and a place in a chain before it can hold state.
- The density rules of the kit, which need fill, were not run.
