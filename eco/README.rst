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
- Sign-off counts 1,459 nets rerouted against the stage's 1,040. The stage counts
  the nets whose wires it took out itself: 613 new nets and 427 start nets whose pins
  changed. ``eco/rerouted_nets.py`` finds the same 1,459 nets with different wiring
  between the two DEFs. The other 419 are 58 nets that the patch deleted with their
  cells, and 361 start nets whose pins did not change but whose wires the detailed
  router moved around the new wires, 360 of them within 20 um of a new wire. A rerun
  of the patch step that wrote a DEF after each command showed no change from the
  incremental global route, the antenna repair or the repair step.

Spare cells
===========

The retire ECO database gets 101 clusters of spare cells, so that a later fix can be
made in the metal and via layers alone. Each cluster holds 20 small gates, a mux, one
scan flop and one clock gate, all with their inputs tied low and their outputs open.
The spares take sites that fill held. No cell of the retire ECO database moves, changes
size or goes, and its logic stays as it is.

Mix
---

The mix follows what the retire ECO needed. It added 613 cells to the late-kit
database (``build/eco_retire/added_cells.txt``): a patch of 436 gates and one register,
and 176 buffers and inverters from its repair. We count the 612 gates by the spare that
would stand in for each of them in a metal fix. A wider gate is built from the 2-input
spares.

=========  ===========================================  =====  =====  ====================================
Spare      Retire ECO cells it stands for               Cells  Share  Per cluster
=========  ===========================================  =====  =====  ====================================
INV        inv_2, inv_4, inv_8, inv_16                  148    24.2%  4 ``sg13g2_inv_2``, 1 ``sg13g2_inv_4``
BUF        buf_2, buf_4, buf_8                          125    20.4%  3 ``sg13g2_buf_2``, 1 ``sg13g2_buf_4``
AOI21      a21oi, a22oi, a221oi, a21o                   104    17.0%  3 ``sg13g2_a21oi_1``
XOR2       xor2, xnor2                                  98     16.0%  3 ``sg13g2_xor2_1``
NAND2      nand2, nand2b, nand3, nand3b, nand4, and4    84     13.7%  3 ``sg13g2_nand2_1``
NOR2       nor2, nor2b, nor3, nor4, or2, or4            36     5.9%   1 ``sg13g2_nor2_1``
OAI21      o21ai                                        17     2.8%   1 ``sg13g2_o21ai_1``
MUX2       none                                         0      0      1 ``sg13g2_mux2_1``
=========  ===========================================  =====  =====  ====================================

- Each kind gets its share of 20 gates, rounded, and at least one. We keep one mux
  although the retire ECO used none, because a fix that selects between an old and a
  new value needs one, and it costs 18 um2.
- The late kit bans ``sg13g2_buf_1`` and ``sg13g2_inv_1`` (``eco/banned_cells.txt``).
  119 of the 148 inverters and 107 of the 125 buffers that the ECO added were of the
  smallest drive left (``_2``), so each cluster has one ``_4`` of each beside them. The
  other gates take their ``_1`` drive.
- The retire ECO added one register, ``u_xlookup.retire_hold``, of the design's scan
  flop with asynchronous reset (``sg13g2_sdfrbpq_1``), and no clock gate. Each cluster
  has one such flop. The design gates its register banks with 89 ``sg13g2_slgcp_1``
  (40 in the ports, 33 in the register port, 13 in the reorder buffer, 3 in the lookup),
  so each cluster also has one, for a fix that adds an enabled register.

A cluster is 303.0 um2 of spares and 8 to 10 tie cells (58 um2 to 73 um2).

Spacing
-------

Every standard cell should lie within 150 um of a cluster centre, the mean of the
cluster's cells. The retire ECO's legalization put its farthest new cell 158 um from
the mean of its pins, and that ECO still met timing, so a spare at 150 um costs no more
wire than that ECO took. The registers and clock gates of ``u_xlookup`` (with
``u_migrate`` inside it) and ``u_rob``, found by their instance names, must lie within
130 um. That is 1.33 times the density of clusters, because the retire fix changed
those units and their cones span the die between the reorder buffer, the lookup and
the owner SRAMs.

The rows are 43% full on average (1,438,257 um2 of cells in 3,317,734 um2 of rows
outside the keep-out), but beside the strips' pin edges some 50 um squares have less
than 20% free. The plan therefore puts a centre only where these hold:

- a 60 um square holds 1.5 times a cluster's area in free sites;
- a free run of 16.8 um, the flop's width, lies within 30 um.

