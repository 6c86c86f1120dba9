r02: placed timing of the reorder buffer and scheduler
======================================================

.. image:: r02_layout.png
   :width: 640

The placement of the frozen RTL, drawn after the run that closed its timing.

The first timing-driven placement of the full netlist, with scan flops, clock
gates, 5% OCV and the setup uncertainty in, missed the core clock by 2.48 ns
(TNS -7,302 ns) at ``slow_1p08V_125C``. A later RTL of the reorder buffer
gave -3.04 ns. Every failing endpoint was in ``u_rob`` or ``u_rob.u_sched``:

::

   u_rob.u_sched.read_seq[1] -> u_rob.u_sched.job_queue[15]   -3.04 ns
   about 55 gate levels, with two xnor2_1 cells driving 0.09 pF (1 ns each)

Synthesis had estimated only 0.22 ns short, so the logic depth was close to
a whole period and placement added about 2.5 ns of wire and buffering across
the 2.9 mm die. The fix was in the RTL of the two units, one cause at a time,
each step placed again and the bench run in full:

- reader window candidates from registers only, one issue per bank from the
  lowest candidate, no chained adders in the count of words read
- write queues that shift, so the three oldest words need no pointer mux
- one-hot round robin with AND-OR head selection, room gating after the
  arbiter, frame length added in one adder
- read-ahead chaining decided per list and picked by a one-hot pop register,
  park lists holding only the fields they use

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - cells
     - worst path
   * - before
     - -3.04
     - -4,135
     - 67,861
     - ``u_sched.read_seq`` to ``u_sched.job_queue``
   * - reader candidates
     - -0.45
     - -3.39
     - 63,974
     - ``u_sched.fetch`` to ``bank_write_data``
   * - job queue, registered room
     - -0.02
     - -0.07
     - 62,857
     - ``write_head`` to ``bank_address``
   * - one-hot arbiter
     - +0.28
     - 0
     - 62,989
     - ``read_seq`` to ``skid_beat``
   * - one-hot pop, read-ahead chain
     - +0.33
     - 0
     - 62,127
     - ``fetch_room`` to ``stage_tag``
   * - completion fix (commit 7b4fe2b)
     - +0.33
     - 0
     - 62,423
     - SRAM read-data capture of the frame store

The last step also fixed a fault that the bench showed once (a queue that
stopped in the error run): a completion that arrived in the cycle in which a
pop promoted its frame to the head was written into the emptied second item.

The same netlist placed twice moves by about 0.3 ns, so a single run within
that band decided nothing. Throughput and latency stayed as specified: one
frame every 2.0 cycles under header-only overload and 8 cycles of steering
latency in the bench. Clock tree and routing were not part of these runs.
