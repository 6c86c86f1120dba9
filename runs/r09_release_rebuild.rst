r09: bench census fix, release rebuild and the extra DRC rules
==============================================================

.. image:: r09_layout.png
   :width: 640

The frozen layout of the release build of commit ff44306.

The reset run's MAC reset census failed on some bench seeds, which r07 listed
as a weakness. Commit ff44306 fixes the census. It changes only the bench, so
we built the commit again from a clean checkout, ran the whole sign-off and
the release sign-off of both configurations, and ran the kit's extra DRC
rules, which the routine runs leave out, on both GDS files of the release
build.

The census fix
--------------

The MAC reset case resets port 0 when the port has sent a chosen number of
words since the last reset, modulo 16, and it fails unless the resets meet all
16 values. The loop read the word count at the rising edge, in the same time
step in which the MAC driver counts the word of that edge. Which of the two
ran first decided whether the count was one short, so the value recorded
after the falling edge was the target or the next value. With bench seeds 7,
9, 12 and 13 one value was never met::

   BENCH MAC resets met 15 of the 16 write-pointer values of port 0
   BENCH FAIL

The loop now reads the count at the falling edge, after the driver has
counted the word, and the reset follows after the same small offset as
before. The check is as strict as before (all 16 values). We ran the reset run
with bench seeds 1 to 24, and all eleven runs with bench seeds 2 to 8
(77 runs). Every run passed, and every reset run met 16 of 16 values.

Sign-off of the release build
-----------------------------

We cloned commit ff44306 into an empty folder, pointed ``build/`` at an empty
folder and ran, with an empty home folder, ``make signoff handoff handoff-eco
handoff-compare`` and then ``signoff run --release`` on both configurations,
each into a folder of its own. The machine has 15 cores. The layout stages
ran on 8 threads, the ECO and hand-off sessions on 4, and ``signoff`` with 8
jobs. The extra DRC runs below shared the machine for most of this time.

The flow repeated r07 exactly. The synthesized netlist, the final DEF of the
frozen layout and the ECO's DEF are byte-identical with those of the r08
build, the GDS files differ only in their time stamps, and every hand-off
view but the GDS is byte-identical. All sign-off figures equal those of r07,
and the mutant draws have the same verdicts, with the same five survivors.

::

   OPEN  mutants      1 of 2 items passed, 1212 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
           equivalent, 1 set aside)
   SIGNOFF OPEN fcrx (not signed off): 28 passed; open: mutants; not
   applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1449 s
   SIGNOFF OPEN fcrx_eco (not signed off): 29 passed; open: mutants; not
   applicable: lock, rebuilt, levels, faults

Release sign-off, last lines::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fcrx (not signed off): 28 passed; failed: mutants; not
   applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fcrx_eco (not signed off): 29 passed; failed: mutants; not
   applicable: lock, rebuilt, levels, faults

``make handoff-compare`` gave the same lines as in r08 (pin order equal, 420
signal pins; abstract equal outside the antenna areas, which differ on 405
pins). Each timing view was written in a session with only its own corner
loaded. The views keep their corners apart: the clock-to-output of
``fab_valid`` at the smallest load is 2.525 ns in the slow view, 1.570 ns in
the typical view and 1.033 ns in the fast view.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - ``make signoff handoff handoff-eco handoff-compare``
     - 51 min
   * - release sign-off, frozen
     - 24.6 min
   * - release sign-off, ECO
     - 24.7 min

The times are longer than in r08 because the two extra DRC runs held two
cores throughout.

Extra DRC rules
---------------

The routine runs set ``extra_rules = false``, as a release of this size
does, and run 590 of the kit's rules. We ran ``signoff run --only drc`` on the
frozen and ECO GDS of the r08 build with scratch copies of the two
configurations that differ only in ``extra_rules = true``. These GDS files
equal those of this build but for their time stamps. Both runs checked 862
rules and found no marker::

   PASS  drc          3 of 3 items passed, 7444 s
   PASS  drc          3 of 3 items passed, 7286 s

The extra rules' own deck took 1 h 58 min on one core in each run.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 and r08
     - r09
   * - reset run on bench seeds 1 to 20
     - 16 of 20 pass
     - 20 of 20 pass
   * - mutants caught, general draw
     - 25 of 30
     - 25 of 30
   * - mutants caught, control draw
     - 20 of 20
     - 20 of 20
   * - line and branch coverage
     - 98.7%, 96.6%
     - 98.7%, 96.6%
   * - bench simulation time, all runs (s)
     - 7.4
     - 6.1
   * - extra DRC rules on the current layouts
     - not run
     - 0 markers, frozen and ECO

The bench time is the sum of the eleven runs' wall times in sign-off's logs,
and it varies with the load on the machine.

Not run, or still open
----------------------

- The general mutant draw stays at 25 of 30 and is open in both
  configurations. The census fix did not change it. We also ran the draw
  once with ``patience = 15`` in a scratch copy of the configuration, to give
  sign-off's proof more time on the five survivors. The proofs still ran with
  their CPU limit of 20 s (``prlimit --cpu=20`` in each proof's command file),
  so the setting does not reach them, and the result was the same 25 of 30.
  The configuration was left as it was.
- Runs from a random start state (``+verilator+rand+reset+2``, simulator
  seeds 7, 8 and 11 of 1 to 16) still stop on the assertion
  ``list_inside_ring``, as described in ``r07_mutant_closure``.
- The kit's density rules, which need fill, were not run.
- ``make ci`` was not run in this checkout, and the lock check had nothing to
  compare in it. Both run in the working checkout.
- The build was not tried on a machine with only 8 cores.
