r14: the 133 MHz grade (release 1.4)
=====================================

.. image:: r14_layout.png
   :width: 640

The grade's final database, with its spare cells, drawn by
``flow/lib/picture.tcl`` from ``build/fcrx_133/spare/fcrx_eco_spare.def``.

The grade is the chip database's logic in a layout of its own for a 7.5 ns
core clock: the RTL of release 1.3, the same pins, pin order, outline, macros
and keep-out, and the late kit's views. Its configuration is
``signoff/fcrx_133.toml`` with the locked ``signoff/fcrx_133.limits.toml``.
The constraints are in ``constraints/fcrx_133`` and derived in the
specification (133 MHz grade). The flow is the block's own, run by
``make grade-final`` in ``build/fcrx_133/flow`` with the settings of
``flow/fcrx_133/settings.tcl``. The bench has the interface cases of
``r14_interface`` and runs at 7.5 ns.

First synthesis and placement
-----------------------------

Synthesis at 7.5 ns gave 63,679 cells (sign-off counts 63,670), 12,305 of
them registers, against 62,960 for the same RTL at 8.695 ns. Its layout
estimate (wires, clock tree and port buffers) met the period with 0.09 ns to
spare, on a path from ``u_rob.pending_valid[0]`` to
``u_rob.u_sched.stage_data[680]``.

The plain path report of the mapped netlist, without the estimate, put the
32-bit event and queue counters of ``u_regs`` worst at -1.22 ns, as the
block's own synthesis put its scheduler at -1.32 ns. Timing-driven placement
with scan flops, 5% OCV and uncertainty gave::

   tns max -1.27
   wns max -0.18
   u_desc.read_data[17]$_DFF_PP0_/D              6.92    7.11   -0.18 (VIOLATED)
   u_rob.u_sched.alloc_seq[9]$_DFF_PP0_/D        6.90    7.04   -0.14 (VIOLATED)
   u_rob.bank_address[22]$_DFF_PP0_/D            6.87    6.97   -0.10 (VIOLATED)
   g_frame[0].u_bank.read_data[17]$_DFF_PP0_/D   6.92    7.01   -0.09 (VIOLATED)

The miss is 2.4% of the period, and the worst paths are SRAM reads timed with
an ideal clock, before the tree gives the SRAMs their early clock. No path
asked for an RTL change, so the grade has no RTL patch. The first layout
routed with 0 router markers and met timing in sign-off (setup +0.124 ns,
hold +0.081 ns).

Changes and the reports behind them
-----------------------------------

1. **Frame-store clock advance.** The first layout had 2.01% of its cell area
   in hold cells, over the 2% target. By endpoint class the SRAM write data
   took 1,153 of the 3,181 hold cells, with chains of up to eight
   ``sg13g2_buf_2`` at the A_DIN pins of banks 0 and 2. In sign-off the frame
   banks and the descriptor RAM had over 1.7 ns of setup at their inputs and
   0.30 ns on their read paths, so their clock can come earlier. The clock
   stage now hangs the frame-store branch on its own tap, aimed at 0.9 ns
   ahead of the register mean, and keeps the owner branch at 0.6 ns, where
   the inputs had 0.32 ns of setup (``frame_advance_target``). The SRAM class
   fell to 421 cells and the hold cells to 1.46%.
2. **Pins of the chip database.** The first whole sign-off failed ``frozen``:
   416 pins had moved, by up to 14 um, because the pin placer spreads each
   group by the netlist. The floorplan now places every signal pin from
   ``flow/fcrx_133/pins.tcl``, which ``scripts/pin_placement.py`` writes from
   the chip database's DEF (``make grade-pins`` writes it again and compares).
   With the new placement the hold cells rose to 2.40%: the repair on the
   global routes inserted 2,040 buffers, against 791 before.
