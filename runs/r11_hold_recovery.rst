r11: hold and area recovery (release 1.1)
==========================================

.. image:: r11_layout.png
   :width: 640

The frozen layout of commit 22644a6.

Release 1.0 (r09) met hold with 5.99% of the cell area in hold cells on the
frozen database and 6.18% on the ECO database. Most of them came from the
shift-mode repair of the clock tree stage, whose 0.2 ns margin padded scan
chain hops that already met hold (``r07_mutant_closure``, Hold cells by
endpoint class). This run keeps the RTL, bench, constraints, outline, macros
and pins of release 1.0 and changes only the flow and the ECO script.

What changed
------------

- **Shift-mode hold moved to the routed wires.** The clock tree stage no
  longer repairs shift mode. After detailed routing the shift scenes are
  timed beside the functional ones at the slow and fast corners on the same
  extraction, and one hold repair serves both modes (commit 5a5bbc9). The
  stage reports give both modes after that.
- **Extraction with the LEF's via resistance.** The platform's RC script,
  which the flow sources for its estimates, sets every via to a tenth of its
  resistance in the technology LEF (2 ohm for Via1 to Via4, against 20), and
  the extraction used that value. Sign-off's extraction uses the LEF's. With
  2 ohm vias the deep leaves of the core tree arrived about 0.1 ns early at
  the fast corner, and the flow read the paths between the trees up to
  0.13 ns better than sign-off. A clock net at the leaves,
  ``clknet_leaf_23_clk_core``, had 35 ohm in the flow's SPEF and 198 ohm in
  sign-off's. The flow now sets the LEF's cut resistance before every
  extraction, and so do the hand-off views and the ECO.
- **Sign-off's derates in the flow.** Sign-off adds 5% on-chip variation to
  every path. The flow's timing after the tree takes the same derates.
- **Trees balanced on the routed wires at both corners.** The clock tree
  stage still balances the MAC and register trees at the slow corner on the
  placement estimate. After detailed routing a root buffer is added or taken
  off while that narrows the larger of the two gaps to the core tree's mean.
  Here the MAC tree got one more buffer, and the register tree kept its 12.
- **ECO margin.** The ECO repairs hold to 0.03 ns, the flow's margin on
  routed wires, with the same derates and via resistance, in place of
  0.1 ns (commit 22644a6).

Two tries did not stay. Setting the estimate's clock wire resistance to the
routed clock nets' 0.71 ohm/um (the platform has 2.49) changed no mean
arrival of the placement estimate. Placing with the LEF's via resistance and
sign-off's capacitance spread in the estimates built a different core tree,
0.16 ns slower, whose estimate then missed by 0.1 ns the other way. And on
an earlier state of this flow (via fix and derates, no routed balance) a
placement and global-route hold margin of 0.03 ns, the p99 loss, gave 1.27%
of hold cells against 1.20% with 0.1 ns. These runs were discarded.

Hold margins
------------

``make hold-margins`` compares the hold slack that each stage left at its
endpoints with sign-off's for the same endpoint, mode and corner, from the
timing facts of sign-off's run on this layout. Endpoints under 0.3 ns at the
stage count. Loss in ns, positive is lost; slow rows that bind no margin are
left out::

   stage        mode   corner   ends   median      p95      p99      max   margin
   4_cts        func   fast    19223   -0.004    0.009    0.024    0.110    0.100
   4_cts        func   slow       60   -0.117   -0.037   -0.028   -0.028    0.100
   4_cts_shift  shift  fast    19487   -0.004    0.037    0.073    0.100        -
   5_1_grt      func   fast    19379   -0.004    0.006    0.023    0.137    0.100
   5_1_grt      func   slow       28    0.006    0.081    0.109    0.109    0.100
   5_2_droute   func   fast    19468   -0.006   -0.002   -0.001    0.008        -
   5_2_droute   shift  fast    19943   -0.006    0.020    0.022    0.026        -
   5_3_repair   func   fast    19476   -0.006   -0.002   -0.001    0.005    0.030
   5_3_repair   shift  fast    19827   -0.006   -0.002   -0.001    0.005    0.030
   6_final      shift  fast    19818   -0.006   -0.002   -0.001    0.005        -

``5_2_droute`` is the routed stage before its repair, ``5_3_repair`` just
after it. The routed stage loses at most 0.026 ns, so its margin of 0.03 ns
covers every endpoint, and the final extraction agrees with sign-off to
0.005 ns. The losses above 0.1 ns before routing fall on SRAM data pins
(``A_DIN``), whose clock the routed tree moves. doc/spec.rst (Timing repair)
derives the margins from this table. Before the via fix, with the derates
already in, the routed stage lost up to 0.10 ns at the synchronizer first
stages (an earlier try of this run).

Tree balance
------------

