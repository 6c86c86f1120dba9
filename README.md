# Fanlight-FCRX

Fanlight-FCRX is the receive side of a storage array controller's Fibre
Channel front end. It takes frames from two 8GFC MACs, classifies each one by
its header, finds the processor core that owns the frame's exchange in a
four-way owner table of 2,048 exchanges, and hands the frame to the on-chip
fabric on one 128-bit stream, tagged for one of eight core queues or the
exception queue. Frames of one exchange leave in arrival order, also while
firmware moves the exchange to another core. The block is one flat level,
`fcrx`, in IHP SG13G2 at 115 MHz, with nine kit SRAMs.

![Routed block](doc/fcrx_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Targets and results

Figures are from the sign-off of the frozen layout of release 1.1 in run
r11 (commit 22644a6, RTL of commit 7c647a7) unless another run is named. Release 1.2
rebuilds that layout and the late-kit ECO unchanged (run r12).

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.695 ns) | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.818 ns (func), +19.7 ns (shift) |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.100 ns (func, fast), +0.101 ns (shift, fast) |
| MAC inputs | 4.2 ns input delay | constrained; sign-off `sdc` and `slack` pass |
| fabric stream | 4.35 ns output and `fab_ready` input delay | constrained; `sdc` and `slack` pass |
| register port | 8 ns input and output delay | constrained; `sdc` and `slack` pass |
| starting utilization | 53% | 52.9% at the floorplan, 55.7% routed |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um (1.59:1, 4,948,377 um2), keep-out empty |
| static IR drop | 3% per rail | 0.060% (0.72 mV), fed at the block's TopMetal1 pins |
| hold buffers | under 8% of cell area (release 1.1: under 2%) | 1.16% (own check; 5.99% in release 1.0) |
| steering latency | at most 9 cycles | 8 cycles over 64 MAC phase steps, and exact departure edges under contention (bench) |
| frame interval under overload | at most 2.0 cycles | 2.0 cycles, mixed owners and one owner (bench) |
| size | about 31,000 instances (estimate) | 62,092 cells at synthesis, 77,176 placed (see doc/spec.rst, Size) |
| power | | 84.6 mW on the workload at the typical corner (84.9 mW in release 1.0) |
| late kit update (ECO) | no banned cell, every target again, equivalence, no macro, pin or outline change | no banned cell (20,093 replaced), setup +0.433 ns, hold +0.064 ns, IR 0.063%, hold cells 1.83%, 87.0 mW, equivalence and `frozen` (logic, pins, pin order, outline) pass |
| retire ECO on the late-kit database (release 1.2, run r12) | the three retire faults fixed, every target again, no banned cell, `equiv` and `rtl` pass, no port, pin or outline change | the three retire cases fail on the frozen RTL and pass on the patched RTL and the routed netlist; setup +0.240 ns (func, slow), hold +0.064 ns (fast), IR 0.063%, hold cells 1.82%, 87.1 mW, 613 cells added, 58 removed, none moved, `equiv`, `rtl` and `frozen` (ports, pins, pin order, outline) pass |

## Status

- **Frozen design: not signed off.** `make signoff` from a clean checkout
  gives SIGNOFF OPEN. Every check of the command passes (timing in both modes
  at every corner, DRC, LVS, IR drop, power, equivalence with the RTL and the
  synthesized netlist, crossings, gate-level simulation, coverage of
  98.7% of lines and 96.6% of branches, the outline goal) except the
  general mutant draw, where the bench catches 25 of 30 mutants against the
  26 that are needed. The control draw catches 20 of 20. Three attempts at
  better tests raised the count from 23 (run r07). The open row is
  `fcrx:mutants:all` in `signoff/pending`, and its reason starts with `tool:`:
  the command's own proof of the five survivors stops at 20 s of CPU each and
  left them undecided (r09).
- **What stands in for the command's proof of the survivors** is the
  project's own miter proofs, `make mutant-proofs` (run r10, commits 26d3d8a,
  0a8ec17 and 7533411, SymbiYosys). Each compares every output of the smallest level
  that holds the change with an unchanged copy, in every cycle from the reset
  state. Two survivors are **proved** to change no output:
  `fcrx_rob.sv:268` and `fcrx_sched.sv:586`. `fcrx_migrate.sv:68` is proved
  only under an assumption at the lookup's marker inputs, which rests on an
  RTL assertion seen in the bench; with free inputs the lookup shows a
  difference at cycle 519, so it stays **argued**. The proofs of
  `fcrx_sram_512x32.sv:37` (two attempts) and `fcrx_rob.sv:381` were
  **undecided** at their one-hour limit, and both stay argued as in `runs/r07_mutant_closure.rst`.
  Each harness was seen to fail on a mutant that the bench catches. The
  proofs do not make the draw pass: only SIGNOFF PASS signs the design off.
