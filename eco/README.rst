Late kit update ECO
===================

The foundry's late release of the kit bans five cells and makes the lower metals
slower. We take it as an ECO on the routed frozen design. The frozen RTL, constraints
and flow scripts stay as they are, so ``make`` still rebuilds the frozen database, and
the ECO is a stage that starts from that database and writes its own.

What the release changes
------------------------

``eco/kit_update.py`` applies the release to copies of the kit's views and writes them
to ``build/kit_update/``. Each copy says in its first lines that it was generated and
from which file. The kit itself is never edited.

=====================================  ==================================================
View                                   Change in the copy
=====================================  ==================================================
Liberty, slow, typical and fast        ``dont_use`` on every cell in ``banned_cells.txt``
Extraction rules                       coupling and fringe capacitance of Metal1 to
                                       Metal5 times 1.10, resistance and the upper
                                       layers as they were
Layer RC of the flow (``setRC.tcl``)   capacitance of Metal1 to Metal5 and of the
                                       average signal and clock wire times 1.10
=====================================  ==================================================

The banned cells are ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``.

- The banned cells keep their timing in the copies and are only marked, because the
  frozen netlist and synthesized netlist still hold them, and sign-off must read both
  when it compares them with the ECO netlist.
- The extraction rules are the kit's own set, which sign-off also uses for IHP. The flow
  platform ships an identical file. The copy keeps the kit's file name, because sign-off
  spreads the rules to its max and min RC corners by 12% only for a file of that name.

Applying the ECO
----------------

``make kit-update`` writes the copies and ``make eco`` runs ``eco/eco.tcl`` on the
frozen routed database (``ECO_START``, by default ``build/flow/6_final.odb``) into
``build/eco/``. Both are redone only when the content of an input changes. The stage
then does the following:

- It reads the updated Liberty at the slow and fast corners, extracts the start with the
  updated rules and reads the parasitics at each corner with sign-off's spread.
- It removes the fill and opens an incremental global route.
- Every placed cell but the banned ones is locked. Each ``sg13g2_buf_1`` becomes
  ``sg13g2_buf_2`` and each ``sg13g2_inv_1`` becomes ``sg13g2_inv_2`` in place. These
  have the same pins and are one site wider, so they stay where the row has room.
- The delay cells are removed, and hold is repaired again to 0.1 ns with the banned
  cells barred. Slew and capacitance are repaired first, and setup is repaired if it
  misses.
- Resized and new cells are freed, legalized and the other cells unlocked again.
- The nets of touched cells, of the removed delay cells and of every cell within 3 um of
  a touched cell lose their wires. The global route is updated, the detailed router
  routes them again and the fill goes back with the masters it had.
- It writes ``fcrx_eco.odb``, ``fcrx_eco.def``, ``fcrx_eco.v`` and ``fcrx_eco.rpt``,
  streams ``fcrx_eco.gds`` with the same script as the frozen GDS, and fails if a
  banned cell or a router violation remains, or a macro, pin or the die outline has
  changed.

Checking it
-----------

``make eco-signoff`` runs our two checks and then sign-off with
``signoff/fcrx_eco.toml``:

- ``scripts/check_banned_cells.py`` fails on any instance of a banned cell in the ECO
  DEF. It fails on ``tests/cases/banned_cells_bad.def`` (three banned instances), which
  ``make eco-check-cases`` confirms on every sign-off run.
- ``scripts/check_hold_area.py`` holds the hold cells to 8% of the cell area.
- The sign-off configuration includes the locked limits, so every target of the
  frozen design applies unchanged. Its corners take the updated Liberty and extraction
  rules. Its ``[frozen]`` table compares the ECO with the frozen DEF and keeps the
  logic, ports, pin shapes, pin order and outline. Placement is not kept, because a
  cell that grows may move. Equivalence is proved against the frozen synthesized
  netlist. Its modes, macros, crossings and scan entries repeat those of
  ``signoff/fcrx.toml``, which it cannot include because both name their own files, so
  a change there must be made here too.

Hold risk
---------

The frozen hold fixes may use the delay cells, which the release bans. At the slow
corner and a light load, ``sg13g2_dlygate4sd3_1`` gives 0.58 ns and ``sg13g2_buf_2``
0.13 ns, so each large delay cell that is removed comes back as a chain of four or five
buffers, with more area, more wire and more places to find in the rows. The release
also adds 10% to every wire's capacitance. That costs setup at the slow corner, and it
can move hold either way, since the clock wires slow down too. We keep the frozen hold
fixes few for this reason: the SRAM clocks are taken early from the tree and the hold
cells are held under 8% of the cell area. The hold-area check runs again on the ECO,
and hold slack at the fast corner is the figure to watch.

Status
------

The frozen flow does not yet write a routed database, so the stage has run on two
earlier databases of this design instead.

- The placed database ``build/flow/3_place.odb`` (``make eco ECO_START=...``). The start
  is not routed, so the stage skips extraction, repair and routing, and times with
  placement estimates and the updated layer RC.
- A routed copy of the same placement, made for this test by a global and a detailed
  route without a clock tree (clean after a second detailed route). The stage ran its
  whole routed path on it. The clocks were propagated over their unbuffered nets, so
  the timing and hold repair on this copy mean nothing, and its hold buffers and moves
  are far beyond what a frozen design with a tree will need.

==================================  =============  =====================
Figure                              Placed start   Routed test start
==================================  =============  =====================
``sg13g2_buf_1`` before, after      10,359, 0      10,359, 0
``sg13g2_inv_1`` before, after      14,224, 0      14,224, 0
Delay cells before, after           0, 0           0, 0
Cells added (hold and repair)       0              19,511
Nets routed again                                  89,957
Router violations after the ECO                    0
Antenna violations after the ECO                   0
Average and largest move            0.2, 18.9 um   23.6, 310.9 um
Sign-off ``frozen`` check                          pass (5 of 5 items)
Hold cell area (limit 8%)           0%             12.2%, fails
==================================  =============  =====================

Not yet run or not yet done:

- The stage on the real frozen database, with its clock tree, hold fixes and fill.
  Removing delay cells, and putting fill back, have not been exercised on this design.
- ``make eco-signoff`` as a whole. Of sign-off, only ``frozen`` has run, on the routed
  test start.