3. **No hold repair on the global routes.** On the global routes the flow
   read setup -1.885 ns and hold -0.411 ns, and the core tree's mean 0.108 ns
   later than on the routed wires, with some leaves up to 0.5 ns late. One
   path that the repair padded, ``u_xlookup.link[91]`` to
   ``u_rob.held_words[217]``, has 16 hold buffers and ends 0.734 ns clear of
   hold at the fast corner once routed. With the repair left out
   (``global_route_hold``), the routed wires showed 15 endpoints under zero,
   the worst at -0.032 ns, which the routed repair met. Hold cells fell to
   1.12% before the spare cells and 1.09% after.

.. list-table:: Grade runs (flow's slack on the routed wires, sign-off where run)
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - Hold cells
   * - first layout
     - +0.055 (sign-off +0.124)
     - +0.082 (sign-off +0.081)
     - 2.01%
   * - frame-store advance
     - +0.060 (sign-off +0.100)
     - +0.081 (sign-off +0.081)
     - 1.46%
   * - chip database's pins
     - +0.032
     - +0.089
     - 2.40%
   * - no hold repair on global routes
     - +0.072 (sign-off +0.128)
     - +0.071 (sign-off +0.070)
     - 1.12%

The spare stage then ran on the routed database with the chip database's mix.
Its first plan on the first layout added 39 clusters at one place, with cells
up to 550 um from their centre, so the plan now leaves a cell to the nearest
cluster where its roomy place already took a cluster for reach (the chip
database's plan is unchanged). The final database has 106 clusters, 2,438
spares and 956 tie cells (2.69% of the cell area), 3 cells beyond 150 um of a
centre (worst 201 um, in the column channel), and the stage moved no cell and
changed setup by -0.003 ns.

Against the chip database
-------------------------

Figures of sign-off, for the chip database from run r13 and for the grade
from the sign-off of this release. Slack in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Chip database, 115 MHz (r13)
     - Grade, 133 MHz
   * - setup, func, slow / typical / fast
     - +0.219 / +2.351 / +2.961
     - +0.128 / +1.653 / +2.316
   * - hold, func, slow / typical / fast
     - +0.202 / +0.123 / +0.064
     - +0.277 / +0.153 / +0.070
   * - setup, shift, slow / typical / fast
     - +19.338 / +22.982 / +24.961
     - +20.543 / +23.706 / +25.478
   * - hold, shift, slow / typical / fast
     - +0.202 / +0.123 / +0.065
     - +0.272 / +0.168 / +0.076
   * - minimum period of ``clk_core``, slow view
     - 8.595 ns
     - 7.431 ns
   * - cells at synthesis (sign-off's count)
     - 62,960
     - 63,670
   * - placed cells
     - 82,427
     - 82,666
   * - cell area
     - 1,475,501 um2
     - 1,489,514 um2
   * - utilization
     - 56.8%
     - 57.1%
   * - power on the workload, typical corner
     - 87.08 mW
     - 93.93 mW
   * - hold cells (own check)
     - 1.77%
     - 1.09%
   * - spare cells
     - 101 clusters, 2,323 + 915 ties
     - 106 clusters, 2,438 + 956 ties

The grade's power is taken from its own bench at 7.5 ns. The clock tree's
share rose from 15.6 to 17.3 mW.

Sign-off
--------

The first whole sign-off of the final grade, before its rows were in
``signoff/pending`` and its figures in ``runs/signoff.csv``, gave (excerpt)::

   PASS  frozen       4 of 4 items passed, 301 s
   ERROR coverage     1 of 2 items passed, 457 s
   PASS  slack        42 of 42 items passed, 569 s
   PASS  power        5 of 5 items passed, 926 s
   PASS  equiv        6 of 6 items passed, 1093 s
   FAIL  bench        16 of 17 items passed, 1176 s
   PASS  lvs          11 of 11 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  crossings    9 of 9 items passed, 1302 s
   ERROR mutants      0 of 1 items passed, 1316 s
   FAIL  gatesim      22 of 24 items passed, 1337 s
   PASS  ir           2 of 2 items passed, 1388 s
   SIGNOFF FAIL fcrx_133 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels, faults

With the rows in ``signoff/pending``, the recording run of commit ffaf39f
gave::

   OPEN  coverage     1 of 2 items passed, 862 s
   OPEN  bench        16 of 17 items passed, 865 s
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fcrx_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Every layout, timing and logic check passes. The bench, gate-level, coverage
and mutant checks fail on one run, the locked bench's ``park``. It requires
port 0 to lose frames when the drain acknowledge comes 9.0 us after the parked
SOF, which is a check that the 7.3 us deadline of the 115 MHz block is tight.
At 7.5 ns the fabric stream drains the parked ring sooner, and the port loses
nothing at 9.0 us::

   BENCH acknowledge after 7.0 us: 0 frames lost on port 0
   BENCH acknowledge after 9.0 us: 0 frames lost on port 0
   ERROR 157712.857 ns (core cycle 21028): port 0 lost nothing with the acknowledge 9.0 us after the parked SOF
   BENCH acknowledge after 12.0 us: 2 frames lost on port 0
   BENCH acknowledge after 20.0 us: 5 frames lost on port 0

The grade's deadline is 7.6 us (specification, 133 MHz grade), and the port
loses nothing at or before it. The bench is locked, so the run can not be
given the grade's deadline. Coverage and the mutant draw need every run to
pass, so neither was measured on the grade, and the gate-level runs fail on
the same run alone. The five rows stand in ``signoff/pending`` without
``tool:``. Every other run, the twelfth with the interface cases included,
passes at 7.5 ns, with a steering latency of 8 cycles and frame intervals of
2.0 cycles.

Own checks on the final database: no banned cell, hold cells 1.09%, the
four-state reset run (1,739 core cycles, 0 unknown samples) and the scan shift
of all eight chains (3,762 shift cycles, 0 mismatches) pass.

Extra DRC rules
---------------

``signoff run --only drc`` ran once on the grade's final GDS with a scratch copy
of the configuration that differs only in ``extra_rules = true``, with six jobs,
so the deck ran in six parts. It found no marker::

   PASS  drc          3 of 3 items passed, 3143 s
           note: density was not checked

Release sign-off
----------------

``signoff run signoff/fcrx_133.toml --release``, which allows no open row, ran
once on the grade's database of the working build. It failed on the four open
checks alone, and ``record`` compared 23 figures with ``runs/signoff.csv``::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL fcrx_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

It ran beside the clean-checkout build, whose sign-offs of the earlier
databases it overlapped for about 40 minutes.

Clean checkout
--------------

A clean checkout of bd1bc91, with an empty home folder and ``build/``, ran ``make -k
signoff`` with every hand-off view, compare, picture and ``make grade-pins`` in
143 minutes::

   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_retire (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_eco_spare (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fcrx_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

The synthesized and final netlists, DEFs, spare plan and list, and every
hand-off view of the four earlier databases are byte-identical to release
1.3's clean build (57 files). Their GDS files and GDS views differ only in the
dates of the library and cell headers. The grade's netlists, DEFs, spare list
and views equal the working build's. The pin list that ``make grade-pins``
writes from the clean build's chip database equals the committed one, and
the grade's pins and abstract equal the chip database's but for the antenna
areas. The mutant rows of the four earlier databases were tried again with
``signoff`` 1.6d, with the same five survivors. ``make ci`` passed on a fresh
clone of the same commit in 17 minutes, beside the clean build.

What failed or was not checked
------------------------------

- The grade is not signed off: the park run and its four consequences are
  open, and no mutant was drawn on the grade. A ``--only mutants`` run of a
  scratch configuration with the same RTL and bench at 8.695 ns, where the
  park run passes, caught 25 of 30 with the five survivors of the chip
  database's row (``fcrx_migrate.sv:68``, ``fcrx_sram_512x32.sv:37``,
  ``fcrx_sched.sv:586``, ``fcrx_rob.sv:384`` and ``fcrx_rob.sv:271``), so the
  interface cases catch none of them.
- The density rules were not run.
- The grade's hold repair leaves out the global routes because of what they
  showed on this layout. The block's flow keeps that repair.