No spare goes onto a placement blockage (the keep-out, the slot beside bank 1 and the
soft blockages of the column channel), into a macro's 10 um halo, or within 30 um of
a signal pin.

``eco/spare/plan.py`` chooses the centres on a 10 um raster. It takes them greedily,
each where it reaches the most cells not yet reached, on reaches 6 um short of the aim.
Each centre then moves towards the cell that it reaches worst, and a centre is dropped
where the others still reach every cell. Packing moves a centre to the mean of its
cells, so a cell left beyond its reach gets a cluster of its own. The greedy pass gave
99 centres, the moves 97, and packing added 4.

A cell left beyond reach gets its cluster at the roomy place nearest to it. Where that
place already holds a cluster added for reach, a second one would only spread over the
sites around it, so the cell is left to the nearest cluster and the reach report shows
it. On the 133 MHz grade's first routed database the plan without this rule added 39
clusters at one place, with cells up to 550 um from their centre. With it that database
got 103 clusters, 4 of them added for reach, and the grade's final database gets 106, 2
of them added for reach. The chip database's plan is unchanged.

Each spare takes the free site nearest its centre within 40 um, largest cells first,
on the row's site grid and in the row's orientation. Each start wire or via on Metal2
over a spare's footprint counts as 20 um of distance, because the router must move
that wire to reach the spare's pins. With the cost, 185 start nets were jogged by the
route. Without it, 832 were.

Ties
----

Every input of a spare is tied to an ``sg13g2_tielo`` of its own cluster, placed beside
the cells that it drives, with at most six inputs on one tie cell (915 in all). Outputs
stay open.
Each pin is tied low for these reasons:

- ``RESET_B`` low holds the flop in reset with Q at 0, and ``CLK`` low means no clock
  reaches it. The clock tree keeps exactly its sinks and loads, and the flop draws no
  clock power.
- ``CLK``, ``GATE`` and ``SCE`` of the clock gate low keep ``GCLK`` low.
- ``D``, ``SCD`` and ``SCE`` of the flop and every gate input low make every spare
  output a constant, so no spare switches. No spare joins a scan chain.

A fix that uses a spare flop must connect ``RESET_B`` to its domain's reset, ``CLK`` to a
leaf of its clock and ``SCE`` to ``scan_en``, and stitch the flop into a chain.

Steps
-----

``make eco-spare`` runs these steps on the routed retire ECO database
(``ECO_SPARE_START``), each redone only when the content of its inputs changes:

#. ``eco/spare/plan.py`` reads the start's DEF and writes ``spare_plan.tsv``: the
   clusters, each spare's master, site and orientation, and the tie of each input.
#. The start session times the start database in both modes at the slow and fast
   corners and takes its power at the typical corner.
#. The spares session checks every planned site against the rows, the blockages, the
   halos, the pin clearance and the start cells, and refuses the plan if one fails. It
   removes only the fill under each spare, creates the spares and tie cells ``LOCKED``,
   makes the tie nets and connects the supplies. The global route is updated
   incrementally and the detailed router routes the new nets. No legalization runs.
#. The finish session puts fill back into the gaps under new names
   (``FILLER_SPARE_*``), measures the figures below and writes ``fcrx_eco_spare.odb``,
   ``.def``, ``.v``, ``.gds`` and ``.rpt``. It fails on a start cell moved, resized or
   removed, on fill removed where no spare stands, on a spare over a blockage or halo,
   on a tie net without wire, and on a router marker or antenna violation.

``make eco-spare-list`` writes ``spare_cells.csv`` (instance, master, lower left corner in
um, orientation, cluster) and ``spare_clusters.csv`` (cluster, centre, cells, tie cells)
from the final DEF. ``make eco-spare-picture`` draws ``fcrx_eco_spare.png`` with each
cluster and its 150 um ring. ``make eco-spare-checks`` runs the banned-cell and
hold-area checks, the four-state reset run and the scan shift on the new netlist.

Status
------

The figures come from run r13, on the retire ECO database of release 1.2, which
rebuilds unchanged. The stage took about 3 minutes on 4 threads and gives the same
DEF and netlist on 8.

