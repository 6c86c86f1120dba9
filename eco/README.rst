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
  updated rules and reads the parasitics at each corner with sign-off's spread. The
  fill is removed.
- In the first round every placed cell but the banned ones is locked. Each
  ``sg13g2_buf_1`` becomes ``sg13g2_buf_2`` and each ``sg13g2_inv_1`` becomes
  ``sg13g2_inv_2`` in place. These have the same pins and are one site wider, so they
  stay where the row has room. The delay cells are removed. Slew and load are repaired
  with a tenth of each limit in hand, hold is repaired to 0.1 ns with the banned cells
  barred, and setup is repaired if it misses.
- Resized and new cells are freed and legalized, and the other cells unlocked again.
  The nets of touched cells, of the removed delay cells and of every cell within 3 um of
  a touched cell lose their wires, the global route is updated incrementally and the
  detailed router routes them again.
- In the second round the new wires are extracted, and hold, slew and load are repaired
  once more in the same way, since the route moves wire capacitance. The fill then goes
  back with the masters it had.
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
  netlist. Its modes, macros, crossings, scan entries and decks come from
  ``signoff/fcrx_common.toml``, which the frozen configuration includes too.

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

The release figures come from the clean-checkout builds of runs r08 and r09,
which gave the same databases. In each, the
stage ran on the frozen database of run r07 in about 75 seconds on 4 threads, and
the whole sign-off then ran on the ECO database with ``signoff/fcrx_eco.toml``.
The figures of runs r05 and r06, before the RTL fix of commit 7c647a7, stand in
their records.

=====================================  ===============  ======================
Figure                                 Frozen (r07)     ECO (r07 to r09)
=====================================  ===============  ======================
Delay cells (sd1, sd2, sd3)            2,107, 571, 512  0
``sg13g2_buf_1``                       13,988           0
``sg13g2_inv_1``                       10,299           0
Cells resized, added, removed                           24,469, 4,762, 3,008
Hold cell area (limit 8%)              5.99%            6.18%
Setup, func, slow                      +0.606 ns        +0.382 ns
Hold, worst                            +0.111 ns        +0.044 ns
                                       (func, fast)     (shift, fast)
Static IR drop                         0.060%           0.068%
Power, workload, typical               84.9 mW          87.7 mW
Router and DRC violations              0, 0             0, 0
=====================================  ===============  ======================

- The delay cells carried most of the frozen design's shift-mode hold, so the
  second round repairs hold in shift mode too, with allowed cells only.
- Sign-off's ``frozen`` check passes: logic, ports, pin shapes, pin order and
  outline are those of the frozen design. Equivalence with the synthesized netlist
  and with the RTL, DRC and LVS pass. Every check passes but the general mutant draw,
  which is a property of the unchanged RTL and bench and stays open as in the frozen
  design.
- The kit's extra DRC rules found no marker on the ECO database's GDS (r09).