Mean register clock arrival of each tree, and its gap to the core tree's
(positive is later), as sign-off measured it (``clock_arrival_*`` figures
of the r09 and r11 runs)::

   layout       corner  core     MAC               register
   r09 frozen   slow    2.023    1.918 (-0.105)    2.010 (-0.013)
   r09 frozen   fast    0.889    0.816 (-0.073)    0.856 (-0.033)
   r09 ECO      slow    2.111    1.939 (-0.173)    2.020 (-0.091)
   r09 ECO      fast    0.934    0.822 (-0.111)    0.860 (-0.074)
   r11 frozen   slow    2.019    2.041 (+0.022)    2.009 (-0.010)
   r11 frozen   fast    0.887    0.868 (-0.019)    0.855 (-0.032)
   r11 ECO      slow    2.075    2.065 (-0.010)    2.019 (-0.056)
   r11 ECO      fast    0.896    0.875 (-0.021)    0.857 (-0.039)

On the frozen layout the MAC gaps are now 0.022 and 0.019 ns. The register
tree's gap at the fast corner (0.032 ns) stays larger than at the slow one
(0.010 ns). A root buffer adds about 0.11 ns at the slow corner and 0.05 ns
at the fast one, while the core tree's path has more wire, so one more
buffer would put the register tree about 0.1 ns behind at the slow corner.
The hold repair on routed wires covers the rest. The ECO is not balanced
again; its extra wire capacitance slows the core tree most, and its gaps
stay within 0.056 ns. The 0.13 ns gap at the fast corner that the release
1.0 diagnosis reported was the placement estimate's: with the 2 ohm vias it
read the core tree about 0.1 ns late there, and on routed wires r09's
frozen gaps at the fast corner were already smaller than at the slow one.

Shift-mode crossings and synchronizer first stages
--------------------------------------------------

Least hold slack in shift mode at the fast corner, in ns. Release 1.0's
values before repair are the placement-stage diagnosis of r07; here they are
the routed stage before its repair (``5_2_droute_hold.tsv``) and sign-off::

   endpoints                           r07 placement   r11 routed   r11 sign-off
   synchronizer first stages (D)       -0.065          -0.017        +0.170
   FIFO entries read by the parsers    +0.018 (both)   +0.021        +0.127
   u_regs.hold_wdata                                   +0.112        +0.142
   reg_rdata outputs                   -0.017          +0.027        +0.199
   reset synchronizer removal          +0.150          +0.010        +0.194

- ``reg_rdata`` outputs: the cause was the register tree's launch ahead of
  the mean-arrival register that the output hold counts from. With the
  register tree 0.010 ns ahead of the core mean at the slow corner and
  0.032 ns at the fast one, the outputs meet shift-mode hold with 0.027 ns
  before any repair. That is just under the routed margin of 0.03 ns, so
  the routed repair still padded them: 66 hold cells (519 um2) sit on
  ``reg_rdata``, against 31 cells (506 um2) in release 1.0.
- Synchronizer first stages: 7 of the 14 still miss on routed wires before
  the repair, by up to 0.017 ns. r07's -0.065 ns was a placement estimate
  with the 2 ohm vias; this flow's placement estimate reads -0.027 ns. What
  is left is local skew: at sign-off of the earlier tries of this run the
  core leaf of such a flop arrived 0.12 to 0.17 ns after the MAC leaf of its
  launch register, against 0.14 ns on the direct wire. The mean balance can
  not reach that, and no placement or launch-point change was tried. The
  routed repair put 27 hold cells (227 um2) on these paths.
- The reset removal checks at ``u_reg_reset_sync`` were met before the
  routed repair, with 0.010 ns.

Hold cells by endpoint class
----------------------------

``make hold-classes`` with release 1.0's two DEFs added. Each hold cell is
charged to the most specific class that its fanout cone reaches (sync,
output, SRAM, flop, chain, other), on the final layouts::

   class      r09 frozen         r09 ECO            r11 frozen         r11 ECO
              cells  area um2    cells  area um2    cells  area um2    cells  area um2
   sync          15     235.9       48     457.2       27     226.8       32     290.3
   output       154   1,839.8      295   2,692.6       78     606.0      136   1,233.8
   sram         309   4,129.6      682   6,432.0      160   2,336.9      329   3,077.2
   flop       1,372  16,494.7    2,032  18,679.2      633   6,515.5    1,229  11,176.7
   chain      6,743  64,917.4    7,068  64,817.6      630   6,299.6    1,130  10,305.8
   other          2      30.8       11      99.8        3      38.1        7      68.9
   total      8,595  87,648.2   10,136  93,178.5    1,531  16,023.0    2,863  26,152.8
   share of cell area  5.99%           6.18%             1.16%             1.83%

The chain hops fell from 64,917 to 6,300 um2. 80 cells of the frozen layout
and 108 of the ECO reach more than one class.

Sign-off
--------

