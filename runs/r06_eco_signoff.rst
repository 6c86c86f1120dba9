r06: the late kit update as an ECO
==================================

.. image:: r06_layout.png
   :width: 640

The ECO database.

The ECO stage ran on the frozen database of r05 with the updated kit views
(delay cells, ``sg13g2_buf_1`` and ``sg13g2_inv_1`` barred, 10% more wire
capacitance on Metal1 to Metal5). A first try repaired hold in functional mode
only. The frozen design's shift-mode hold buffers had been delay cells, so
that try would have left the paths between the clock domains short in shift
mode. The second round now repairs hold in shift mode as well.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r05)
     - ECO
   * - banned instances
     - 27,760
     - 0
   * - setup, func, slow (ns)
     - +0.277
     - +0.198
   * - hold, worst (ns)
     - +0.094 (func, fast)
     - +0.029 (shift, fast)
   * - hold cells, share of cell area
     - 6.50%
     - 6.14%
   * - cell area (um2)
     - 1,484,127
     - 1,516,352
   * - power (mW)
     - 85.7
     - 88.3
   * - static IR drop
     - 0.095%
     - 0.101%

The whole sign-off with ``signoff/fcrx_eco.toml`` passed 29 checks,
``frozen`` among them (logic, ports, pin shapes, pin order and outline kept;
24,378 cells resized, 4,242 added, 3,382 removed, 68,311 nets routed again),
equivalence with the synthesized netlist and with the RTL, DRC and LVS. The
general mutant draw stays open, as for the frozen design, since the RTL and
bench are the same. The first run failed ``record`` too, because the ECO had
no row in ``runs/signoff.csv`` yet; a second run recorded its figures.

::

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  mutants      23 of 30 caught

Not run: the extra DRC rules.
