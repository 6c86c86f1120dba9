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

Figures are from the sign-off of the frozen layout in run r09 (release build
of commit ff44306 from a clean checkout, RTL of commit 7c647a7) unless another
run is named. That build repeated the layout of run r07 exactly, with the same
figures.

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.695 ns) | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.606 ns (func), +20.1 ns (shift) |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.111 ns (func, fast), +0.124 ns (shift, fast) |
| MAC inputs | 4.2 ns input delay | constrained; sign-off `sdc` and `slack` pass |
| fabric stream | 4.35 ns output and `fab_ready` input delay | constrained; `sdc` and `slack` pass |
| register port | 8 ns input and output delay | constrained; `sdc` and `slack` pass |
| starting utilization | 53% | 52.9% at the floorplan, 56.6% routed |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um (1.59:1, 4,948,377 um2), keep-out empty |
| static IR drop | 3% per rail | 0.060% (0.72 mV), fed at the block's TopMetal1 pins |
| hold buffers | under 8% of cell area | 5.99% (own check) |
| steering latency | at most 9 cycles | 8 cycles over 64 MAC phase steps, and exact departure edges under contention (bench) |
| frame interval under overload | at most 2.0 cycles | 2.0 cycles, mixed owners and one owner (bench) |
| size | about 31,000 instances (estimate) | 62,092 cells at synthesis, 84,978 placed (see doc/spec.rst, Size) |
| power | | 84.9 mW on the workload at the typical corner |
| late kit update (ECO) | no banned cell, every target again, equivalence, no macro, pin or outline change | no banned cell (27,477 replaced), setup +0.382 ns, hold +0.044 ns, IR 0.068%, hold cells 6.18%, equivalence and `frozen` (logic, pins, pin order, outline) pass (r09) |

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
- **ECO database (late kit update): not signed off for the same reason.**
  `signoff/fcrx_eco.toml` passes every check but the same general mutant
  draw, including `frozen`, equivalence, DRC and LVS on the updated kit views.
  The ECO is `eco/eco.tcl` on the frozen database, and `eco/README.rst`
  describes it.
- The RTL was frozen at commit 7b4fe2b. One change followed, at 7c647a7, for
  a failing bench case: one-word and cut frames sent with no gap overran the
  CDC FIFO. The outline did not change.
- The release sign-off (`signoff run --release`), which allows no open row,
  gives SIGNOFF FAIL on both configurations (28 and 29 checks passed), failed
  only by the same mutant draw (r09).
- The kit's extra DRC rules (862 rules in place of 590) found no marker on
  the frozen and ECO GDS of the release build (r09). The routine runs leave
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
| `make ci` | the test command: lock, design, bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check, `signoff --early` on the placed database, and equivalence of the placed netlist with the RTL |
| `make final gds` | the frozen layout to a routed database and GDS |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty of the frozen database |
| `make eco handoff-eco` | the late kit update on the frozen database, and its views |
| `make handoff-compare` | compares the ECO's abstract LEF and pin order with the frozen ones, and fails on a changed pin or shape |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, with `signoff` and the project's own checks (outside CI) |
| `make checks` | the project's own checks: four-state reset run, scan shift through every chain, hold-buffer area |
| `make hold-classes` | reruns the clock tree stage and splits the hold cells by endpoint class (a diagnosis, r07) |
| `make mutant-proofs` | the miter proofs of the five mutant survivors and the runs that show each harness can fail (outside CI, up to an hour per proof, four side by side; run r10) |
| `make model` | the two Murphi models of the migration protocol and the lookup pipeline (outside CI) |