We ran ``signoff run --record`` on both configurations on the working build
of commit 22644a6, which wrote the committed ``runs/signoff.csv`` (commit
0874caa), and ``make checks`` on the same build. Each configuration gave
SIGNOFF OPEN, open only on the general mutant draw, whose ``tool:`` rows were
tried again with the same result::

   PASS  slack        42 of 42 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1004 s
   OPEN  mutants      1 of 2 items passed, 1200 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
           equivalent, 1 set aside)
   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 123 s
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not
   applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen r09
     - frozen r11
     - ECO r09
     - ECO r11
   * - hold cells, share of cell area (own check)
     - 5.99%
     - 1.16%
     - 6.18%
     - 1.83%
   * - cell area (um2)
     - 1,464,112
     - 1,387,263
     - 1,506,527
     - 1,432,340
   * - setup slack, func, slow (ns)
     - +0.606
     - +0.818
     - +0.382
     - +0.433
   * - hold slack, worst of both modes (ns)
     - +0.111
     - +0.100
     - +0.044
     - +0.064
   * - power on the workload, ``typ_1p20V_25C`` (mW)
     - 84.9
     - 84.6
     - 87.7
     - 87.0
   * - clock power (mW)
     - 14.8
     - 14.8
     - 15.5
     - 15.6
   * - static IR drop
     - 0.060%
     - 0.060%
     - 0.068%
     - 0.063%
   * - wire length (m)
     - 6.30
     - 6.21
     - 6.37
     - 6.23

The worst hold of both databases is at an SRAM data pin at the fast corner,
in both modes. The ECO replaced 20,093 banned instances and added 1,913
hold buffers in its two rounds. ``make checks`` passed: the four-state reset
run on the RTL and the routed netlist, the shift through all eight chains,
and the hold-area check at the 2% of release 1.1 (1.16%). The power saved is
small (0.4% and 0.8%). The removed padding was 5% of the cell area, but
each cell was small and drove one short net.

Release build and views
-----------------------

We cloned commit 0874caa into an empty folder, pointed ``build/`` at an empty
folder and ran, with an empty home folder, ``make -k signoff handoff
handoff-eco handoff-compare`` on 15 cores (layout stages on 8 threads, the ECO
and hand-off sessions on 4, ``signoff`` with 8 jobs). The disk filled during
the ECO's sign-off, which stopped with ``No space left on device``, and the
hand-off views failed for the same reason. After scratch folders outside the
project were removed, ``make -k eco-signoff handoff handoff-eco
handoff-compare`` ran again in the same build folder, then
``make handoff-compare-release`` and ``make hold-classes hold-margins``.

- The synthesized netlist, the frozen DEF and the ECO DEF are byte-identical
  with those of the working build, so every figure above holds for the
  release build. The frozen part took 40 minutes, the second call 20.
- Both sign-offs gave SIGNOFF OPEN, open only on the mutant draw. The
  ``record`` check passed against the committed ``runs/signoff.csv``. The
  ``lock`` check was not applicable in the clone, which has no locked
  copies beside it; it passed in the working build.
- ``make checks`` passed, and the hold-area check passed on both layouts
  (1.16% and 1.83%, limit 2%).
- ``make handoff-compare``: pins and pin order equal (420 signal pins),
  abstract equal outside the antenna areas, which differ on 408 pins.
- ``make handoff-compare-release`` against the views of release 1.0 (r09's
  build folder)::

     handoff-compare: build/handoff/frozen against .../frozen
     handoff-compare: fcrx.pins equal, 420 signal pins
     handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
     handoff-compare: fcrx.lef differs in antenna areas on 295 pins, 2580 lines
     handoff-compare: build/handoff/eco against .../eco
     handoff-compare: fcrx.pins equal, 420 signal pins
     handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
     handoff-compare: fcrx.lef differs in antenna areas on 403 pins, 4469 lines

- The timing views changed with the extraction. At the smallest load the
  frozen ``fab_valid`` clock-to-output is 2.60, 1.65 and 1.12 ns at the slow,
  typical and fast corners, against 2.53, 1.57 and 1.03 ns in release 1.0.
- ``make hold-margins`` and ``make hold-classes`` gave the tables above.

``signoff run --release`` was not run on release 1.1; it would fail on the
same mutant row, as it did for release 1.0 (r09).

What failed or was not checked
------------------------------

- Neither database is signed off: the general mutant draw stays at 25 of 30
  (26 needed) with the same five survivors, and its ``tool:`` rows in
  ``signoff/pending`` were tried again by this run's sign-off with the same
  result.
- The synchronizer first stages still need hold cells (27 cells, 0.02% of
  the cell area), and the register tree's mean gap is larger at the fast
  corner than at the slow one.
- The hold margins rest on one layout. The placement and global-route
  margins were not lowered below 0.1 ns but in the one try above.
- The kit's extra DRC rules and its density rules were not run on these
  layouts.
