r17: five RTL faults mended, new layout of the chip database (release 1.7)
==========================================================================

.. image:: r17_layout.png
   :width: 640

The release 1.7 database ``fcrx_fix`` after its spare-cell stage, commit
315917b.

Five faults were found in the release 1.3 RTL, which the chip database, the
133 MHz grade and the low-power revision all carry. Four show in simulation
of both RTLs with the same outputs. The fifth is a timing window of the
register port. We mended all five in one RTL patch (``eco/fix/rtl.patch``)
and laid the chip database out again rather than patching its netlist, since
the mends touch a reset structure, a queue depth and list state in about 400
lines. The grade and the revision take the same patch and were laid out
again too.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - 1, a frame leaves with another frame's reason code or length
     - In the list update of ``fcrx_rob.sv`` the known-completion flags and
       read-ahead fields could describe another item. A descriptor read
       return skipped the reason whenever a known flag was set, the second
       item's known flag survived its move to the head, and the pop branch
       for a read-ahead in flight copied the second item's fields with none
       in flight.
     - The return takes its own reason unless the item's completion gave a
       CRC error. Every new read clears the reason and known flags of the
       item it reads. The second item's known flag clears at its move, and
       the pop copies the read-ahead fields only with a read-ahead in flight.
   * - 2, a park list spliced in the grant cycle of its queue is lost
     - The pop decides at the grant whether to read the next descriptor.
       A splice in that cycle left a new second item with no loaded
       descriptor and no read-ahead, and the queue stopped.
     - A splice onto a list of one or two items fills the read-ahead from
       flops, as a frame link already did.
   * - 3, port 1's write queue overflows
     - Port 0 takes the bank of port 1's oldest word in several cycles
       close together. Port 1 writes later words instead but pops in order,
       and its four words filled.
     - The queues hold eight words. Port 0 keeps the bank priority.
   * - 4, a MAC reset creates an entry for a key never received
     - The MAC reset cleared the FIFO entries and write pointer at once,
       but the reader learned of it two core edges later and read cleared
       words as frame words.
     - The MAC reset reaches the reader through a reset synchronizer in the
       core clock, so the reader stops at once. The entries keep their
       words, and only the core reset clears them.
   * - 5, register fields cleared by the other side's reset
     - ``rst_reg_n`` cleared the request fields while the core could still
       start on them, and ``rst_core_n`` cleared the result while the
       register side could still capture it.
     - The fields load only as the request rises and only the core reset
       clears them. The register reset reaches the core through a reset
       synchronizer that clears the core's copy of the request and the
       result. The core reset leaves the result.

Five assertions in the RTL hold the new rules (an unloaded head and a
pending read-ahead always have their read in flight, the second item's known
flag belongs to it, the request fields stay still while the core sees the
request, and the result while the register side sees the acknowledge), and a
third in the FIFO holds the reader shut while the writer is in reset.

Cases
-----

The cases are in the twelfth run (``retire_alloc_fix``, and
``retire_alloc_interface_wait_fix`` in the grade), from
``eco/fix/bench.patch``. ``make fix-before`` runs them on release 1.3 and on
the mended RTL, with a checker of the register port bound into both
(``tests/fix/fcrx_regs_hold_check.sv``)::

   fix-before: fault 1, reason code: 1 lines on release 1.3
   fix-before: fault 1, length: 1 lines on release 1.3
   fix-before: fault 2, splice onto one item: 2 lines on release 1.3
   fix-before: fault 2, splice onto two items: 2 lines on release 1.3
   fix-before: fault 3, write queue: 1 lines on release 1.3
   fix-before: fault 4, MAC reset in a header: 10 lines on release 1.3
   fix-before: fault 5, register reset against the request fields: 6 lines on release 1.3
   fix-before: every fault shows on release 1.3, and the mended RTL passes with the checker bound in

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - What it does
     - Release 1.3
   * - list reason
     - the reason pattern of fault 1, 8 phases of the clocks and 3
       spacings, each frame's queue and reason checked
     - 15 of 24 steps wrong (a 14-word frame leaves as 15/3, not 15/2)
   * - list length
     - a 23-word miss completing while its read-ahead is pending, then
       granted with none in flight
     - 3 of 15 steps, a 3-word frame leaves with 180 bytes
   * - splice in the grant cycle, one and two frames
     - a migration's park list spliced onto queue 2 or 6 as its head is
       granted, with the descriptor RAM busy
     - 2 of 12 steps each, the queue and then the port stop
   * - writers with no gap
     - both ports send 3- to 12-word frames with no gap, 70% of six words,
       for 2 x 20 us, every word checked
     - ``write_queue_room`` fires, a word is lost with assertions off
   * - MAC reset in an FCP_CMND header
     - ``rst_mac_n`` low for 30 ns, 29 to 36 ns after the SOF edge, at 4
       phases
     - 10 of 16 placements allocate and retire an entry of OX_ID 0
   * - register reset at the start of a retire
     - ``rst_reg_n`` at 11 placements around the core edge that starts the
       access
     - passes, the bound checker fires in 6 placements
   * - core reset while a read answer crosses
     - ``rst_core_n`` at 20 offsets after the request
     - passes