=============================================  ======================  ======================
Figure                                         Retire ECO (start)      With spares
=============================================  ======================  ======================
Clusters, spare cells, tie cells               (start)                 101, 2,323, 915
Cells removed, moved, resized                  (start)                 4,530 fill only, 0, 0
Spare area, share of the start's cell area     (start)                 37,244 um2, 2.59%
Worst distance of a cell to a cluster centre   (start)                 214.5 um (7 cells over 150 um)
Worst distance of a unit register              (start)                 202.9 um (2 over 130 um)
Nets routed                                    (start)                 915 tie nets, 185 start nets jogged
Setup, func, slow (stage, sign-off)            +0.121, +0.240 ns       +0.100, +0.219 ns
Hold, func, fast (stage, sign-off)             +0.065, +0.064 ns       +0.066, +0.064 ns
Setup, shift, slow (stage, sign-off)           +19.265, +19.340 ns     +19.263, +19.338 ns
Hold, shift, fast (stage, sign-off)            +0.065, +0.064 ns       +0.066, +0.065 ns
Spare power, typical                           (start)                 0.463 uW, all leakage
Power, workload, typical (sign-off)            87.06 mW                87.08 mW
Static IR drop (sign-off)                      0.063%                  0.063%
Router markers, antenna violations             0, 0                    0, 0
=============================================  ======================  ======================

- The 7 cells beyond 150 um stand in the column channel between the strips, at
  x 1,214 um to 1,267 um and y 945 um to 1,005 um, inside its soft blockage. Two of them
  are the lookup's clock gates ``u_link_gate`` and ``u_stage1_gate``. No free site
  outside the blockages lies within 150 um of them.
- The worst setup path, from ``u_xlookup.u_migrate.request[1]`` into
  ``u_xlookup.retire_hold``, lost 0.021 ns in the stage and in sign-off. Its wires are
  unchanged, but two of its nets (``net29116`` and ``eco_retire_n376``, near x 1,230 um
  and y 1,200 um) gained 1.1 fF to 1.6 fF of coupling to new tie wires beside them.
- Most of the 185 start nets that the router touched moved by one track around a new
  pin. Their wire grew by 93.5 um in all, at most 11.4 um on one net. The stage lists
  them in ``changed_nets.txt``.
- The vectorless power of the whole block at the typical corner rose from 153.110 mW
  to 153.160 mW, and its leakage by the spares' 0.46 uW.
- Sign-off's ``logic`` group passes with ``[frozen]`` keeping ports, pins, pin order,
  outline, logic and placement and excepting ``spare_*``. ``equiv`` and ``rtl`` compare
  12,305 registers, as before, because the spares drive nothing. ``structure`` lists no
  constant output or unread input, since no spare output has a load. ``frozen``
  counts 3,238 cells added and none removed, resized or moved (fill is not counted).
- Sign-off's ``layout`` group passes: placement, grid, antenna, macros, routing
  (80,856 signal nets, no open, short or violation), power and IR.
- Sign-off counts 1,129 nets rerouted against the stage's 1,100. ``make
  eco-spare-nets`` (``eco/rerouted_nets.py``) finds the same 1,129 nets with different
  wiring: the 915 new tie nets, the 185 start nets of the stage's list, and 29 start
  nets that the detailed router moved around the new wires on its own, which the stage
  does not list because it did not take their wires out.
- Sign-off's ``timing`` group passes: corners, parasitics, slack, clocks, electrical,
  sdc, constrained and exceptions. The tree still has 12,314 clock pins, and no check
  counts the spare flops, whose clock pins are held at 0. The tie nets have at most
  six loads, under the fanout limit of 8.
- The banned-cell and hold-area checks (1.77%), the four-state reset run and the scan
  shift through the eight chains pass on the new netlist.
- The site check was seen to refuse a plan with one flop moved off the site grid by
  one database unit and one clock gate moved onto a start cell (run r13). The
  finish step's checks for moved, resized or removed start cells and for fill removed
  where no spare stands were not seen to fail, since no such input was made.
- The whole sign-off with ``signoff/fcrx_eco_spare.toml`` passes every check but the
  general mutant draw (25 of 30, the survivors of the retire ECO), DRC and LVS
  included. ``gatesim`` runs the twelve runs, ``retire_alloc`` with the allocating
  cases included, on the routed netlist. The kit's extra DRC rules found no marker
  on its GDS (run r13).

Release 1.7 mends
=================

Release 1.7 mends five faults of the release 1.3 RTL. The mends reach a reset
structure, the frame writers' queues and the list state in about 400 lines, so they
are taken by a new layout of the chip database (``make fix-spare``, configuration
``fcrx_fix``) and not by a patch of its netlist. The layout runs the block's own flow
on the late kit's views with the frozen pins, and the spare stage above on its routed
database. Three patches hold the change:

- ``eco/fix/rtl.patch`` changes ``fcrx_rob.sv``, ``fcrx_cdc_fifo.sv``,
  ``fcrx_rx_port.sv`` and ``fcrx_regs.sv``, on top of the retire patch.
- ``eco/fix/bench.patch`` adds ``tb/bench_fix_rob.svh`` and ``tb/bench_fix_reset.svh``.
- ``eco/fix/hook.patch`` adds the runs ``fix_rob``, ``fix_reset`` and the twelfth run
  ``retire_alloc_fix`` to the bench of release 1.3, and ``eco/fix/hook_133.patch`` adds
  them, with ``retire_alloc_interface_wait_fix``, to the grade's.

``make fix-before`` runs the cases on release 1.3, where each fault must show, and on
the mended RTL, where they must pass. The 133 MHz grade and the low-power revision take
the same patches.

Release 1.8 mends
=================

Release 1.8 mends two throughput faults of the release 1.7 RTL in the reorder buffer,
and takes them by new layouts of the chip database, the grade and the revision with
the flows of release 1.7. Three patches hold the change, on top of those of release 1.7:

- ``eco/rate/rtl.patch`` changes ``fcrx_rob.sv`` and ``fcrx_sched.sv``. The writer
  with more words queued chooses its bank first, and a second pop may take a frame's
  last word. The descriptor RAM takes each access in the cycle that chooses it, a
  returned descriptor addresses the next read at once, and a pop decides its read from
  the list at the pop. The scheduler's read block and its round robin's upper mask
  are registered from their next values, which keeps two compares off the grant's
  path and changes no cycle.
- ``eco/rate/bench.patch`` adds ``tb/bench_rate.svh``, with the cases of both faults and
  a head read after a splice onto each core queue.
- ``eco/rate/hook.patch`` adds the run ``rate`` and the twelfth run
  ``retire_alloc_rate`` to the bench of release 1.7, and ``eco/rate/hook_133.patch``
  adds them, with ``retire_alloc_interface_wait_rate``, to the grade's.

``make rate-before`` runs the cases on release 1.7, where each fault must show, and on
the mended RTL, where they must pass. ``make rate-bound`` searches every state of the
frame writers for the write queues' bound, and ``make rate-replay`` holds the RTL's
queue counts in bench runs to the search's rules. ``make rate-phases`` runs the overload
on one list at 24 start phases at both core clocks, and sees both link queue trials in
``tests/rate`` miss at 8.695 ns.

Release 1.9 mend
================

Release 1.9 mends one throughput fault of the release 1.8 RTL: at 7.5 ns, under overload
on a list that a held fabric let grow deep, a link that waited a cycle behind a pop's
descriptor read cost the lookup an issue slot. The chip database, the grade and the
revision are laid out again with the flows of release 1.8. Three patches hold the change,
on top of those of release 1.8:

- ``eco/link/rtl.patch`` changes ``fcrx_rob.sv`` and ``fcrx_xlookup.sv``. The link
  queue has three entries and the lookup issues while it holds one link or none. A
  writer with two words or fewer queued keeps off the reader's next two banks, where
  release 1.8 had one word. The lookup's forwarding register loads only with a lookup
  in its last stage, so that no scan output shows the owner table's unwritten contents
  after reset.
- ``eco/link/lowpower.patch`` is the same change on the low-power revision's RTL, whose
  link queue entries have clock gates of their own.
- ``eco/link/bench.patch`` adds the case ``overload on a deep list`` to the run ``rate``,
  so that both twelfth runs take it.

``make link-before`` runs the throughput cases on release 1.8 at 7.5 ns, where every
deep-list run must miss 2.02 cycles, and on the mended RTL at both core clocks, where
they must pass. ``make rate-deep`` measures 49,000 cycles on a deep list at both clocks,
and ``make rate-phases`` now takes the two link queue trials of ``tests/rate`` on the
release 1.8 RTL, where they must still miss at 8.695 ns.

The database and the grade place their cells from the release 1.8 layouts' placements
(``fix-seed`` and ``grade-seed``, laid out again from the release 1.8 RTL). Placed from
scratch, half of the scheduler's staging words landed below the bottom SRAM row, away
from the grant logic above it, and the grade missed setup by 0.92 ns after routing (run
r20). The revision met timing without a seed and is placed as before, but its hold
cells take 2.24% of its cell area, over the 2% of release 1.1 (listed in
``signoff/pending``).
