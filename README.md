# Fanlight-FCRX

Fanlight-FCRX is the receive side of a storage array controller's Fibre
Channel front end. It takes frames from two 8GFC MACs, classifies each by
its header, finds the core that owns the frame's exchange in a four-way
owner table of 2,048 exchanges, and hands the frame to the on-chip fabric,
tagged for one of eight core queues or the exception queue. Frames of one exchange leave in arrival order, also while
firmware moves the exchange to another core. The block is one flat level,
`fcrx`, in IHP SG13G2 at 115 MHz, with nine kit SRAMs. A 133 MHz grade of
the same logic, pins and outline has a layout of its own, and so has a
low-power revision of the 115 MHz block with added clock gates.

![Spare-cell database, spare clusters in red (run r13)](runs/r13_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Targets and results

The chip takes the spare-cell database of release 1.3 (run r13), whose
figures come from the sign-off of commit 644b11c. The 133 MHz grade (run r14)
has the same logic; its layout figures come from commit ffaf39f, and its
function figures from commit 6673d2e (run r15). The low-power revision (run
r16) has release 1.3's logic with clock gates; its figures come from commit
26e900e. All three use the late kit's updated views (`eco/README.rst`).

| target | specification | spare-cell database (r13) | 133 MHz grade (r14) | low-power revision (r16) |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns); the grade 133 MHz (7.5 ns) | met at 8.695 ns | met at 7.5 ns | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.219 ns (func), +19.34 ns (shift) | +0.128 ns, +20.54 ns | +0.136 ns, +20.03 ns |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.064 ns (func, fast), +0.065 ns (shift, fast) | +0.070 ns, +0.076 ns | +0.077 ns, +0.085 ns |
| port budgets (MAC, fabric, register) | 4.2, 4.35 (grade 3.75) and 8 ns | `sdc` and `slack` pass | the same | the same |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um, `frozen` passes | the same, with the same pins and pin order | the same |
| static IR drop | 3% per rail | 0.063% | 0.188% | 0.117% |
| hold buffers (own check) | under 8% of cell area, 2% from release 1.1 | 1.77% | 1.09% | 1.72% |
| banned cells of the late kit | none | none (own check) | none | none |
| steering latency | at most 9 cycles | 8 cycles (bench) | 8 cycles (7.5 ns) | 8 cycles |
| frame interval under overload | at most 2.0 cycles | 2.0 for data frames and allocating FCP_CMNDs | 2.0 and 2.0 | 2.0 and 2.0 |
| size | about 31,000 instances (estimate) | 62,960 cells at synthesis, about twice the estimate (r01) | 63,670 | 61,349 |
| power on the workload, typical corner | revision: at most 78.4 mW | 87.08 mW | 93.93 mW | 72.45 mW (-16.8%) |
| spare cells | for metal-only fixes | 101 clusters, 2,323 spares, 915 ties, 2.59% of the cell area | 106, 2,438, 956, 2.69% | 110, 2,530, 998, 2.82% |
| line and branch coverage | at least 90% each | 98.91% and 96.79% | 99.37% and 96.79% | 98.95% and 96.91% |
| mutants caught | at least 85% of the general draw | 25 of 30 (83.3%), open | 25 of 30, open | 26 of 30 (86.7%) |

Earlier databases met the same targets (doc/releases.rst).

## Status

- **The low-power revision is signed off.** `signoff` gives SIGNOFF PASS on
  `fcrx_lp` in a clean checkout of commit 26e900e, with its figures recorded
  (r16). It draws 72.45 mW on the workload, 16.8% below the chip database and
  under the 78.4 mW allowed, and drops into the chip database's place. Its
  release sign-off passed, and the kit's extra DRC rules found no marker.
- **The other five configurations are not signed off.** Each is OPEN on
  the general mutant draw alone (25 of 30 caught, 26 needed), with the same
  five survivors, which the command's proof leaves undecided (`tool:` rows
  in `signoff/pending`, tried again in r16). Miter proofs (r10) show that two
  change no output; three stay argued.
- The drain acknowledge deadlines are now 7.2 us at 115 MHz and 7.5 us in
  the grade (F8, by reasoning). The locked benches keep older constants, and
  the 115 MHz park run asserts a loss at 9.0 us, where it is free (r15).
- Density rules were not run. The design is about twice the size estimate
  because of register-heavy state (r01).

## Releases

| release | change |
|---|---|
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
| `make ci` | the test command: `signoff`'s function checks, the benches of the retire, allocating, grade and low-power configurations, the grade's park and overload cases, the claim bound, the revision's port traces at seed 1, the flow and the revision's flow to global placement, floorplan, scan and early checks, and equivalence of the placed netlist |
| `make final gds` | the frozen layout to a routed database and GDS |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty of the frozen database |
| `make eco handoff-eco` | the late kit update on the frozen database, and its views |
| `make handoff-compare handoff-compare-retire handoff-compare-spare` | fails if an ECO's abstract LEF or pin order differs from its start's |
| `make eco-retire handoff-eco-retire` | the retire ECO on the late-kit database, and its views |
| `make eco-retire-equivalence` | proves the retire ECO's patched netlist equal to the patched RTL |
| `make eco-spare handoff-eco-spare` | the spare cells on the retire ECO database, and its views with the spare-cell list |
| `make eco-retire-picture eco-spare-picture eco-spare-nets` | the ECOs' added cells and spare clusters marked, and the rerouted nets by cause |
| `make function-alloc` | design, bench and coverage with the allocating cases |
| `make grade-final grade-spare handoff-133` | the 133 MHz grade to a routed database, its spare cells and its views |
| `make handoff-compare-133 grade-pins` | the grade's abstract, pin order and pin list against the chip database |
| `make function-grade eco-iface-bound` | design and bench of the grade at 7.5 ns, and the retire claim bound |
| `make park-133 retire-wait-133` | the grade's park and overload cases at seeds 1 to 6, and broken copies that must fail |
| `make park-window` | the first lost frame at every 0.1 us step of the drain acknowledge, at both core clocks (outside CI) |
| `make lp-spare handoff-lp handoff-compare-lp` | the low-power revision to a routed database with spare cells, its views, and their compare with the chip database's |
| `make lp-trace lp-trace-negative` | the revision's port traces against release 1.3 in every bench run at seeds 1 to 6, and a delayed copy that must differ |
| `make lp-power` | the power tables of the chip database and the revision, after their sign-off |
| `make signoff` | every level, ECO, the grade and the revision from a clean checkout to GDS, with `signoff` and our own checks (outside CI) |
| `make checks` | our own checks: four-state reset run, scan shift, hold-buffer area |
| `make mutant-proofs` | miter proofs of the five mutant survivors, each harness seen to fail (outside CI, up to an hour a proof; r10) |