The result half of fault 5 does not show in zero-delay simulation, because
the result and the register side's copy of the acknowledge clear in the same
time step. Its mend rests on the assertion and on reasoning.

Write queue depth
-----------------

Port 1's queue overflowed in 54 of 400 runs of 50 us of the writers case at
seeds 1 to 200 and both core clocks on release 1.3. A scratch copy of the
bench ran only that case for 50 us per seed, with a monitor of each queue's
peak bound into the reorder buffer (``tests/fix/fcrx_write_queue_peak.sv``).
These runs were made from a scratch script and are not rebuilt by ``make``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - runs
     - overflows
     - peak of port 1
   * - release 1.3, four words
     - 400
     - 54
     - over 4
   * - fuller writer first, six words
     - 600
     - 0
     - 4
   * - port 0 first, seven words
     - 600
     - 0
     - 5
   * - port 0 first, eight words (release 1.7)
     - 3,000
     - 0
     - 5 (port 0: 2)

A second attempt at the mend kept the fuller writer first with its order in a
register and five words. Directed runs at both clocks and with the MAC clock
100 ppm off held each queue at four words at most. Bounded formal checks of
the two writers and parsers from reset (SymbiYosys) found no overflow up to
cycle 26 at 115 MHz and 27 at 133 MHz, and found one at cycle 19 for port 0
first with five words. Unbounded proofs did not finish in 20 to 40 minutes
an attempt. Its synthesis estimate lost 0.2 to 0.7 ns on the write-queue
paths.

The fuller writer first held the queue lower, but it coincided with a grade
layout that reached -2.60 ns at global route and -0.80 ns routed, against
-0.88 and +0.056 ns without it, on paths into the scheduler's staging
words. Eight words with port 0 first leave the bank
arbitration as it was. The depth rests on the measurement, not on a proof.

Layouts
-------

Each layout runs the block's own flow on the late kit's views with the frozen
pins, and the spare stage of release 1.3 on its routed database. The
release 1.7 database takes the settings of the grade (``global_route_hold
0``, frame channel advance 0.9 ns), which a layout of the release 1.3 RTL in
the same flow had closed at +0.122 ns setup and +0.063 ns hold in sign-off's
timing. Figures of the flow (setup and hold at fast, in ns, and global-route
overflow), for the layouts kept:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - after the tree
     - global route
     - routed
     - overflow
   * - release 1.7 database
     - +0.773, +0.100
     - +0.553, -0.063
     - +0.258, +0.046
     - 5,100
   * - 133 MHz grade
     - +0.383, +0.100
     - -0.527, -0.344
     - +0.062, +0.087
     - 9,000
   * - low-power revision
     - +0.864, +0.100
     - +0.015, -0.263
     - +0.152, +0.048
     - 6,905

Every layout routed with no router marker and no antenna violation. The
spare stages placed 120, 118 and 114 clusters (2,760, 2,714 and 2,622
spares with 1,087, 1,069 and 1,021 tie cells, 2.89%, 2.82% and 2.76% of the
cell area). Hold cells take 0.68%, 0.74% and 1.51% of the cell area, banned
cells none, and the delivered netlists of the database and the revision are
proved equal to their RTL (``make fix-equivalence lp-equivalence``). The
four-state reset run and the scan shift pass on all three.

Sign-off
--------

``signoff run signoff/fcrx_fix.toml --record`` on the release 1.7 database,
in the working build of commit 315917b, with the CI run and other jobs
beside it::

   PASS  lvs          11 of 11 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 2542 s
   FAIL  parasitics   0 of 3 items passed, 2619 s
           fail slow_1p08V_125C: 1 of 86038 loaded nets have no or partial parasitics (unrouted or open?): spare_c093_low_8
   PASS  slack        42 of 42 items passed, 2626 s
   PASS  ir           2 of 2 items passed, 2856 s
   FAIL  mutants      1 of 2 items passed, 3341 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
   SIGNOFF FAIL fcrx_fix (not signed off): 28 passed; failed: mutants, parasitics; not applicable: rebuilt, levels, faults, record

Setup is +0.354 ns and hold +0.046 ns at the fast corner (+19.17 and
+0.069 ns in shift mode), the IR drop 0.105%, and the workload draws
92.06 mW (87.08 mW for the spare-cell database, 42.44 against 39.05 mW in
flops). Coverage is 99.77% of lines and 97.56% of branches.

