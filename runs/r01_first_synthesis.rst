r01: first full-size synthesis and the queue count
===================================================

The first synthesis of the complete RTL ran at the slow corner with the
technology LEF, every register kept under its own name, and the SRAM views
last. It gave 65,070 cells (11,949 registers) and 1.08 mm2 of standard cells
before scan replacement, against the specification's estimate of about 31,000
instances and 0.62 mm2. The RTL grew while the reorder buffer was completed,
and the same flow gave 77,750 cells a little later.

We then synthesized the same RTL at the ends and the middle of the accepted
queue range:

.. list-table::
   :header-rows: 1

   * - ``QUEUES``
     - cells
     - registers
     - synthesis clock estimate
   * - 4
     - 72,476
     - 11,990
     - 1.19 ns short
   * - 8
     - 77,750
     - 12,649
     - 1.57 ns short
   * - 12
     - 84,160
     - 13,298
     - 2.40 ns short

Each queue costs about 1,400 cells and 165 registers, so the queue count is
not what makes the block large. About half of the registers sit in the
reorder buffer and scheduler (list state, the 16-word staging window, write
queues, the release map), and 2,832 in the two receive ports (FIFO entries
and four header records per port with their first two words). With
``QUEUES`` at 4 the count would still be more than twice the estimate, and
the plan and the output interface ask for eight core queues, so ``QUEUES``
stays at 8. We report the figure and its cause and neither pad nor cut the
function.

The outline follows from the measured area: 1.42 mm2 of cells after scan
replacement plus 1.28 mm2 of macros at 53% of the core less the keep-out gives
a die of about 2,893 x 1,818 um at 1.59:1, in place of the plan's
2,450 x 1,530 um.

Not checked in this run: timing beyond the synthesis estimate, which ignores
the layout.
