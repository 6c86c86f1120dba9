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
  updated rules and the technology LEF's via resistance, and reads the parasitics at
  each corner with sign-off's spread. Timing takes sign-off's 5% on-chip variation.
  The fill is removed.
- In the first round every placed cell but the banned ones is locked. Each
  ``sg13g2_buf_1`` becomes ``sg13g2_buf_2`` and each ``sg13g2_inv_1`` becomes
  ``sg13g2_inv_2`` in place. These have the same pins and are one site wider, so they
  stay where the row has room. The delay cells are removed. Slew and load are repaired
  with a tenth of each limit in hand, hold is repaired to 0.03 ns with the banned cells
  barred, and setup is repaired if it misses. 0.03 ns is the frozen flow's margin on
  routed wires, where its hold slack came within 0.03 ns of sign-off's at every
  endpoint (run r11).
- Resized and new cells are freed and legalized, and the other cells unlocked again.
  The nets of touched cells, of the removed delay cells and of every cell within 3 um of
  a touched cell lose their wires, the global route is updated incrementally and the
  detailed router routes them again.
- In the second round the new wires are extracted, and hold, slew and load are repaired
  once more in the same way, since the route moves wire capacitance, and hold again in
  shift mode. The fill then goes back with the masters it had.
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
- ``scripts/check_hold_area.py`` holds the hold cells to 2% of the cell area, the
  target of release 1.1 (the requirement is 8%).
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
cells are held under 2% of the cell area. The hold-area check runs again on the ECO,
and hold slack at the fast corner is the figure to watch.

Status
------

The figures of release 1.1 come from run r11. The stage ran on the frozen
database of that run in about 7 minutes on 4 threads, and the whole sign-off
then ran on the ECO database with ``signoff/fcrx_eco.toml``. Release 1.0's
figures (runs r07 to r09) are given beside them.

=====================================  ===============  ===============  ==============
Figure                                 Frozen (r11)     ECO (r11)        ECO (r09)
=====================================  ===============  ===============  ==============
Delay cells (sd1, sd2, sd3)            238, 216, 169    0                0
``sg13g2_buf_1``                       9,211            0                0
``sg13g2_inv_1``                       10,259           0                0
Hold cells, share of cell area         1.16%            1.83%            6.18%
Setup, func, slow                      +0.818 ns        +0.433 ns        +0.382 ns
Hold, worst                            +0.100 ns        +0.064 ns        +0.044 ns
Static IR drop                         0.060%           0.063%           0.068%
Power, workload, typical               84.6 mW          87.0 mW          87.7 mW
Router and DRC violations              0, 0             0, 0             0, 0
=====================================  ===============  ===============  ==============

- The frozen layout's worst hold, and the ECO's, is at an SRAM data pin
  (``A_DIN``) at the fast corner, equal in both modes to 0.001 ns.
- The stage replaced 20,093 banned instances: 19,568 buffers and inverters
  took the next drive in place and 525 delay cells were removed. Hold was
  repaired again with 1,913 buffers in the two rounds.
- Sign-off's ``frozen`` check passes: logic, ports, pin shapes, pin order and
  outline are those of the frozen design. Equivalence with the synthesized netlist
  and with the RTL, DRC and LVS pass. Every check passes but the general mutant draw,
  which is a property of the unchanged RTL and bench and stays open as in the frozen
  design.
- The kit's extra DRC rules were run on release 1.0's ECO GDS (r09) and not on
  this one.

Retire ECO
==========

Release 1.2 fixes three faults of the automatic retire path as a functional ECO of the
late-kit database (``build/eco/fcrx_eco.odb``), which the chip takes. The frozen RTL,
bench, constraints and scripts stay as they are, so ``make`` still rebuilds the frozen
and late-kit databases of release 1.1, and the fix lives in two patches:

- ``eco/retire/rtl.patch`` changes ``fcrx.sv``, ``fcrx_xlookup.sv`` and ``fcrx_rob.sv``.
  The specification gives the rules that it adds (header hold for the retire queue,
  cancel of queued and pending retires at a retire splice).
- ``eco/retire/bench.patch`` adds ``tb/bench_retire.svh`` and the runs
  ``retire_full``, ``retire_race``, ``retire_stale`` and ``retire`` (all three in
  turn). No existing check changes.

Steps
-----

``make eco-retire`` runs these steps, each redone only when the content of its inputs
changes:

#. The patches are applied to a copy of the sources in ``build/eco_retire/src/``, and
   ``build/eco_retire/design.json`` names the copy and adds the ``retire`` run.
#. The copy is synthesized with the frozen synthesis script into
   ``build/eco_retire/synth/``.
#. ``eco/retire/netlist_patch.py`` compares the new netlist with the frozen synthesized
   one at every flop input, clock-gate enable, SRAM input and output port, with the
   registers, SRAM outputs and ports of both cut and paired by name. Gate names of two
   synthesis runs do not match, and random simulation cannot see changes behind the
   40-bit key compares, so each endpoint is decided by SAT. The cones of the endpoints
   that changed are copied from the new netlist into the late-kit database's netlist.
   A copy stops at a net proved equal to one that the database already has. Banned
   masters take the next drive, and logic left without loads is removed. The result is
   ``patch.json`` and a patched netlist, ``patch.v``.
#. ``make eco-retire-equivalence`` proves ``patch.v`` equal to the patched RTL with
   ``scan_en`` held at 0.
#. ``eco/retire/eco_retire.tcl`` applies the patch to the routed database in three
   sessions (patch, repair, finish), each of which saves its database.

The layout stage works on the routed database like the late-kit ECO:

- **Patch.** Fill is removed and the patch applied: nets and cells are created, the
  changed endpoint pins move to their new cones, and the cells left without loads are
  deleted. The base has no spare cells, so this is an all-layer ECO. Each new cell is
  put at the mean of the pins that it connects, the new flop beside its reference, and
  only new cells are legalized while every start cell is locked. The new flop takes
  its reference's clock leaf, reset and scan enable nets, and is spliced into the
  chain just ahead of it, so the eight chains keep their ports. Setup is repaired on
  the placement estimate, the wires of every net whose pins changed are removed, and
  the global route is updated incrementally before the detailed router routes them.
- **Repair.** The new wires are extracted with the updated rules and the LEF's via
  resistance, and both modes are timed at the slow and fast corners with sign-off's
  OCV. Hold is repaired to 0.03 ns and setup where it misses, with the banned cells
  barred and every unchanged net held, and the repair cells are routed in the same way.
- **Finish.** Fill goes back, the chains are traced from each ``scan_out`` to its
  ``scan_in`` (the stage fails on a broken chain or a length it did not expect), and the
  database, DEF, netlist and GDS are written. The stage fails on a banned cell, a router
  or antenna marker, or a moved macro, pin or outline.

``make eco-retire-signoff`` runs the banned-cell and hold-area checks, the four-state
reset run and the scan shift on the new netlist (with the chain lengths that the stage
traced), and then sign-off with ``signoff/fcrx_eco_retire.toml``. That configuration
takes the locked limits and the updated kit views. Its design file is the generated
copy, so ``rtl``, ``bench``, ``gatesim``, coverage and mutants use the patched RTL
and bench, and ``equiv`` compares with the resynthesized netlist. Its ``[frozen]``
table keeps the ports, pin shapes, pin order and outline of the late-kit database.
``make eco-retire-picture`` draws the database with the added cells marked.

Status
------

The figures come from run r12, on the late-kit database of release 1.1, which
rebuilds unchanged. The stage took about 2 minutes on 4 threads, and the whole
sign-off with ``signoff/fcrx_eco_retire.toml`` then ran on the new database.

=====================================  ===================  ===================
Figure                                 Late-kit ECO (r11)   Retire ECO (r12)
=====================================  ===================  ===================
Cells added, removed, moved            (start)              613, 58, 0
Nets rerouted (sign-off's count)       (start)              1,459
Setup, func, slow                      +0.433 ns            +0.240 ns
Hold, worst (fast, both modes)         +0.064 ns            +0.064 ns
Hold cells, share of cell area         1.83%                1.82%
Static IR drop                         0.063%               0.063%
Power, workload, typical               87.0 mW              87.1 mW
Scan chain of ``scan_out[4]``          1,816 flops          1,817 flops
Router and DRC violations              0, 0                 0, 0
=====================================  ===================  ===================

- Sign-off's ``frozen`` check passes with the ports, pin shapes, pin order and
  outline of the late-kit database. ``equiv`` passes against the resynthesized
  patched netlist and ``rtl`` against the patched RTL. Every check passes but
  the general mutant draw, which catches 25 of 30 on the patched RTL and bench,
  the same survivors as before.
- The worst setup path is a changed one, into the new flop, through two copied
  cells at synthesis size on long wires, which the repair buffered but did not
  resize.
