# Fanlight-FCRX

Fanlight-FCRX is the receive side of a storage array controller's Fibre
Channel front end. It takes frames from two 8GFC MACs, classifies each by
its header, finds the core that owns the frame's exchange in a four-way
owner table of 2,048 exchanges, and hands the frame to the on-chip fabric,
tagged for one of eight core queues or the exception queue. Frames of one
exchange leave in arrival order, also while firmware moves the exchange to
another core. The block is one flat level, `fcrx`, in IHP SG13G2 at
115 MHz, with nine kit SRAMs. A 133 MHz grade of the same logic, pins and
outline has a layout of its own, and so has a low-power revision of the
115 MHz block with added clock gates.

![Release 1.7 database (run r17)](runs/r17_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Targets and results

The chip takes the release 1.7 database (run r17), a new layout of release
1.3's logic with five faults mended. The 133 MHz grade and the low-power
revision carry the same logic in layouts of their own. All three use the late
kit's updated views (`eco/README.rst`), and their figures come from the
sign-off runs in the working build of commit 315917b (later commits change
no input of the three databases).

| target | specification | release 1.7 database | 133 MHz grade | low-power revision |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns); the grade 133 MHz (7.5 ns) | met at 8.695 ns | met at 7.5 ns | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.354 ns (func), +19.17 ns (shift) | +0.112 ns, +21.27 ns | +0.207 ns, +19.92 ns |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.046 ns (func, fast), +0.069 ns (shift, fast) | +0.088 ns, +0.088 ns | +0.048 ns, +0.048 ns |
| port budgets (MAC, fabric, register) | 4.2, 4.35 (grade 3.75) and 8 ns | `sdc` and `slack` pass | the same | the same |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um with the frozen pins and pin order, `frozen` passes | the same | the same |
| starting utilization | 53% | 55.61% in the frozen outline, missed (own check) | | |
| static IR drop | 3% per rail | 0.105% | 0.084% | 0.124% |
| hold buffers (own check) | under 8% of cell area, 2% from release 1.1 | 0.68% | 0.74% | 1.51% |
| banned cells of the late kit | none | none (own check) | none | none |
| steering latency | at most 9 cycles | 8 cycles (bench) | 8 cycles (7.5 ns) | 8 cycles |
| frame interval under overload | one header every 2 cycles; the fabric one frame every 2.0 cycles on average, at most every 2.02 over a run | lookup one header every 2 cycles; the fabric 2.0 at the bench's phase, at most 2.02 over a run | the same | the same |
| size | about 31,000 instances (estimate) | 69,104 cells at synthesis, about twice the estimate (r01) | 68,956 | 65,669 |
| power on the workload, typical corner | revision: at least 10% below the chip database | 92.06 mW | 101.73 mW | 78.05 mW (-15.2%) |
| spare cells | for metal-only fixes | 120 clusters, 2,760 spares, 1,087 ties, 2.89% of the cell area | 118, 2,714, 1,069, 2.82% | 114, 2,622, 1,021, 2.76% |
| line and branch coverage | at least 90% each | 99.77% and 97.56% | 99.66% and 97.39% | 99.78% and 97.65% |
| mutants caught | at least 85% of the general draw | 25 of 30 (83.3%), open | 25 of 30, open | 26 of 30 (86.7%) |

The figures of earlier databases are in [doc/releases.rst](doc/releases.rst) and their run records.

## Status

