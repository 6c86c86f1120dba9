r07: mutant closure and the CDC FIFO fix
========================================

.. image:: r07_layout.png
   :width: 640

The frozen layout rebuilt on the RTL of commit 7c647a7.

At r05 and r06 every sign-off check passed but the general mutant draw, where
the bench caught 23 of 30 mutants and 26 are needed. We took each of the seven
survivors as a weakness of the bench and made three attempts at better tests,
each a class of test. The third found a design bug, which is fixed in the RTL.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - attempt
     - what was added
     - survivors caught
   * - departure timing (30983ed)
     - The specification now gives the first and last beat edges of a lone
       frame and of frame pairs that meet at the lookup or at the
       completions (section Steering latency, Departure under contention).
       The latency run checks them exactly at every one of its 64 MAC phase
       steps, with the two frames' queues rotated over all nine queues.
     - the queue 2 eligibility mutant (``fcrx_sched.sv:151``)
   * - idle outputs (7ea88a2)
     - The interface gives the fabric outputs while ``fab_valid`` is low (the
       last beat offered, zero from a core reset until the first beat) and
       the register outputs outside ``reg_ack`` (zero), and the monitors
       check them in every cycle of every run.
     - none
   * - resets, drops and write-queue pressure (d53a14e, 5971921)
     - In the errors run, 100-frame blocks sent with no gap on port 0 and on
       both ports (one-word frames, frames cut by the next SOF after 1, 2,
       3 and 5 words or by a one-word frame, a one-word and four-word mix),
       each checked exactly against the counters; a frame dropped at SOF
       for a full ring that ends by EOF, idle time-out, SOF or MAC reset,
       followed at once by a frame that must be delivered; short frames
       with pauses of 1 to 15 cycles on both ports. In the reset run, each
       reset alone and all three together at their minimum lengths with
       frames open on both ports, and a frame and a register access in the
       first cycle after each release.
     - none

The third attempt's first case failed on the unmutated design, so the RTL
changed before the draw was run again.

The CDC FIFO overrun
--------------------

One-word frames (SOF and EOF on one beat) sent back to back on port 0 with no
idle cycle stopped the run on the twelfth frame::

   %Error: fcrx_cdc_fifo.sv:129: fcrx_cdc_fifo: 5 words waiting

Frames cut by the next SOF after 1, 2, 3 or 5 words, and a mix in which every
third frame had one word, failed in the same way. With the occupancy
assertion raised in a scratch copy, the 8-entry FIFO overflowed: of 100
one-word frames the counters saw 68, so 32 SOFs were lost without a count,
and in the mix a 4-word frame was delivered twice.

The parser needs a beat of its own to abort a cut frame or a one-word frame,
and it held the next word in the FIFO for that cycle. The core clock is only
8% faster than the MAC clock, so a run of such frames with no gap filled the
FIFO. Since commit 7c647a7 the parser holds a word only while the FIFO shows
no second word behind it. Otherwise it pops the SOF word at once, the cut
frame still gets its abort beat, and the new frame is dropped at its SOF and
counted in ``EV_DROP_SOF``. The interface and the specification (section CDC
FIFO) state the rule. In the scratch probes the parser then saw at most two
words on either port, and every frame was delivered once or counted. With a
gap of one idle cycle, as every real MAC leaves, the failing cases had passed
before the fix too.

The same commit disables the RTL's assertions while their domain is in reset.
Runs from a random start state (``+verilator+rand+reset+2``) had stopped on
them before the reset acted.

Mutants after the changes
-------------------------

The RTL change moved the draw slightly. The parser survivor of r05 (the drop
state written as idle) left the draw, and another caught mutant took its
number. Sign-off on commit b5ad54b catches 25 of the 30 general mutants, one
short of the 26 needed, and 20 of the 20 control mutants.

