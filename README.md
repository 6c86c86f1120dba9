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

![Release 1.9 database (run r21)](runs/r21_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Targets and results

The chip takes the release 1.9 database (run r20), a new layout of release
1.3's logic with the mends of releases 1.7, 1.8 and 1.9. The 133 MHz grade
and the low-power revision carry the same logic in layouts of their own. All
three use the late kit's updated views (`eco/README.rst`). Their figures come
from the sign-off runs of run r21, in a working build begun empty whose inputs
are those of commit 864c608 (later commits change the register reset mutant's
target, documents, pending-row text and run records only). They equal run
r20's, whose layouts r21 reproduced.

| target | specification | release 1.9 database | 133 MHz grade | low-power revision |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns); the grade 133 MHz (7.5 ns) | met at 8.695 ns | met at 7.5 ns | met at 8.695 ns |
| setup at `slow_1p08V_125C`, 5% OCV, 3% uncertainty | slack at least 0 | +0.347 ns (func), +20.16 ns (shift) | +0.119 ns, +20.37 ns | +0.104 ns, +19.25 ns |
| hold at slow and fast, 50 ps uncertainty | slack at least 0 | +0.076 ns (func, fast), +0.089 ns (shift, fast) | +0.082 ns, +0.094 ns | +0.061 ns, +0.083 ns |
| port budgets (MAC, fabric, register) | 4.2, 4.35 (grade 3.75) and 8 ns | `sdc` and `slack` pass | the same | the same |
| outline | about 1.6:1, 250 x 250 um keep-out at the northeast corner, fixed at RTL freeze | 2,803.20 x 1,765.26 um with the frozen pins and pin order, `frozen` passes | the same | the same |
| starting utilization | 53% | 55.98% in the frozen outline, missed (own check) | | |
| static IR drop | 3% per rail | 0.079% | 0.094% | 0.101% |
| hold buffers (own check) | under 8% of cell area, 2% from release 1.1 | 0.86% | 1.01% | 2.24%, over the 2% of release 1.1 (listed) |
| banned cells of the late kit | none | none (own check) | none | none |
| steering latency | at most 9 cycles | 8 cycles (bench) | 8 cycles (7.5 ns) | 8 cycles |
| frame interval under overload | one header every 2 cycles; the fabric one frame every 2.0 cycles on average, at most every 2.02 over a run | 2.000 at every phase and list of the bench's cases, also on a deep list, at 24 start phases (`make rate-phases`) and 2.0000 on a deep list after a 3,000-cycle stall (`make rate-deep`) | the same at 7.5 ns | the same as the database |
| write queues | nothing lost, whatever the traffic | at most 4 and 5 of 8 words for every stream the parsers can send (`make rate-bound`), at most 5 proved on the RTL (`make rate-proof`) | the same logic | the same logic |
| size | about 31,000 instances (estimate) | 70,851 cells at synthesis, about twice the estimate (r01) | 71,360 | 69,492 |
| power on the workload, typical corner | revision: at least 10% below the chip database | 94.01 mW | 103.91 mW | 80.57 mW (-14.3%) |
| spare cells | for metal-only fixes | 119 clusters, 2,737 spares, 1,079 ties, 2.83% of the cell area | 122, 2,806, 1,102, 2.85% | 122, 2,806, 1,095, 2.84% |
| line and branch coverage | at least 90% each | 99.67% and 97.26% | 99.67% and 97.26% | 99.68% and 97.36% |
| mutants caught | at least 85% of the general draw | 26 of 30 (86.7%) | 25 of 30, open | 27 of 30 (90.0%) |

The figures of earlier databases are in [doc/releases.rst](doc/releases.rst) and their run records.

## Status

The runs `registers` and `reset` of the database, the grade and the
revision now read `SCRATCH`, `CMD_SID`, `CMD_OXID`, `CMD_ARG` and
`CMD_RESULT` after power-up and after a core reset that follows commands,
and expect 0 (`tests/regs_reset/bench.patch`). A mutant that resets
`CMD_SID` to all ones fails both runs in all three, and in the frozen RTL
with the patched bench (`make regs-reset-mutant`, in CI). The frozen level's own
function check keeps its locked bench, where the mutant still passes
(listed). No RTL changed; the three databases were laid out again in an
empty build folder and signed off again (r21).

