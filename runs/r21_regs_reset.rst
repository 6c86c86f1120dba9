r21: register values after reset in the bench, the three databases signed off again
===================================================================================

.. image:: r21_layout.png
   :width: 640

The release 1.9 database ``fcrx_fix`` after its spare-cell stage, laid out again in an
empty build folder on a new machine. The picture is byte for byte that of run r20, and
the spare stages of the three databases placed the same clusters, spares and tie cells
as in r20 (119, 122 and 122 clusters; 2,737, 2,806 and 2,806 spares; 1,079, 1,102 and
1,095 tie cells). No RTL, constraint or flow file changed.

Fault that no run saw
---------------------

A mutant that resets ``CMD_SID`` to all ones (``rtl/fcrx_regs.sv`` line 414,
``cmd_sid <= '1``) passed every run. Each command of the bench writes ``CMD_SID``
before ``CMD_OP``, and no run read ``SCRATCH``, ``CMD_SID``, ``CMD_OXID``, ``CMD_ARG``
or ``CMD_RESULT`` before writing them, although the interface's register map has every
register that holds state cleared by ``rst_core_n``. Of the five, only ``SCRATCH`` was
read after a core reset. A copy of the frozen RTL with the mutant and the locked bench
gives ``BENCH PASS`` in both runs.

Cases
-----

``tests/regs_reset/bench.patch`` adds ``expect_registers_clear``, which reads the five
registers and expects 0:

- the run ``registers`` calls it right after power-up;
- the run ``reset`` calls it after the power-up with every reset at its shortest, and
  after the core reset during a full-size frame, which follows two installs (in place
  of the ``SCRATCH`` read there).

The chip database, the grade and the revision take the patch last in their source
chains. The frozen level's function check keeps its locked bench, which cannot take the
patch, so that check still passes the mutant (listed).

``make regs-reset-mutant`` (in CI) runs both runs on the frozen RTL with the patched
bench, which must pass, and then on copies of the four sources with the mutant, where
both runs must fail at ``CMD_SID``::

   regs-reset-mutant: frozen RTL with the patched bench, registers: BENCH PASS
   regs-reset-mutant: frozen RTL with the patched bench, reset: BENCH PASS
   regs-reset-mutant: database registers: ERROR 10132.857 ns (core cycle 1165): register 010 reads 00ffffff after power-up, expected 0
   regs-reset-mutant: database reset: ERROR 592.857 ns (core cycle 68): register 010 reads 00ffffff after a power-up with the shortest resets, expected 0
   regs-reset-mutant: grade registers: ERROR 9532.857 ns (core cycle 1271): register 010 reads 00ffffff after power-up, expected 0
   regs-reset-mutant: grade reset: ERROR 572.857 ns (core cycle 76): register 010 reads 00ffffff after a power-up with the shortest resets, expected 0
   regs-reset-mutant: revision registers: ERROR 10132.857 ns (core cycle 1165): register 010 reads 00ffffff after power-up, expected 0
   regs-reset-mutant: revision reset: ERROR 592.857 ns (core cycle 68): register 010 reads 00ffffff after a power-up with the shortest resets, expected 0
   regs-reset-mutant: frozen registers: ERROR 10132.857 ns (core cycle 1165): register 010 reads 00ffffff after power-up, expected 0
   regs-reset-mutant: frozen reset: ERROR 592.857 ns (core cycle 68): register 010 reads 00ffffff after a power-up with the shortest resets, expected 0

The run ``reset`` also fails on the mutant after the core reset that follows the
installs (``register 010 reads 00ffffff after a core reset that followed commands``, at
27,672.857 ns). With the bench patch left out (``REGS_BENCH_PATCHES=``) the target
stops at its first copy::

   database registers: the mutant passed

The twelve runs of the three configurations pass with the patch in their sign-offs
below and in ``make ci``.

Sign-off
--------

Own checks before the sign-offs, in the same build: no banned cell in the three
databases; hold cells 0.86%, 1.01% and 2.24% of the cell area (the revision's over the
2% of release 1.1, so ``make lp-checks`` stops at that line and its remaining checks
and sign-off were run by hand, as in r20); the four-state reset run (0 unknown samples)
and the scan shift (8 chains, 0 mismatches) pass on the three delivered netlists; our
own equivalence check proves the delivered netlists of the database and the revision
equal to their RTL.

``signoff run`` without ``--record`` on the database, then the grade and the revision,
one at a time, so that the record check compares every figure with ``runs/signoff.csv``
as r20 wrote it::

   PASS  frozen       4 of 4 items passed, 399 s
   PASS  slack        42 of 42 items passed, 2126 s
   PASS  bench        17 of 17 items passed, 2702 s
   PASS  coverage     3 of 3 items passed, 2738 s
   PASS  gatesim      24 of 24 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3424 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fcrx_fix: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 367 s
   PASS  bench        17 of 17 items passed, 3470 s
   PASS  slack        42 of 42 items passed, 4129 s
   PASS  coverage     3 of 3 items passed, 5019 s
   PASS  gatesim      24 of 24 items passed, 5355 s
   OPEN  mutants      1 of 2 items passed, 5611 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN fcrx_133 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 294 s
   PASS  bench        17 of 17 items passed, 2718 s
   PASS  coverage     3 of 3 items passed, 2760 s
   PASS  slack        42 of 42 items passed, 2802 s
   PASS  gatesim      24 of 24 items passed, 3034 s
   PASS  mutants      2 of 2 items passed, 3422 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fcrx_lp: 31 passed; not applicable: rebuilt, levels, faults

The record checks pass, so no figure moved by more than the command's 2%; the figures
below equal r20's to the digits shown. The general draws catch as many as in r20: the
database's keeps ``fcrx_migrate.sv:68``, ``fcrx_sram_512x32.sv:37``,
``fcrx_sched.sv:589`` and ``fcrx_rob.sv:272``, the grade's those four and
``fcrx_rob.sv:400``, as in r20, and the revision's ``fcrx_migrate.sv:68``,
``fcrx_sched.sv:587`` and ``fcrx_rob.sv:272``. Each control draw catches 19 of 20 with
``fcrx_regs.sv:148`` left. The grade's ``tool:`` row was tried again and says so.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - database
     - 133 MHz grade
     - revision
   * - setup, func and shift, slow
     - +0.347, +20.16 ns
     - +0.119, +20.37 ns
     - +0.104, +19.25 ns
   * - hold, func and shift, fast
     - +0.076, +0.089 ns
     - +0.082, +0.094 ns
     - +0.061, +0.083 ns
   * - power on the workload
     - 94.01 mW
     - 103.91 mW
     - 80.57 mW (-14.3%)
   * - static IR drop
     - 0.079%
     - 0.094%
     - 0.101%
   * - coverage, lines and branches
     - 99.67%, 97.26%
     - 99.67%, 97.26%
     - 99.68%, 97.36%
   * - mutants, general and control draws
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - cells at synthesis
     - 70,851
     - 71,360
     - 69,492

Other runs
----------

- ``make lp-trace``: the revision's port traces equal the database's in all 72
  compares (twelve runs at seeds 1 to 6, with the bench patch in both).
- ``make ci`` passed on a clean clone of commit 864c608 in 85 min 28 s and on a clean
  clone of commit 7c7e654 (with the frozen RTL in ``make regs-reset-mutant``) in
  97 min 48 s, each with four jobs beside the sign-offs.
- Not run again in r21: the views and their compares, the kit's extra DRC rules,
  ``make rate-proof`` and the power tables; their inputs did not change, and their
  figures stay those of r20.

Not checked, and listed
-----------------------

- The frozen level's function check runs its locked bench, which does not read the
  registers after reset, so the mutant passes there; ``make regs-reset-mutant`` shows
  the patched bench catching it on the frozen RTL, outside the sign-off.
- ``CMD_SID``, ``CMD_OXID``, ``CMD_ARG`` and ``SCRATCH`` are read after a core reset, not
  after ``rst_mac_n`` or ``rst_reg_n`` alone, where the register map has them keep their
  value; only ``SCRATCH`` is read after those (run ``reset``, resets in traffic).
