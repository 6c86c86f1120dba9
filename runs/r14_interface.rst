r14: MAC reset window, retire order and the claim bound
=======================================================

A reading of release 1.3 against the interface document found two statements
that the RTL does not meet. A MAC reset loses words that the port has already
taken (F5), and a new exchange of a retired key can leave before the retired
exchange's parked frames (F6). We kept both behaviours and corrected the
interface document (MAC receive ports, Resets, Counters, Requests that meet),
the specification (Resets, Install and retire, RTL freeze) and the design
review. No RTL changed. The same bench patch asserts F4's claim bound, which
run r13 had only argued and seen.

The cases are in ``eco/interface/bench.patch``, which applies after the
retire RTL and bench patches and the allocating bench patch and only adds
lines. It adds ``tb/bench_interface.svh`` with the runs ``reset_window`` and
``retire_order``, the run ``retire_alloc_interface`` (the three retire
cases, the two allocating cases, then both new cases), and
``tb/fcrx_claim_bound.sv``. ``eco/interface.mk`` builds the patched copy in
``build/eco_iface/src`` and a design file whose twelfth run is
``retire_alloc_interface``, so sign-off keeps twelve runs.

MAC reset window (F5)
---------------------

``rst_mac_n`` reaches the write side of each port asynchronously
(``writer_rst_n`` in ``fcrx_rx_port``) and clears the FIFO's write pointer and
entries at once (``fcrx_cdc_fifo``). The parser reads a word at the third core
edge after the MAC edge that took it, so a word taken less than that before
the reset is lost. An SOF word lost this way takes its frame with it, and no
counter sees the frame. A header-only frame whose EOF word is still in the
FIFO is aborted and counted in ``EV_ABORT_OPEN`` although the MAC had sent
it whole.

``reset_window`` sends header-only frames of installed exchanges and lines up
the MAC clock so that the chosen word (SOF, or the EOF of the frame) is taken
0.10 ns to 7.71 ns after a core edge, at eight phases 1.087 ns apart, on
port 0 and port 1 in turn. For each word and phase the 30 ns reset falls at
six points: 1 ns after the taking edge, 1 ns after core edges 1, 2 and 4,
and 0.25 ns before and after core edge 3. The bench predicts each outcome
from its own record of the edges, with the read at core edge 3, and checks
the outcome and the counters of the port after every position.

.. list-table:: Read edge of the SOF word by phase (both RTLs)
   :header-rows: 1

   * - Taking edge after a core edge (ns)
     - Read after the taking edge (ns)
     - MAC cycles
     - Reset 0.25 ns before the read
     - Reset 0.25 ns after the read
   * - 0.10
     - 25.99
     - 2.76
     - lost
     - aborted
   * - 1.19
     - 24.90
     - 2.65
     - lost
     - aborted
   * - 2.27
     - 23.81
     - 2.53
     - lost
     - aborted
   * - 3.36
     - 22.73
     - 2.41
     - lost
     - aborted
   * - 4.45
     - 21.64
     - 2.30
     - lost
     - aborted
   * - 5.54
     - 20.55
     - 2.18
     - lost
     - aborted
   * - 6.62
     - 19.46
     - 2.07
     - lost
     - aborted
   * - 7.71
     - 18.38
     - 1.95
     - lost
     - aborted

.. list-table:: Outcomes over the eight phases (both RTLs)
   :header-rows: 1

   * - Reset at
     - After the SOF word
     - After the EOF word
   * - taking edge + 1 ns
     - 8 lost
     - 5 lost, 3 aborted
   * - core edge 1 + 1 ns, core edge 2 + 1 ns, core edge 3 - 0.25 ns
     - 8 lost each
     - 8 aborted each
   * - core edge 3 + 0.25 ns, core edge 4 + 1 ns
     - 8 aborted each
     - 8 delivered each

After the EOF word, a reset 1 ns after the taking edge loses the whole frame
at five phases, because the SOF, taken two MAC cycles earlier, has not been
read either. The lines of the run::

   BENCH reset_window: unread up to 25.736 ns (2 core edges, 2.73 MAC cycles), read from 18.625 ns (3 core edges)
   BENCH reset_window: 37 lost, 43 aborted, 16 delivered, 43 misses and 18 unknown types counted
   BENCH reset_window port 0: 48 offered, 29 admitted, 0 dropped, 0 park drops
   BENCH reset_window port 1: 48 offered, 30 admitted, 0 dropped, 0 park drops

- The window is more than 2 and at most 3 core cycles in simulation (up to
  26.0 ns here, under 2.8 MAC cycles). A metastable first synchronizer stage
  adds one core cycle in silicon, so the interface gives at most 4 core
  cycles (34.8 ns), which is under 4 MAC cycles. Both are under the 60 ns
  that the bench's reset cases excuse (``FIFO_FLIGHT_NS``), and the case
  fails otherwise.
- The 96 offered frames equal the 59 admitted plus the 37 lost in the window,
  with no drop at SOF. Every aborted frame was counted once in
  ``EV_ABORT_OPEN`` and once in ``EV_TX_ABORTED``, and every delivered one
  in ``EV_TX_FRAME``.
- Each aborted frame was looked up once, with the words it had read or its
  abort record, and counted as a miss (18 of them also as an unknown type),
  as the counters define.

Retire order against a new exchange (F6)
----------------------------------------

