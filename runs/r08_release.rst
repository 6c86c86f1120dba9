r08: release 1.0 from a clean checkout
======================================

.. image:: r08_layout.png
   :width: 640

The ECO database of the release build.

We cloned commit b5ad54b into an empty folder, pointed ``build/`` at an empty
folder and ran, with an empty home folder, ``.ci/run`` (which calls
``make ci``), then ``make signoff handoff handoff-eco handoff-compare``, then
``signoff run --release`` on both configurations, each into a folder of its
own. The machine has 15 cores and 48 GB. The layout stages ran on 8 threads,
the ECO and the hand-off sessions on 4, and ``signoff`` with 8 jobs. No stage
takes a fixed CPU set any longer, and none asks for more than 8 threads or
jobs. The build was not tried on a machine with only 8 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - ``make ci`` (function checks, synthesis, floorplan, placement, floorplan
       check, early sign-off, equivalence of the placed netlist)
     - 8.9 min
   * - clock tree, routing, final and GDS
     - 2.5 min
   * - sign-off of the frozen database
     - 20.5 min
   * - own checks (four-state runs, scan shift, hold area)
     - 0.2 min
   * - kit update and ECO with its GDS
     - 1.4 min
   * - sign-off of the ECO database, with the banned-cell and hold checks
     - 21.3 min
   * - hand-off views of both databases and their compare
     - 1.3 min
   * - ``make ci`` and ``make signoff handoff handoff-eco handoff-compare``
     - 56 min
   * - release sign-off, frozen
     - 20.0 min
   * - release sign-off, ECO
     - 20.2 min

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - ``signoff run``
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 29 passed
   * - ``signoff run --release``
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF FAIL, 29 passed
   * - open item
     - general mutant draw, 25 of 30
     - general mutant draw, 25 of 30
   * - setup, func, slow (ns)
     - +0.606
     - +0.382
   * - hold, worst (ns)
     - +0.111 (func, fast)
     - +0.044 (shift, fast)
   * - hold cells, share of cell area
     - 5.99%
     - 6.18%
   * - static IR drop
     - 0.060% (0.72 mV)
     - 0.068% (0.82 mV)
   * - power on the workload, typical (mW)
     - 84.9
     - 87.7
   * - cells at synthesis, placed
     - 62,092, 84,978
     - 62,092, 86,734
   * - banned cells
     - 27,477
     - 0

Release sign-off, last lines::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
           equivalent, 1 set aside)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL fcrx (not signed off): 28 passed; failed: mutants
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL fcrx_eco (not signed off): 29 passed; failed: mutants

The release run applies the release bars, so an open row in
``signoff/pending`` fails instead of standing open. The design is therefore
not signed off at this release. The one open row of both configurations is
the general mutant draw (25 of 30 caught, 26 needed), described in
``r07_mutant_closure``.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` wrote every view of both databases
(GDS, netlist, abstract LEF, pin order, SDC of both modes, and SPEF and
Liberty of the three corners), one corner a session for the timing views.
``make handoff-compare`` gave::

   handoff-compare: fcrx.pins equal, 420 signal pins
   handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions
   handoff-compare: fcrx.lef differs in antenna areas on 405 pins, 4758 lines

The pin order is the one of the frozen design, but the pin positions differ
from those of r05, because the flow placed the pins again for the netlist of
the fixed RTL. A chip floorplan drawn on the r05 abstract must take the r08
one. The integration notes give the new spans.

Not run, or not judged here
---------------------------

- The lock check had nothing to compare in the release folder, which lies
  outside the project's usual place. It passes in the working checkout, and
  ``make ci`` runs it there.
- The extra DRC rules, which a release of this size leaves out.
- The chip's side: antenna checks at the pins in the merged GDS, the analog
  routing in the keep-out, and chip-level timing with the views.
