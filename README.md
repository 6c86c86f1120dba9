# Fanlight-FCRX

Fanlight-FCRX is the receive side of a storage array controller's Fibre
Channel front end. It takes frames from two 8GFC MACs, classifies each one by
its header, finds the processor core that owns the frame's exchange in a
four-way owner table of 2,048 exchanges, and hands the frame to the on-chip
fabric on one 128-bit stream, tagged for one of eight core queues or the
exception queue. Frames of one exchange leave in arrival order, also while
firmware moves the exchange to another core. The block is one flat level,
`fcrx`, in IHP SG13G2 at 115 MHz, with nine kit SRAMs. A 133 MHz grade of
the same logic, pins and outline has a layout of its own.

![Spare-cell database, spare clusters in red (run r13)](runs/r13_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Targets and results

The chip takes the spare-cell database of release 1.3 (run r13). Its figures
come from the sign-off of commit 644b11c. The 133 MHz grade of release 1.4
(run r14) has the same logic; its figures come from the sign-off of commit
ffaf39f. Both use the updated kit views of the late kit release
(`eco/README.rst`).

| target | specification | spare-cell database (r13) | 133 MHz grade (r14) |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns); the grade 133 MHz (7.5 ns) | met at 8.695 ns | met at 7.5 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.219 ns (func), +19.34 ns (shift) | +0.128 ns (func), +20.54 ns (shift) |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.064 ns (func, fast), +0.065 ns (shift, fast) | +0.070 ns (func, fast), +0.076 ns (shift, fast) |
| MAC, fabric and register port budgets | 4.2, 4.35 (grade 3.75) and 8 ns | constrained; `sdc` and `slack` pass | constrained; `sdc` and `slack` pass |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um, unchanged since freeze, `frozen` passes | the same, with the same pins and pin order, `frozen` passes |
| static IR drop | 3% per rail | 0.063% | 0.188% |
| hold buffers | under 8% of cell area (2% from release 1.1) | 1.77% (own check) | 1.09% (own check) |
| banned cells of the late kit | none | none (own check) | none (own check) |
| steering latency | at most 9 cycles | 8 cycles (bench) | 8 cycles (bench at 7.5 ns) |
| frame interval under overload | at most 2.0 cycles | 2.0 for data frames and for FCP_CMNDs that allocate (bench) | 2.0 and 2.0 (bench at 7.5 ns) |
| size | about 31,000 instances (estimate) | 62,960 cells at synthesis of the patched RTL, about twice the estimate (r01) | 63,670 cells at synthesis |
| power | | 87.08 mW on the workload at the typical corner | 93.93 mW |
| spare cells | for metal-only fixes | 101 clusters, 2,323 spares and 915 tie cells, 2.59% of the cell area | 106 clusters, 2,438 spares and 956 tie cells, 2.69% |

The frozen and late-kit databases (release 1.1, run r11) met the same targets
with setup +0.818 and +0.433 ns, and the retire ECO database (release 1.2, run
r12) with +0.240 ns. doc/releases.rst gives their figures.

## Status

- **No database is signed off.** `signoff` gives SIGNOFF OPEN on the four
  115 MHz configurations: every check passes except the general mutant draw, where
  the bench catches 25 of 30 mutants against the 26 that are needed (control
  draw 20 of 20). The rows are in `signoff/pending`, with reasons that start
  with `tool:`, because the command's own proof of the five survivors stops at
  its time limit, as it still did with `signoff` 1.6d. The project's miter
  proofs stand in for it (run r10): two survivors are proved to change no
  output, three stay argued (doc/releases.rst, Mutant draw).
- **The 133 MHz grade** (`signoff/fcrx_133.toml`, release 1.4) passes every
  layout, timing and logic check at 7.5 ns: slack, DRC, LVS, IR, antenna,
  equivalence, crossings and `frozen` against the chip database's ports, pins,
  pin order and outline. It is OPEN on five rows without `tool:`: the locked
  bench's `park` run checks that a late drain acknowledge loses frames at the
  115 MHz deadline, and at 7.5 ns the block drains faster and loses none
  there, so that run fails, and with it gate-level simulation, coverage and
  the mutant draw, which were not measured on the grade (r14,
  `signoff/pending`). Every other run passes at 7.5 ns.
- **The chip takes the spare-cell database** (`signoff/fcrx_eco_spare.toml`,
  release 1.3). It has the logic of the retire ECO database of release 1.2,
  which it replaces. The frozen and late-kit databases rebuild unchanged and
  contain the three retire faults that release 1.2 fixed.
- The release sign-off (`--release`), which allows no open row, ran on the
  spare-cell database and failed on the mutant row alone (30 checks passed,
  r13), and on the grade, where it failed on its four open checks alone (27
  passed, r14). Releases 1.1 and 1.2 did not run it.