The general draw's five survivors are those of release 1.3 at the same
places. The control draw passes (19 of 20). Its survivor loads the register
port's request fields in every cycle, which no host that keeps the
handshake can see. Both failing items are listed in ``signoff/pending`` as
faults of the command, and the run was not repeated with them listed.

The parasitics item names one spare tie net. Its SPEF joins the tie cell's
side and the loads' side by no resistor, while the routed wires in the DEF
form one piece through a Via2 at (2079.36, 1109.64) um, the router reported
no marker, and sign-off's LVS of the GDS passes. ``make fix-net-wires``
(``scripts/check_net_wires.py``) walks that net's wires in the DEF, finds
one piece, and fails on a small net cut in two
(``tests/cases/net_wires_cut.def``)::

   net wires: spare_c093_low_8: 16 wires, 8 vias, 1 piece(s), PASS
   net-wires-negative: the cut net failed as it must

The low-power revision in the same working build::

   PASS  parasitics   3 of 3 items passed, 1090 s
   PASS  slack        42 of 42 items passed, 1094 s
   PASS  power        5 of 5 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 2383 s
   SIGNOFF PASS fcrx_lp: 30 passed; not applicable: rebuilt, levels, faults, record

It draws 78.05 mW on the workload, 15.2% below the release 1.7 database
(31.40 against 42.44 mW in flops, 13.51 against 16.11 mW in the clock tree),
with setup +0.207 ns, hold +0.048 ns at the fast corner and an IR drop of
0.124%. Coverage is 99.78% of lines and 97.65% of branches, and the general
draw catches 26 of 30. The control draw catches 18 of 20. Its survivors are
the request-field mutant above and ``fcrx_rob.sv:508``, an inverted term of
the released flags' clock-gate enable, which opens the gate in more cycles
while the flags reload their own value, so no port can see it. Its port
traces equal the database's in all twelve runs at seed 1 (``make
lp-trace-ci`` in CI), and a copy with one beat held back differs.

The grade in the same working build::

   OPEN  mutants      1 of 2 items passed, 2225 s
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Setup is +0.112 ns at 7.5 ns and hold +0.088 ns at the fast corner, the IR
drop 0.084%, and the workload draws 101.73 mW. Coverage is 99.66% of lines
and 97.39% of branches. The general draw keeps the same five survivors (25
of 30, its ``tool:`` row), and the control draw catches 19 of 20.

CI (``make ci`` through ``.ci/run``, on a fresh clone of 0b2588f with an
empty home) passed in 42 minutes, beside the revision's sign-off and the
views of the database. An earlier run on 315917b stopped at the database's
floorplan check (utilization 55.61% against 53 +- 1%), which CI no longer
runs (see ``signoff/pending``).

``make handoff-compare-fix`` against the frozen views::

   handoff-compare: fcrx.pins equal, 420 signal pins
   handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
   handoff-compare: fcrx.lef differs in antenna areas on 420 pins, 4677 lines


What failed or was not checked
------------------------------

- The result half of fault 5 has no failing case in simulation.
- The write queue depth is measured, not proved, and a bounded formal check
  found port 0 first overflowing five words at cycle 19 from reset, so
  eight words are not shown to be enough.
- The first layout of the release 1.7 database failed the four-state reset
  check, because one scan chain ended on a frame-store read register,
  which follows the macro's unknown output. The stitcher now ends no chain
  on an SRAM read register, and the frozen, grade and revision layouts
  were laid out again with that rule.
- The low-power revision's port traces against the chip database were run
  at seed 1 only (``make lp-trace-ci``).
- The ECO databases of releases 1.0 to 1.3 were not rebuilt in this run.
- A trace seen while the cases were written showed one queue fed with
  header-only frames of one exchange on both ports popped once every four
  cycles. The specification gives one pop every two cycles for one busy
  list. This was not measured against a figure.
- The bench shows the first 40 errors of a run only, so in a run with many
  errors the later cases' messages can be hidden.
- Density rules were not run.
- The release 1.7 database's sign-off was not repeated with its two rows
  listed, so its last verdict is SIGNOFF FAIL.
- Its cells fill 55.61% of the frozen outline, against the specification's
  starting utilization of 53% +- 1% (``make fix-floorplan-check``, listed in
  ``signoff/pending``).
- The frozen layout was laid out again with the new stitching rule, for the
  drop-in checks, but its sign-off was not run in this release.
- The grade's and the revision's views and their compares with the
  database's (``make handoff-133 handoff-lp handoff-compare-133
  handoff-compare-lp grade-pins``), the power tables (``make lp-power``) and
  the stage power were not run.
- The kit's extra DRC rules were not run, and no clean checkout was built.
  Every figure comes from the working build.
