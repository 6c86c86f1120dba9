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

Figures are from the sign-off of the frozen layout (run r05, commit 0bb027a,
RTL frozen at commit 7b4fe2b) unless another run is named.

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.695 ns) | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.277 ns (func), +18.4 ns (shift) |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.094 ns (func, fast), +0.143 ns (shift, fast) |
| MAC inputs | 4.2 ns input delay | constrained; sign-off `sdc` and `slack` pass |
| fabric stream | 4.35 ns output and `fab_ready` input delay | constrained; `sdc` and `slack` pass |
| register port | 8 ns input and output delay | constrained; `sdc` and `slack` pass |
| starting utilization | 53% | 52.9% at the floorplan, 57.0% routed |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner | 2,803.20 x 1,765.26 um (1.59:1), keep-out empty |
| static IR drop | 3% per rail | 0.095% (1.1 mV), fed at the block's TopMetal1 pins |
| hold buffers | under 8% of cell area | 6.50% (own check) |
| steering latency | at most 9 cycles | 8 cycles over 64 MAC phase steps (bench) |
| frame interval under overload | at most 2.0 cycles | 2.0 cycles, mixed owners and one owner (bench) |
| size | about 31,000 instances (estimate) | 62,414 cells at synthesis, 86,668 placed (see doc/spec.rst, Size) |
| power | | 85.7 mW on the workload at the typical corner |
| late kit update (ECO) | no banned cell, every target again, equivalence, no macro, pin or outline change | no banned cell (27,760 replaced), setup +0.198 ns, hold +0.029 ns, IR 0.101%, hold cells 6.14%, equivalence and `frozen` (logic, pins, pin order, outline) pass (r06) |


## Status

- **Frozen design: not signed off.** `make signoff` on the frozen layout gives
  SIGNOFF OPEN. Every check of the command passes (timing in both modes at
  every corner, DRC, LVS, IR drop, power, equivalence with the RTL and the
  synthesized netlist, crossings, gate-level simulation, coverage of 98.7% of
  lines and 96.6% of branches) except the general mutant draw, where the bench
  catches 23 of 30 mutants against the 26 that are needed. The seven survivors
  are explained in `signoff/pending`; the control draw catches 20 of 20.
- The extra DRC rules were run on two earlier routed layouts (r03, r04) and
  found nothing. The routine runs leave them out, as a release of this size
  does.
- The RTL is frozen at commit 7b4fe2b, and the outline is fixed from the
  starting utilization.
- **ECO database (late kit update): not signed off for the same reason.**
  `signoff/fcrx_eco.toml` passes every check but the same general mutant
  draw, including `frozen`, equivalence, DRC and LVS on the updated kit views.
  The ECO is `eco/eco.tcl` on the frozen database, and `eco/README.rst`
  describes it.
- The design is about twice the specification's size estimate. The cause is
  register-heavy state, not the queue count (r01).
- Open items stand in `signoff/pending`.


## Building

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout and
Magic, and four tools for synthesis, layout, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions and steps.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check, `signoff --early` on the placed database, and equivalence of the placed netlist with the RTL |
| `make final gds` | the frozen layout to a routed database and GDS |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty of the frozen database |
| `make eco handoff-eco` | the late kit update on the frozen database, and its views |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, with `signoff` and the project's own checks (outside CI) |
| `make checks` | the project's own checks: four-state reset run, scan shift through every chain, hold-buffer area |
| `make model` | the two Murphi models of the migration protocol and the lookup pipeline (outside CI) |