- **Release 1.1 (run r11) recovered hold area and power** with the same RTL,
  bench, constraints, outline, macros and pins. Shift-mode hold is repaired
  on the routed wires with both modes timed at both corners, in place of a
  0.2 ns repair at placement. The flow's extraction takes the technology
  LEF's via resistance, which the platform's RC script had cut to a tenth,
  and its timing takes sign-off's 5% OCV, so its routed hold slack is within
  0.03 ns of sign-off's. Hold cells fell from 5.99% to 1.16% of the cell area
  on the frozen database and from 6.18% to 1.83% on the ECO database, and
  power from 84.9 to 84.6 mW and from 87.7 to 87.0 mW. The synchronizer
  first stages still need 27 hold cells, and the register tree's mean gap to
  the core tree is 0.032 ns at the fast corner against 0.010 ns at the slow
  one (`runs/r11_hold_recovery.rst`).
- **Retire ECO database (release 1.2): not signed off for the same reason.**
  `signoff/fcrx_eco_retire.toml` passes every check but the general mutant
  draw (25 of 30 on the patched RTL and bench, the same five survivors; row
  `fcrx_eco_retire:mutants:all`), including `frozen`, `equiv` against the
  resynthesized patched netlist, `rtl` against the patched RTL, DRC, LVS and
  IR. It is the database that the chip takes. The frozen and late-kit
  databases of releases 1.0 and 1.1 contain the three retire faults.
- **ECO database (late kit update): not signed off for the same reason.**
  `signoff/fcrx_eco.toml` passes every check but the same general mutant
  draw, including `frozen`, equivalence, DRC and LVS on the updated kit views.
  The ECO is `eco/eco.tcl` on the frozen database, and `eco/README.rst`
  describes it.
- The RTL was frozen at commit 7b4fe2b. One change followed, at 7c647a7, for
  a failing bench case: one-word and cut frames sent with no gap overran the
  CDC FIFO. The outline did not change.
- The release sign-off (`signoff run --release`), which allows no open row,
  gave SIGNOFF FAIL on both configurations of release 1.0 (28 and 29 checks
  passed), failed only by the same mutant draw (r09). It was not run on
  releases 1.1 and 1.2.
- The kit's extra DRC rules (862 rules in place of 590) found no marker on
  the frozen and ECO GDS of release 1.0 (r09) and on the retire ECO GDS of
  release 1.2, which the chip takes (r12, 52 minutes). They were not run on
  the frozen and late-kit GDS of releases 1.1 and 1.2. The routine runs leave
  them out, as a release of this size does, because they take two hours.
  The kit's density rules, which need fill, were not run.
- Runs of the bench from a random start state (`+verilator+rand+reset+2`)
  still stop on one RTL assertion with some simulator seeds. The simulator
  applies an asynchronous reset only on its falling edge, which a reset
  synchronizer that starts at 0 never gives, so registers behind a closed
  clock gate keep their random values. We take it as a property of the
  simulation (r07). Sign-off's gate-level runs from random
  starts pass.
- The design is about twice the specification's size estimate. The cause is
  register-heavy state, not the queue count (r01).

## Release 1.2

Release 1.2 fixes three faults of the automatic retire path, found after
release 1.1 by a reading of the RTL against the documents and shown by bench
cases that fail on the frozen RTL (run r12, `runs/r12_retire_eco.rst`):

- a full retire queue held an allocating frame's link, so no lookup issued
  again and a drain acknowledge was never answered until a core reset;
- a retire taken in the cycle in which a retire splice ended was lost, and its
  entry stayed active;
- a queued retire survived a retire splice of its key and later retired a new
  exchange of that key.

