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

Figures above come from commit a746db8 (run r12) for the retire ECO database
and from commit 0874caa (run r11) for the frozen and late-kit databases.

- **No database is signed off.** `signoff` gives SIGNOFF OPEN on all three
  configurations: every check passes except the general mutant draw, where the
  bench catches 25 of 30 mutants against the 26 that are needed (control draw
  20 of 20). The rows are in `signoff/pending`, with reasons that start with
  `tool:`, because the command's own proof of the five survivors stops at its
  time limit. The project's miter proofs stand in for it (run r10): two
  survivors are proved to change no output, three stay argued
  (doc/releases.rst, Mutant draw).
- **The chip takes the retire ECO database** (`signoff/fcrx_eco_retire.toml`,
  release 1.2). The frozen and late-kit databases rebuild unchanged and contain
  the three retire faults that release 1.2 fixed.
- The release sign-off (`--release`) was last run on release 1.0, and the
  kit's extra DRC rules on the retire ECO GDS (r12). The density rules were
  not run. doc/releases.rst lists these and the other open points.
- The design is about twice the specification's size estimate, because of
  register-heavy state (r01).

## Releases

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