For each of the five survivors a copy of the RTL with the change applied was
simulated on all eleven runs, with every output of the block printed at each
edge of its clock whenever it changed, and the prints were compared with
those of the unchanged RTL. No output differed in any cycle of any run. That
shows only that these runs do not reach a difference. Why none is reachable
is the argument in the last column, which is an argument and not a proof.
Sign-off's own proof did not decide any of them within its time.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - survivor
     - change
     - argument
   * - ``fcrx_migrate.sv:68``
     - the kind check of a drain acknowledge always true
     - ``marker_left`` is set only by a marker that is not internal, which
       only a migrating slot sends (RTL assertion ``marker_for_busy_slot``),
       and a claim clears it, so ``marker_left`` already implies a migration
   * - ``fcrx_sram_512x32.sv:37``
     - ``u_desc.read_data`` never reset
     - the register loads in every cycle, and the reorder buffer reads it
       only for a descriptor return (``track_valid[2]``), which is reset
   * - ``fcrx_sched.sv:586``
     - ``fetch_remaining`` never reset
     - every use is qualified by ``fetch_busy``, which is reset, and a load
       writes both together
   * - ``fcrx_rob.sv:381``
     - the ``aborted`` bit of port 0's write-queue entry 3 inverted
     - port 0 takes its bank first, so with two words queued every bank is
       open to it and it pops in every cycle. Its queue never holds more than
       two entries, entry 3 is never loaded, and an unloaded entry is never
       read (the scratch probes read a largest count of 2 under every
       pattern)
   * - ``fcrx_rob.sv:268``
     - ``beat_valid && in_frame`` dropped from the dropping branch, for
       ``abort_ring`` only
     - ``abort_ring`` is set only in the next branch, where ``beat_valid``
       and ``in_frame`` already hold, so the condition is the same Boolean
       function

Hold cells by endpoint class
----------------------------

This section is a diagnosis of the r05 layout, and nothing was changed for
it. We ran a copy of the clock tree stage on the frozen ``3_place.odb`` of
r05 at four threads (``make hold-classes``), with ``scripts/hold_classes.tcl``
sourced just before and after both hold repairs. The hold figures in the
copy's log equal those in r05's ``4_cts.log``, and its ``4_cts.def`` is
byte-identical to r05's, although r05 ran at eight threads. The repair counts
every endpoint below its margin as a violation, so the 8,717 shift-mode
endpoints are those under 0.2 ns, and only 32 were negative (TNS -0.521 ns).
The 815 endpoints of r05's first result came from sign-off on the routed
layout before the shift-mode repair existed.

Functional repair, 0.1 ns margin (negative endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - buffers
     - area (um2)
     - share
   * - chain hops (scan data pins)
     - 281 (5)
     - 283
     - 2,438.6
     - 37.7%
   * - other flop D pins
     - 412 (4)
     - 155
     - 1,535.0
     - 23.7%
   * - SRAM pins
     - 174 (130)
     - 181
     - 2,493.0
     - 38.6%
   * - synchronizers, ports, other
     - 0
     - 0
     - 0
     - 0
   * - total
     - 867 (139)
     - 619
     - 6,466.5
     - 100%

Shift-mode repair, 0.2 ns margin:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - buffers
     - area (um2)
     - share
   * - chain hops (scan data pins)
     - 7,560 (0)
     - 6,894
     - 66,648.4
     - 88.1%
   * - other flop D pins
     - 808 (0)
     - 591
     - 7,217.7
     - 9.5%
   * - synchronizer first stages
     - 12 (11)
     - 14
     - 201.4
     - 0.3%
   * - SRAM pins
     - 175 (0)
     - 74
     - 722.1
     - 1.0%
   * - output ports
     - 160 (21)
     - 99
     - 818.3
     - 1.1%
   * - other
     - 2 (0)
     - 1
     - 7.3
     - 0.0%
   * - total
     - 8,717 (32)
     - 7,673
     - 75,615.1
     - 100%

Causes by class:

- Chain hops. The chains are stitched per clock, so no hop crosses domains.
  Of the 7,560 hops, 7,559 have the same slack in functional mode, where the
  first repair had left them at 0.100 ns or more. They fall under 0.2 ns only
  because the shift margin is twice the functional one. Hops ordered by
  location are short (0.15 ns of clock-to-Q and wire at the fast corner) and
  see the local skew of their own tree (median +0.13 ns). The core chains
  took 52,249 um2 and the MAC chain 14,173 um2.
- Other flop D pins. 329 endpoints are crossings that are timed only in shift
  mode: 257 FIFO entries read by the parsers and 72 ``u_regs.hold_wdata``
  paths into core registers. The worst is +0.018 ns. The trees are balanced
  on mean arrival at the slow corner only (core 1.983, MAC 1.958, register
  2.054 ns), and at the fast corner the core tree is later (0.974 ns against
  0.843 and 0.890 ns). These took 3,969 um2. The other 479 endpoints had the
  same slack in functional mode.
- Synchronizer first stages. These are real misses, down to -0.065 ns
  (``u_alive_sync`` and ``u_write_sync`` of both FIFOs, and
  ``u_request_sync``). A direct 0.16 ns wire races the core tree, which
  arrives about 0.24 ns after the launching tree.
- SRAM pins. All are core to core, with the same slack as in functional mode,
  from +0.102 ns up. Only the larger margin brought them in.
- Output ports. 21 ``reg_rdata`` ports are negative, down to -0.017 ns. The
  output hold counts from the shift clock's mean-arrival register (1.023 ns
  at the fast corner), but ``clk_reg`` registers launch at 0.84 ns.