The frozen and late-kit databases of releases 1.0 and 1.1 contain all three,
and rebuild unchanged. The fix is a patch to the RTL and the bench
(`eco/retire/`), applied to a copy and carried into the late-kit database as a
functional ECO (`make eco-retire`, described in `eco/README.rst`). The retire
ECO database replaces the late-kit one in the chip, with the same pins and
abstract, one more flop in the chain of `scan_out[4]` and new timing views
(doc/integration.rst). Its figures come from commit a746db8, whose working
build wrote the database's row of `runs/signoff.csv`. A clean checkout of that
commit, with an empty home folder and `build/`, ran `make -k signoff handoff
handoff-eco handoff-eco-retire handoff-compare handoff-compare-retire` in 80
minutes on 15 cores and gave the same netlists, DEFs and views, and the same
verdicts: SIGNOFF OPEN on all three configurations, for the mutant row alone.
The kit's extra DRC rules found no marker on the retire ECO's GDS. `make
ci`, which now also runs the bench and coverage of the patched RTL, passed
on a fresh clone of 54c6c38 with an empty home folder in 12 minutes.

## Release 1.1

Release 1.1 has the RTL, bench, constraints, outline, macros and pins of
release 1.0 and less hold area (run r11). Its figures come from commit
0874caa, built from a clean checkout with an empty home folder and an empty
`build/` on 15 cores. The build gave the same netlist and DEFs as the
working build whose sign-off wrote `runs/signoff.csv`. Its frozen part took
40 minutes; the ECO's sign-off was cut off by a full disk and ran again in
20. `make handoff-compare-release` holds the new views to release 1.0's:
pins, pin order and the abstracts outside the antenna areas are equal. The
timing views give clock-to-output about 0.08 ns later than release 1.0's,
because their extraction now takes the kit's via resistance, so the chip
must take the new views. Neither database is signed off, for the same
mutant row.

## Release 1.0

The release figures come from commit ff44306, built from a clean checkout
with an empty home folder and an empty `build/` on a machine with 15 cores,
with the layout stages on 8 threads, the hand-off sessions on 4 and
`signoff` with 8 jobs (run r09). `make signoff handoff handoff-eco
handoff-compare` took 51 minutes, and each release sign-off 25 minutes. The
earlier build of commit b5ad54b (run r08), which differs only in one bench
case, gave the same layout and views, and there `make ci` took 9 minutes. Neither
database is signed off, because of the one open row above. The hand-off views
of both databases are written by `make handoff` (`build/handoff/frozen/`) and
`make handoff-eco` (`build/handoff/eco/`), and `make handoff-compare` holds the
ECO's abstract and pin order to the frozen ones. doc/integration.rst lists
every view and what the chip needs to take the ECO database in place of the
frozen one.

## Building

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and
Magic (and SymbiYosys with Yices for `make mutant-proofs`), and four tools for synthesis, layout, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions and steps.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by `signoff`, bench and coverage of the retire ECO's patched RTL, the flow through global placement, the floorplan and scan check, `signoff --early` on the placed database, and equivalence of the placed netlist with the RTL |
| `make final gds` | the frozen layout to a routed database and GDS |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty of the frozen database |
| `make eco handoff-eco` | the late kit update on the frozen database, and its views |
| `make handoff-compare` | compares the ECO's abstract LEF and pin order with the frozen ones, and fails on a changed pin or shape |
| `make eco-retire handoff-eco-retire` | the retire ECO on the late-kit database (patched copy, resynthesis, netlist patch, layout stage), and its views |
| `make eco-retire-equivalence` | proves the retire ECO's patched netlist equal to the patched RTL |
| `make handoff-compare-retire` | compares the retire ECO's abstract LEF and pin order with the late-kit ones |
| `make eco-retire-picture` | the retire ECO database with its added cells marked, and the cells added and removed |
| `make signoff` | every level from a clean checkout to GDS, both ECOs included, with `signoff` and the project's own checks (outside CI) |
| `make checks` | the project's own checks: four-state reset run, scan shift through every chain, hold-buffer area (under 2%) |
| `make hold-classes` | the hold cells of the final frozen and ECO layouts by the endpoint class that they serve |
| `make hold-margins` | each stage's hold slack by endpoint against sign-off's, after `make signoff` (doc/spec.rst, Timing repair) |
| `make handoff-compare-release RELEASE_VIEWS=DIR` | holds the abstracts and pin order of both databases to those of an earlier build's hand-off folder |
| `make mutant-proofs` | the miter proofs of the five mutant survivors and the runs that show each harness can fail (outside CI, up to an hour per proof, four side by side; run r10) |
| `make model` | the two Murphi models of the migration protocol and the lookup pipeline (outside CI) |