Release 1.9 mends a throughput fault of release 1.8: at 7.5 ns, under
overload on a list that a held fabric had let grow deep, a link that waited
a cycle behind a pop's descriptor read cost the lookup an issue slot, and
the fabric saw one frame every 2.041 cycles. The link queue now has three
entries, and a writer with two words or fewer queued keeps off the reader's
next two banks. The bench's new case sees the fault on release 1.8 (`make
link-before`). The chip database, the grade and the revision were laid out
again (r20), the database and the grade from the release 1.8 placements.

- **The release 1.9 database is signed off.** `signoff` gives SIGNOFF PASS
  on `fcrx_fix` (31 checks passed, r21, every figure within the record
  that r20 wrote). Its general
  mutant draw catches 26 of 30: of the five survivors that releases 1.3 to
  1.8 kept, `fcrx_rob.sv:400` (a write queue entry's aborted flag) is now
  caught in the twelfth run, so the database's `tool:` row is gone. The
  control draw catches 19 of 20. The kit's extra DRC rules find no marker in its GDS (r20).
- **The 133 MHz grade is not signed off.** Its sign-off gives SIGNOFF OPEN
  on the general mutant draw alone (25 of 30 with the same five survivors,
  which the command's proof leaves undecided, `tool:` row in
  `signoff/pending`), with 30 checks passed and setup +0.119 ns at 7.5 ns
  (r21).
- **The low-power revision is signed off.** `signoff` gives SIGNOFF PASS
  on `fcrx_lp` (31 checks passed, r21, every figure within the record
  that r20 wrote). It draws 80.57 mW
  on the workload, 14.3% below the release 1.9 database, and its port traces
  equal the database's in every bench run at seeds 1 to 6. Its hold cells
  take 2.24% of the cell area, over the 2% of release 1.1 (the
  specification's 8% is met), so `make lp-checks` stops there and its sign-off
  was started by hand (listed in `signoff/pending`).
- CI passed on a clean clone of 7c7e654 (98 min, four jobs, beside the
  sign-offs, r21).
- Own checks: the write queues hold at most four and five of their eight
  words for every stream that the parsers can send, by an exhaustive search
  of the writers' rules (`make rate-bound`), and bench traces of the RTL
  follow those rules in every cycle (`make rate-replay`). On the RTL itself,
  k-induction proves that no write queue holds more than five words with
  free beats on both ports (`make rate-proof`, outside CI, r20). The
  database's cells fill 55.98% of the frozen outline, against the 53% that
  sized it at RTL freeze (listed in `signoff/pending`).
- After a fabric stall of 50 to 75 cycles under overload, the mended RTL's
  list can grow by some six frames once, up to 1,150 cycles after the
  release, and the fabric then loses about ten cycles (r20, 0.001 cycles a
  frame over a long run). The bench's case holds the fabric for 100 cycles,
  where this was not seen.
- The exception queue's head read has no case like the core queues'. The
  result half of release 1.7's register fault shows in no simulation. The
  frozen level's locked bench does not read the registers after reset, so a
  fault in their reset values passes its function check (r21). The
  registers that firmware writes are read after a core reset but not after
  `rst_mac_n` or `rst_reg_n` alone, which must leave them; only `SCRATCH`
  is read after those.
- The drain acknowledge deadlines are 7.2 us at 115 MHz and 7.5 us in the
  grade (F8, by reasoning). The locked benches keep older constants, and
  the 115 MHz park run asserts a loss at 9.0 us, where it is free (r15).
- Density rules were not run, since the block's GDS carries no metal fill,
  which is left to the chip. The design is about twice the size estimate
  because of register-heavy state (r01).

## Releases

| release | change |
|---|---|
| 1.9 | a link that waits behind a pop's read costs no lookup slot, the reader keeps its banks under overload, the three databases laid out again |
| 1.8 | write queues bounded for every stream, one busy list popped every two cycles, the three databases laid out again |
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
| `make ci` | the test command: `signoff`'s function checks of the frozen RTL and of the chip database's RTL with coverage, the benches of the grade and the revision, the grade's park and overload cases, the claim bound, the revision's port traces at seed 1, the chip database's flow to global placement (with its release 1.8 seed) with its floorplan, scan and early checks and equivalence of the placed netlist, the revision's flow to global placement, and the write queue bound, its trace replay, the release 1.8 cases on release 1.7, the overload at 24 start phases, the deep list at both clocks, the release 1.9 case on release 1.8, and a register reset mutant that the runs `registers` and `reset` must catch in the database, the grade, the revision and the frozen RTL with the patched bench |
| `make final gds handoff` | the frozen layout to a routed database and GDS, and its views (GDS, netlist, abstract LEF, pin order, SDC, SPEF and Liberty) |
| `make fix-spare handoff-fix handoff-compare-fix` | the release 1.9 database to a routed database with spare cells, placed from the release 1.8 placement (`make fix-seed`), its views with the spare-cell list, and their compare with the frozen views |
| `make function-fix fix-before rate-before` | design, bench and coverage of the chip database's RTL, and the cases of the release 1.7 and 1.8 mends on releases 1.3 and 1.7, which must show every fault |
| `make rate-bound rate-replay` | the exhaustive search of the frame writers for the write queues' bound (port 0 always first must overflow), and bench traces of the RTL's queue counts held to the search's rules (a changed trace must fail) |
| `make rate-proof` | k-induction on the reorder buffer's RTL: no write queue holds more than five words, and release 1.7 overflows (outside CI, about 11 minutes) |
| `make rate-deep` | overload on a list that a held fabric let grow deep, 49,000 cycles at 8.695 and 7.5 ns |
| `make link-before` | the deep-list case of the run `rate` on release 1.8 at 7.5 ns, where every kind and phase must miss, and the throughput run of the mended RTL at both clocks |
| `make regs-reset-mutant` | the runs `registers` and `reset` of the frozen RTL with the bench patch that reads the registers after reset, which must pass, then copies of that and of the database's, the grade's and the revision's sources with `CMD_SID` reset to all ones, where both runs must fail at `CMD_SID` |
| `make rate-phases` | the overload on one list at 24 start phases at both core clocks, and two link queue trials on the release 1.8 RTL that must miss at 8.695 ns (`RATE_TRIAL_DEEP=1` prints their deep-list figures) |
| `make grade-final grade-spare handoff-133` | the 133 MHz grade to a routed database, placed from the release 1.8 grade's placement (`make grade-seed`), its spare cells and its views |
| `make handoff-compare-133 grade-pins` | the grade's abstract, pin order and pin list against the chip database |
| `make function-grade eco-iface-bound` | design and bench of the grade at 7.5 ns, and the retire claim bound |
| `make park-133 retire-wait-133` | the grade's park and overload cases at seeds 1 to 6, and broken copies that must fail |
| `make park-window` | the first lost frame at every 0.1 us step of the drain acknowledge, at both core clocks (outside CI) |
| `make lp-spare handoff-lp handoff-compare-lp` | the low-power revision to a routed database with spare cells, its views, and their compare with the chip database's |
| `make lp-trace lp-trace-negative` | the revision's port traces against the chip database in every bench run at seeds 1 to 6, and a delayed copy that must differ |
| `make lp-power` | the power tables of the chip database and the revision, after their sign-off |
| `make signoff` | the frozen level, the release 1.9 database, the grade and the revision from a clean checkout to GDS, with `signoff` and our own checks (outside CI) |
| `make checks` | our own checks: four-state reset run, scan shift, hold-buffer area |
| `make mutant-proofs` | miter proofs of the five mutant survivors, each harness seen to fail (outside CI, up to an hour a proof; r10) |

The ECOs of releases 1.0 to 1.3 stay in the tree with their own targets
(`make eco`, `eco-retire`, `eco-spare`, their views, compares and pictures,
`function-retire` and `function-alloc`), outside `make signoff` and CI. They
last ran in the clean checkout of commit 26e900e (run r16). The release 1.7
database's own check of one spare tie net that sign-off's extraction split
(`make fix-net-wires`) is outside the sign-off chain since the release 1.8
layout has no such net, and last ran at commit 4f8660c (run r17). The release 1.8
databases build at commit 3efaaf7 (run r19).