The splice of a retire appends the parked frames to the exception list, but a
later FCP_CMND of the key allocates on a core queue and is scheduled on its
own. ``retire_order`` installs exchange X on queue 3 and sends a 40-word frame
of X with 12 idle cycles after each word, so that the retire's marker waits
behind it. After the retire is accepted, a header-only frame P of X parks,
and a 50-word miss of another key, paced the same way, opens at the head of
the exception list. When the splice has been counted, port 1 sends a
header-only miss L of X, a header-only FCP_CMND N of X and a data frame of
N's exchange::

   BENCH retire_order: owner's frame at 2353, new FCP_CMND at 2421 on queue 0, parked frame at 2691, later miss at 2693
   BENCH retire_order: the new exchange left before the parked frame

N leaves 270 cycles before P, and P leaves with reason 5 after the owner's
frame and before L, as the corrected interface gives. N's two frames leave in
order on queue 0, and the counters show one retire, one splice, one
allocation and two misses. The case fails if the open miss was not linked
before the splice or ended before N left, since the order would then not be
tested.

Claim bound (F4)
----------------

``tb/fcrx_claim_bound.sv`` binds a module into ``fcrx_xlookup`` that asserts
``retire_claims`` plus ``allocating`` at 3 or less in every core cycle, with a
4-bit sum, and prints the largest total. Sign-off's bench may not reach inside
the design (its design check failed with ``bench/inside`` while the file was
in the bench's list), so the file is not in the design file. ``make
eco-iface-bound`` runs the twelfth run with it in the simulator. The frozen
lookup has neither signal, and the implicit connection (``.*``) then stops
the compile instead of binding an undriven net, so the frozen RTL ran
without the file.

.. list-table:: Largest claims plus allocating lookups, release 1.3 RTL
   :header-rows: 1

   * - Run
     - Largest
   * - ``retire_full``
     - 3
   * - ``retire_race``, ``retire_stale``, ``alloc_overload``, ``alloc_line``,
       ``workload``, ``errors``
     - 2
   * - ``latency``, ``registers``, ``model``, ``vectors``, ``retire_order``
     - 1
   * - ``overload``, ``overload_one``, ``migrate``, ``park``, ``reset``,
       ``reset_window``
     - 0
   * - ``retire_alloc_interface``
     - 3

A scratch copy of the release 1.3 RTL with the hold raised to 4 claims
(``retire_claims + allocating >= 3'd4``) fails the assertion in
``retire_full``, in both simulators::

   [25040000] %Error: fcrx_claim_bound.sv:19: Assertion failed in fcrx_tb.dut.u_xlookup.u_claim_bound.claims_bounded: fcrx_claim_bound: 3 retire claims and 1 allocating lookups

Verilator stops there. The team's simulator goes on and also shows 4 claims
and 0 allocating lookups, the retire patch's own ``retire_link_free``
assertion fails, and the drain acknowledge is never answered, so F1's stop
returns. The other four retire and allocating cases pass on that copy, and
the copy was not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (7c647a7) with the three bench patches
     - Release 1.3 RTL with the three bench patches
   * - ``reset_window``, bench seeds 1 to 6
     - pass, same outcomes at every position
     - pass, same outcomes at every position
   * - ``retire_order``, bench seeds 1 to 6
     - pass, N before P
     - pass, N before P
   * - the eleven earlier runs
     - pass
     - pass
   * - ``alloc_overload``, ``alloc_line``
     - pass (2.0 cycles, 286 and 0 drops)
     - pass (2.0 cycles, 285 and 0 drops)
   * - ``retire_alloc_interface``
     - fails in ``retire_full``, its first case, as F1 gives
     - pass
   * - sign-off, ``--only design,bench,coverage``
     - not run
     - design 14 of 14, bench 17 of 17, lines 99.48% and branches 96.96%
       (98.91% and 96.79% with ``retire_alloc``)

- The bench ran in Verilator with sign-off's build options, and sign-off ran
  on a scratch copy of ``signoff/fcrx_eco_spare.toml`` naming
  ``build/eco_iface/design.json``. In the team's simulator the twelfth run
  with the bound file passed on the release 1.3 RTL (largest total 3), and
  ``reset_window`` and ``retire_order`` passed on the frozen RTL with the
  same outcomes.
- ``reset_window`` simulates 251 us and ``retire_order`` 52 us. They took
  0.5 s to 0.7 s and 0.1 s of CPU in Verilator, on a machine shared with
  other builds. In sign-off the twelfth run took 3.1 s and the twelve runs
  10.1 s together (6.9 s in release 1.3's run with ``retire_alloc``).
- Seeds were the bench's ``+seed`` 1 to 6 and its default, with Verilator's
  seed 1. The outcomes of both new cases do not depend on the seed. Inside
  the twelfth run, after the other cases, N left 267 cycles before P.

Not checked
-----------

- The fourth core edge of a metastable synchronizer stage, which simulation
  never shows. The 34.8 ns bound comes from the specification's FIFO
  occupancy argument, not from a run.
- A MAC reset while a frame is being dropped at SOF, after a one-word frame
  or in the middle of a long frame. Only header-only frames were sent.
- The new cases on netlists, and mutants. The bound runs only in ``make
  eco-iface-bound``, not in sign-off.
- The new cases within the twelfth run on the frozen RTL, which stops in
  ``retire_full``. They ran there one at a time.