- The kit's extra DRC rules (862 in place of 590) found no marker on the
  spare-cell GDS (r13) or on the grade's GDS (r14). The density rules were not
  run.
- The design is about twice the specification's size estimate, because of
  register-heavy state (r01).

## Releases

- **1.4** (commit ffaf39f, runs r14): the interface document corrected for
  a MAC reset's window (F5) and for the order of a retired key's parked
  frames against a new exchange (F6), with bench cases that pass on the
  frozen and release 1.3 RTLs and an assertion of the retire claim bound
  (F4); and the 133 MHz grade, a layout of the release 1.3 logic at 7.5 ns
  with its own clock advance for the frame store and the chip database's
  pins, closed without an RTL change. Clean-checkout build of all five
  databases in 143 minutes, the four earlier ones equal to release 1.3's.
- **1.3** (commit 644b11c, run r13): bench cases for allocating traffic showed
  that release 1.2's retire hold costs no throughput, so the RTL is
  unchanged; spare cells were added to the retire ECO database for later
  metal-only fixes. Clean-checkout build of all four databases in 120 minutes,
  the three earlier ones equal to release 1.2's, OPEN for the mutant row alone.
- **1.2** (commit a746db8, run r12): three faults of the automatic retire path
  fixed by a patch to the RTL and bench, carried into the late-kit database as
  a functional ECO, one new flop. Clean-checkout build in 80 minutes, same
  verdicts on all three configurations.
- **1.1** (commit 0874caa, run r11): the same RTL and layout inputs with hold
  cells cut from 5.99% to 1.16% of the cell area, by repairing shift-mode hold
  on the routed wires.
- **1.0** (commit ff44306, run r09): the frozen layout and the late-kit ECO,
  which replaces the five banned cells and takes the slower lower metals.

doc/releases.rst gives each release's account.

## Building

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and
Magic (and SymbiYosys with Yices for `make mutant-proofs`), and four tools for synthesis, layout, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions and steps.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by `signoff`, bench and coverage of the retire ECO's patched RTL with and without the allocating cases, the grade's bench with the interface cases and the claim bound, the flow through global placement, the floorplan and scan check, `signoff --early` on the placed database, and equivalence of the placed netlist with the RTL |
| `make final gds` | the frozen layout to a routed database and GDS |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty of the frozen database |
| `make eco handoff-eco` | the late kit update on the frozen database, and its views |
| `make handoff-compare` | compares the ECO's abstract LEF and pin order with the frozen ones, and fails on a changed pin or shape |
| `make eco-retire handoff-eco-retire` | the retire ECO on the late-kit database (patched copy, resynthesis, netlist patch, layout stage), and its views |
| `make eco-retire-equivalence` | proves the retire ECO's patched netlist equal to the patched RTL |
| `make handoff-compare-retire` | compares the retire ECO's abstract LEF and pin order with the late-kit ones |
| `make eco-retire-picture` | the retire ECO database with its added cells marked, and the cells added and removed |
| `make eco-spare handoff-eco-spare` | the spare cells on the retire ECO database, and its views with the spare-cell list |
| `make handoff-compare-spare` | compares the spare-cell database's abstract LEF and pin order with the retire ECO's |
| `make eco-spare-picture eco-spare-nets` | the spare-cell database with its clusters marked, and its rerouted nets by cause |
| `make function-alloc` | design, bench and coverage of the chip's configuration, with the allocating cases |
| `make grade-final grade-spare handoff-133` | the 133 MHz grade to a routed database, its spare cells and its views |
| `make handoff-compare-133 grade-pins` | compares the grade's abstract and pin order with the chip database's, and its committed pin list with that database's DEF |
| `make function-grade eco-iface-bound` | design and bench of the grade at 7.5 ns, and the retire claim bound bound into the lookup in the twelfth run |
| `make signoff` | every level from a clean checkout to GDS, every ECO and the 133 MHz grade included, with `signoff` and the project's own checks (outside CI) |
| `make checks` | the project's own checks: four-state reset run, scan shift through every chain, hold-buffer area (under 2%) |
| `make hold-classes` | the hold cells of the final frozen and ECO layouts by the endpoint class that they serve |
| `make hold-margins` | each stage's hold slack by endpoint against sign-off's, after `make signoff` (doc/spec.rst, Timing repair) |
| `make handoff-compare-release RELEASE_VIEWS=DIR` | holds the abstracts and pin order of both databases to those of an earlier build's hand-off folder |
| `make mutant-proofs` | the miter proofs of the five mutant survivors and the runs that show each harness can fail (outside CI, up to an hour per proof, four side by side; run r10) |
| `make model` | the two Murphi models of the migration protocol and the lookup pipeline (outside CI) |
