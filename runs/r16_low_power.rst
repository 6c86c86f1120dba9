r16: low-power revision of the 115 MHz block (release 1.6)
===========================================================

.. image:: r16_layout.png
   :width: 640

The revision ``fcrx_lp`` after its spare-cell stage, commit 26e900e.

The chip takes the spare-cell database ``fcrx_eco_spare`` of run r13, which
draws 87.08 mW on the workload at ``typ_1p20V_25C``. This run made a revision
of the same block for the chip's next tape-out, with the same function,
ports, pins, pin order and outline, and with at least 10% less power on the
same workload (78.4 mW at most). The revision draws 72.45 mW, 16.8% less,
and gives SIGNOFF PASS in a clean checkout of commit 26e900e.

Where the power went
--------------------

``scripts/power_table.py`` reads a sign-off folder (``report.json``,
``power/instances.tsv``, ``activity/activity.tcl`` and the routed netlist)
and writes the tables of ``runs/r16_power_before.rst`` (the chip's database)
and ``runs/r16_power_after.rst`` (the revision), which ``make lp-power``
writes again. The rows that decided the changes, before any change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Row of the table (chip's database)
     - mW
     - Reading
   * - Sequential power, 12,305 flops
     - 39.05
     - 45% of the total, nearly all internal power at the clock pin
   * - Flops behind no clock gate, ``u_rob`` (5,043 of 6,417)
     - 24.85
     - 2,721 of them toggle in under 1% of cycles (12.87 mW)
   * - Staging words ``u_sched.stage_data``, 1,024 flops, ungated
     - 4.34
     - written about once in ten cycles per position
   * - Released flags, held words, done, retire and link queues, marker keys
     - 7.33
     - 1,516 flops, all quiet
   * - Owner-table and descriptor read registers, 282 flops
     - 1.34
     - loaded in every cycle, the macros are read in 5% and 3% of cycles
   * - Clock tree, 2,178 cells on ``clk_core``
     - 15.61
     - leaf buffers toggle with their flops' clock whether or not they load
   * - SRAMs
     - 22.52
     - 2.85 bank accesses per cycle against 3.34 that the traffic needs
       scaled from the line-rate counts; owner table and descriptors far
       below their scaled counts. Nothing to recover
   * - Combinational cells
     - 9.89
     - 2,863 hold buffers among them

The frame store is read and written only as the traffic needs, and the
gates that the RTL already had (list state, counters, CDC FIFO entries,
header registers, the lookup's stage records) held 5,584 flops at 5.30 mW
together. The power lies in wide registers that hold their value but are
clocked in every cycle.

Changes
-------

Each change names the rows behind it and the saving expected from them. The
expectations were worked out from the table before each run; they are
written here afterwards.

1. Clock gates on the quiet registers (``eco/lowpower/rtl.patch``, RTL).
   Rows: ungated ``u_rob`` flops, staging words, the quiet queues and keys,
   the SRAM read registers, the clock tree. A gated flop that loads in 1% of
   cycles draws about 0.05 uW against 4.2 uW, and the leaf buffers behind a
   gate stop with it. Expected: about 13 mW of flop power and 2 to 3 mW of
   leaf buffers, if hold and wire stayed as they were. Judged after the tree
   and on the routed layout.
2. Hold repaired on the routed wires only (settings). Row: combinational
   cells. The first layout took 9,431 hold cells (6.42% of the cell area),
   6,592 of them at global route, where the estimate put gated leaves up
   to 1.9 ns late. Expected: most of the 3.5 mW that the extra cells drew.
3. Marker keys and frame-store read registers ungated again, gates moved to
   the centre of their registers before the tree (RTL and flow). Rows:
   hold cells by endpoint (``scripts/hold_cells_by_class.py``), clock wire.
   Their gates cost 13,700 um2 of hold cells for about 1.2 mW, and the
   gates, placed near their enable logic, drove branches across the
   datapath whose routed wires took detours of up to 3 mm. Expected: hold
   cells near 2% and less clock wire, for about 1 mW given up.
4. Frame channel clock advance of 0.9 ns (settings). Row: hold cells at the
   frame-store inputs, 7,741 um2 against 2,268 in the chip's database, while
   those inputs keep setup to spare. Expected: a few thousand um2 of hold
   cells and their power.

.. list-table:: Layouts (power on the workload at the typical corner)
   :header-rows: 1
   :widths: 30 12 12 16 16

   * - Layout
     - Hold cells
     - Setup (flow)
     - After the tree (estimate)
     - Routed (sign-off's power check)
   * - Chip's database (r13)
     - 1.77%
     - +0.219 (sign-off)
     -
     - 87.08 mW
   * - Release 1.3 RTL in the revision's flow
     -
     - +0.683 after the tree
     - 79.1 mW
     - not routed
   * - 1: change 1
     - 6.42%
     - +0.033
     - 68.2 mW
     - 75.46 mW
   * - 2: change 2
     - 3.69%
     - +0.064
     - 68.2 mW
     - 74.84 mW
   * - 3: change 3
     - 2.06%
     - +0.064
     -
     - 72.74 mW
   * - 4: change 4 (the revision)
     - 1.72%
     - +0.045
     - 67.7 mW
     - 72.45 mW

The power after the tree comes from ``scripts/stage_power.tcl``: the tree
stage's DEF with wires estimated from placement, and the activity that a
sign-off run recorded for the same netlist. ``make lp-stage-power`` gives the
first and last of these figures again; layouts 1 and 2 share one tree, and
were measured on the activity of layout 2. It reads the clock trees lower
than extraction does (8.9 against 12.3 mW on layout 4), so it compares
layouts with each other only. At placement, without trees, the release 1.3
RTL read 69.3 mW and the revision 59.2 mW. The routed figures of layouts 1
to 3 come from ``signoff run --only power`` on copies of their databases.

Measured against the expectations: change 1 saved 12.2 mW in sequential power
and 2.9 mW in the clock tree, but its hold cells added 3.5 mW of combinational
power (layout 1, 11.6 mW net). Change 2 cut the hold cells from 9,431 to 5,810
(0.6 mW). Change 3 brought the hold cells to 2.06% and saved 2.1 mW net, and
change 4 took them to 1.72% for another 0.3 mW. The clock wire after the tree
went from 305 mm (release 1.3 RTL) to 368 mm with the gates where placement
left them, and 389 mm with them at their registers' centre; the routed clock
nets of layout 1 took 442 mm against 351 mm in the chip's database.

.. list-table:: Power figures, chip's database and revision
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW unless noted)
     - ``fcrx_eco_spare``
     - ``fcrx_lp``
     - Change
   * - ``power_mw``
     - 87.08
     - 72.45
     - -14.63 (-16.8%)
   * - sequential
     - 39.05
     - 27.92
     - -11.13
   * - clock
     - 15.61
     - 12.26
     - -3.36
   * - combinational
     - 9.89
     - 9.77
     - -0.12
   * - macro
     - 22.52
     - 22.50
     - -0.02
   * - internal / switching / leakage
     - 68.72 / 18.33 / 0.023
     - 56.34 / 16.08 / 0.023
     -
   * - ``workload_energy_nj``
     - 37,069
     - 30,843
     - -16.8%
   * - flops behind a gate
     - 5,584 of 12,305
     - 8,246 of 12,310
     -

The flops that still draw most are ungated: the write queue (4.08 mW), the
frame-store read and write registers (1.61 and 1.51 mW), the output beat
(1.12 mW), the staging tags (0.80 mW) and the migration and marker keys
(0.77 mW each, both quiet). The SRAMs now draw 31% of the block and follow
the traffic.

Function
--------

The patch keeps every port's behaviour cycle for cycle. ``make lp-trace``
runs every bench run at seeds 1 to 6 on the release 1.3 RTL and on the
revision, each with ``tests/trace/fcrx_trace.sv`` beside the bench, which
writes every fabric beat with its core cycle and every register response
(counters included) with its register cycle. ``scripts/trace_compare.py``
found all 72 traces equal. ``make lp-trace-negative`` applies
``eco/lowpower/delay_beat.patch``, which holds one beat back by a cycle, and
the compare fails on it::

   workload seed 1: FAIL, DIFFER at line 275, reference 'fab 2091 data 33d4d33b... first 0 last 0 queue 1 ...', revision 'fab 2092 ...'

``make lp-equivalence`` proves the delivered netlist, with its chains, gates
and spare cells, equal to the revision's RTL with scan held off, beside
sign-off's ``equiv`` and ``rtl`` checks.

Every flop stays a scan flop and every gate's test enable is on
``test_mode``. The scan shift run of ``make lp-checks`` shifts all eight
chains (12,310 flops, five more than before for the registered SRAM
accesses) through the gates with 0 mismatches, which it could not do with a
gate closed in test mode.

Sign-off
--------

``signoff run signoff/fcrx_lp.toml`` on the working build of 26e900e (every
other check passed as well)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       4 of 4 items passed, 462 s
   PASS  crossings    9 of 9 items passed, 563 s
   PASS  bench        17 of 17 items passed, 1014 s
   PASS  coverage     3 of 3 items passed, 1113 s
   PASS  gatesim      24 of 24 items passed, 1197 s
   PASS  power        5 of 5 items passed, 1198 s
   PASS  slack        42 of 42 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  lvs          11 of 11 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  mutants      2 of 2 items passed, 1504 s
   PASS  clocks       16 of 16 items passed, 1514 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fcrx_lp: run once with --record, and commit it
   figures: ... cell_area_um2=1.481e+06 wire_length_um=6.5065e+06 power_mw=72.449 period_ns=8.695 setup_slack_ns=0.1363 hold_slack_ns=0.077304 ...
   SIGNOFF FAIL fcrx_lp (not signed off): 30 passed; failed: record

.. list-table:: Beside the chip's database
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``fcrx_eco_spare``
     - ``fcrx_lp``
   * - setup, slow corner, func / shift
     - +0.219 / +19.34
     - +0.136 / +20.03
   * - hold, fast corner, func / shift
     - +0.064 / +0.065
     - +0.077 / +0.085
   * - hold, slow corner, func / shift
     - +0.202 / +0.202
     - +0.245 / +0.245
   * - setup endpoints within 0.1 ns (func, shift)
     - 0, 0
     - 0, 0
   * - hold cells (own check, limit 2%)
     - 1.77%
     - 1.72%
   * - IR drop
     - 0.76 mV (0.063%)
     - 1.40 mV (0.117%)
   * - spare clusters, spares, ties
     - 101, 2,323, 915
     - 110, 2,530, 998
   * - spare area
     - 2.59%
     - 2.82%
   * - farthest cell from a cluster, unit registers
     - 214.5 um, 202.9 um
     - 211.0 um, 187.0 um
   * - cell area
     - 1,475,501 um2
     - 1,481,011 um2

The margin spent on power shows in the worst setup slack, 0.136 ns against
0.219 ns, with no endpoint within 0.1 ns in either. The IR drop doubled but
stays far inside the block's 6 mV. The views compare with the chip's
(``make handoff-compare-lp``): pins and pin order equal, the abstract equal
in outline, pins, layers and obstructions, and antenna areas different on
419 pins.

The mutant draws differ from the chip's, since the RTL changed. The general
draw caught 26 of 30 (5 others proved equivalent by the command, 1 set aside
and 27 redrawn by its rule), where 26 are needed. Its four survivors are four
of the chip's five, and this draw did not take ``fcrx_sram_512x32.sv:37``. The
control draw caught 19 of 20. Its survivor is new, ``fcrx_rob.sv:504``, which
inverts port 0's retire term in the gate enable of released-flag group 5.
Group 5 holds port 0's slots only, so port 1's term never matches there, its
inverted copy is always 1, and the gate stays open. The flags then load their
next value in every cycle, which equals their value whenever the gate would
have been closed. The mutant changes no output in any cycle, so no bench case
can catch it. It was not proved by a tool.

F8
--

The drain acknowledge deadlines are now derived from bounds and rounded
down (interface document, Drain acknowledge deadline): 7.2 us at 115 MHz and
7.5 us in the 133 MHz grade with full-size frames, and 16.6 and 16.7 us with
header-only frames. The word that needs slot 257 is taken 9,722.4 ns after
the parked SOF, the ring decides on it no sooner than 2 core cycles later,
and the longest release is 20 ns plus 283 core cycles (2,480.7 ns at
8.695 ns). Release 1.5's 7.3 us, the grade's 7.6 us and the 115 MHz
header-only 16.7 us were rounded the wrong way by 41, 5 and 2 ns. This is
by reasoning. No run was made for it, and run r15's window lost no frame
before 7.6 us at 8.695 ns.

Clean builds and release
------------------------

Two clean checkouts with an empty home and build folder were built. That of
commit 51e86d4 (release 1.5's documents) ran ``make -k signoff`` for the five
earlier configurations with every view and compare, in 137 minutes, and all
five gave SIGNOFF OPEN for the general mutant draw alone, with release 1.5's
five survivors::

   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_retire (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_spare (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

That of commit 26e900e, which adds the revision and the optional gate move in
the tree stage, rebuilt every database and view of the five configurations
and the revision's, with its own checks and the trace compare (72 of 72
equal), in 39 minutes. Its 85 databases and views of the five (netlists,
DEFs, spare lists and plans, every view, GDS but for header dates) equal
those of the first build, so their sign-off stands for this commit too. The
revision's databases and views equal the working build's, and
``signoff run --record`` on it there gave::

   PASS  mutants      2 of 2 items passed, 1401 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcrx_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` had no locked copies to compare with in the clean checkouts. In the
working build, whose revision databases equal the clean build's, with the
record committed, ``signoff run signoff/fcrx_lp.toml --release`` ran once::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fcrx_lp: 31 passed; not applicable: rebuilt, levels, faults

CI (``make ci`` through ``.ci/run``) passed on a fresh clone of 9ee771d with
an empty home in 19 minutes, with the revision's bench, its traces at seed 1,
the delayed copy and its flow to global placement added.

Extra DRC rules
---------------

``signoff run --only drc`` ran once on the revision's GDS from the working
build of 26e900e, with a scratch copy of the configuration that differs only
in ``extra_rules = true``, on six jobs. It found no marker::

   PASS  drc          3 of 3 items passed, 2834 s
           note: density was not checked

What failed or was not checked
------------------------------

- The first three layouts were not kept, since the flow folder was reused.
  Their databases were copied only for the power check.
- The gates' branches still add clock wire (389 mm after the tree against
  305 mm), and the stage and routed estimates disagree on the tree's power.
- The control draw's new survivor rests on the reasoning above.
- Density rules were not run.
- The locked bench keeps its 7.3 and 16.7 us deadline constants and the
  grade's locked park run its 7.6 us (F8).