- Other. The ``rst_mac_n`` removal checks at ``u_mac_reset_sync``, at
  +0.150 ns.
- In the functional repair, 130 SRAM pins (``A_DIN`` and ``A_BM``) are
  negative at the slow corner, down to -0.292 ns, because the SRAM's hold
  there (0.7 to 1.0 ns) exceeds the 0.6 ns clock advance plus the data path.
  The scan data pins are timed with ``scan_en`` low too, and 280 core hops
  miss the margin from the same local skew. Of the flop D endpoints, 403 are
  fed by input ports.

The r05 layout holds 9,392 hold cells, 96,493 of 1,484,127 um2 (6.50%). By
origin: the shift repair 7,672 cells and 75,876 um2 (5.11%, of which the
chain hops are 66,814 um2 or 4.50%), the functional repair 619 cells and
8,479 um2 (0.57%), the routing stage 935 cells and 9,613 um2 (0.65%), and
port buffers sized into delay cells 166 cells and 2,526 um2 (0.17%). The
figures suggest that the shift margin, not the clock skew between domains,
sets most of the hold area, so an area recovery would start there.

Not checked in this diagnosis: all figures are at placement estimates; no
shift-mode sign-off was run on a layout without the chain padding; 719 shift
cells reach endpoints of more than one class and each is charged to its worst
endpoint; resized cells are not counted (45 cells and 352 um2 in the
functional repair, 418 and 2,745 um2 in the shift repair); the ECO layout was
not classified.

Sign-off of both databases
--------------------------

``make signoff`` ran on commit b5ad54b from a clean checkout into an empty
build folder (the release build of r08). The flow rebuilt the frozen layout on
the fixed RTL with the outline unchanged, and the ECO ran on it. The frozen
configuration gave SIGNOFF OPEN with 28 checks passed, and the ECO
configuration SIGNOFF OPEN with 29 checks passed, ``frozen`` among them (logic, ports,
pin shapes, pin order and outline kept). The one open item of each is the general mutant
draw.

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
           equivalent, 1 set aside)
   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants

The project's own checks passed on the frozen layout: the four-state reset
runs on the RTL and the routed netlist (0 unknown samples), the scan shift
through all eight chains (3,760 shift cycles, 0 mismatches) and the hold
cells (5.99% of cell area). On the ECO database the banned-cell check found
none (27,477 replaced) and the hold cells took 6.18%.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 and r06
     - r07
   * - mutants caught, general draw
     - 23 of 30
     - 25 of 30
   * - mutants caught, control draw
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 98.7%
     - 98.7%
   * - branch coverage
     - 96.6%
     - 96.6%
   * - bench simulation time, all runs (s)
     - 4.5
     - 7.4
   * - synthesized cells
     - 62,414
     - 62,092
   * - setup, func, slow (ns)
     - +0.277
     - +0.606
   * - hold, worst (ns)
     - +0.094 (func, fast)
     - +0.111 (func, fast)
   * - hold cells, share of cell area
     - 6.50%
     - 5.99%
   * - static IR drop
     - 0.095%
     - 0.060%
   * - power (mW)
     - 85.7
     - 84.9
   * - ECO setup, func, slow (ns)
     - +0.198
     - +0.382
   * - ECO hold, worst (ns)
     - +0.029 (shift, fast)
     - +0.044 (shift, fast)
   * - ECO banned instances replaced
     - 27,760
     - 27,477

The bench time is the sum of the eleven runs' simulation times as sign-off
reports them. The layout moved with the new netlist, and its slack and hold
area came out better at the same outline and settings.

Weaknesses seen and not fixed
-----------------------------

- The MAC reset case of the reset run counts the write-pointer values at
  which the reset falls. With other simulator seeds (9, 12 and 13) it met only
  15 of the 16 values and failed. Sign-off runs seed 1, on which it passes.
- Runs from a random start state (``+verilator+rand+reset+2``, seeds 7 and 8)
  still stop on the assertion ``list_inside_ring``. The list registers sit
  behind a clock gate, and a reset synchronizer that starts at 0 gives the
  simulator no falling reset edge, so it never applies their asynchronous
  reset. A flop with an asynchronous reset clears at the level, so we take
  this as a property of the simulation and not of the design. Gate-level
  simulation from random starts passes in sign-off.

Not run: the extra DRC rules, as in r05 and r06, and a formal proof of the
five survivors.