Release 1.7 mends five faults of release 1.3 (a frame with another frame's
reason code or length, a queue stopped by a splice, a write queue overflow,
a MAC reset creating an entry, and the register port's fields cleared by the
other side's reset), each with a bench case that sees the fault on release
1.3 (`make fix-before`), and lays the chip database, the grade and the
revision out again (r17).

- **The low-power revision is signed off.** `signoff` gives SIGNOFF PASS
  on `fcrx_lp` with the release 1.7 RTL (30 checks passed, figures
  recorded). It draws 78.05 mW on the workload, 15.2% below the release 1.7
  database, and its port traces equal the database's in every bench run at
  seed 1.
- **The release 1.7 database is not signed off.** It passes 28 checks of
  `signoff`, and its whole run gave SIGNOFF FAIL on two items, now `tool:`
  rows in `signoff/pending`: the general mutant draw keeps release 1.3's
  five survivors (25 of 30 caught, 26 needed), which the command's proof
  leaves undecided, and the command's extraction splits one spare tie net
  whose routed wires join and whose LVS passes (`make fix-net-wires` stands
  in). The run was not repeated with the rows listed.
- **The 133 MHz grade is not signed off.** With the release 1.7 RTL its
  sign-off gives SIGNOFF OPEN on the general mutant draw alone (25 of 30,
  the same five survivors, `tool:` row), with 29 checks passed.
- Own checks: the release 1.7 database's cells fill 55.61% of the frozen
  outline, against the 53% that sized it at RTL freeze (listed in
  `signoff/pending`). The write queue depth of eight rests on measurement
  (port 1 held five words at most in 3,000 runs), not on a proof, and a
  bounded formal check found traffic that overflows five words. The
  result half of the register fault shows in no simulation.
- The drain acknowledge deadlines are 7.2 us at 115 MHz and 7.5 us in the
  grade (F8, by reasoning). The locked benches keep older constants, and
  the 115 MHz park run asserts a loss at 9.0 us, where it is free (r15).
- Density rules were not run. The design is about twice the size estimate
  because of register-heavy state (r01).

## Releases

| release | change |
|---|---|
| 1.7 | five RTL faults mended, the chip database, the grade and the revision laid out again |
| 1.6 | low-power revision of the 115 MHz block, drain acknowledge deadlines rounded down (F8) |
| 1.5 | loss window of a parked ring measured, interface corrected, the grade's own park run and overload case |
| 1.4 | interface document corrected, 133 MHz grade |
| 1.3 | spare cells added to the retire ECO database |
| 1.2 | three retire faults fixed by a functional ECO (the frozen and late-kit databases keep them) |
| 1.1 | hold cells cut from 5.99% to 1.16% of the cell area |
| 1.0 | frozen layout and late-kit ECO |

[doc/releases.rst](doc/releases.rst) gives each release's account.

## Building

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and
Magic (and SymbiYosys with Yices for `make mutant-proofs`), and four tools for synthesis, layout, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions and steps.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff`'s function checks of the frozen RTL and of the chip database's RTL with coverage, the benches of the grade and the revision, the grade's park and overload cases, the claim bound, the revision's port traces at seed 1, the chip database's flow to global placement with its floorplan, scan and early checks and equivalence of the placed netlist, and the revision's flow to global placement |
| `make final gds handoff` | the frozen layout to a routed database and GDS, and its views (GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty) |
| `make fix-spare handoff-fix handoff-compare-fix` | the release 1.7 database to a routed database with spare cells, its views with the spare-cell list, and their compare with the frozen views |
| `make function-fix fix-before` | design, bench and coverage of the chip database's RTL, and the mends' cases on release 1.3, which must show every fault |
| `make grade-final grade-spare handoff-133` | the 133 MHz grade to a routed database, its spare cells and its views |
| `make handoff-compare-133 grade-pins` | the grade's abstract, pin order and pin list against the chip database |
| `make function-grade eco-iface-bound` | design and bench of the grade at 7.5 ns, and the retire claim bound |
| `make park-133 retire-wait-133` | the grade's park and overload cases at seeds 1 to 6, and broken copies that must fail |
| `make park-window` | the first lost frame at every 0.1 us step of the drain acknowledge, at both core clocks (outside CI) |
| `make lp-spare handoff-lp handoff-compare-lp` | the low-power revision to a routed database with spare cells, its views, and their compare with the chip database's |
| `make lp-trace lp-trace-negative` | the revision's port traces against the chip database in every bench run at seeds 1 to 6, and a delayed copy that must differ |
| `make lp-power` | the power tables of the chip database and the revision, after their sign-off |
| `make signoff` | the frozen level, the release 1.7 database, the grade and the revision from a clean checkout to GDS, with `signoff` and our own checks (outside CI) |
| `make checks` | our own checks: four-state reset run, scan shift, hold-buffer area |
| `make mutant-proofs` | miter proofs of the five mutant survivors, each harness seen to fail (outside CI, up to an hour a proof; r10) |

The ECOs of releases 1.0 to 1.3 stay in the tree with their own targets
(`make eco`, `eco-retire`, `eco-spare`, their views, compares and pictures,
`function-retire` and `function-alloc`), outside `make signoff` and CI. They
last ran in the clean checkout of commit 26e900e (run r16).
