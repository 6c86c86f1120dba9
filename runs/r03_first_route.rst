r03: first clock tree, routing and GDS
======================================

.. image:: r03_layout.png
   :width: 640

The routed layout of this run.

The first pass through the clock tree, routing and the final stage ran on a
placement taken before the reorder buffer's timing work (r02), so its setup
figures are those of the old RTL. It decided how the stages are built.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - hold slow (ns)
     - hold fast (ns)
     - overflow
     - router markers
     - cell area (um2)
   * - 4_cts
     - -0.225
     - -27.7
     - 0.121
     - 0.100
     - 
     - 
     - 1,449,568
   * - 5_1_grt
     - -0.716
     - -168.1
     - -0.200
     - -0.436
     - 6,999
     - 
     - 1,449,568
   * - 5_2_droute
     - -0.372
     - -22.3
     - 0.112
     - 0.057
     - 6,311
     - 0
     - 1,474,674
   * - 6_final
     - -0.203
     - -18.3
     - 0.205
     - 0.076
     - 6,311
     - 0
     - 1,474,919

Overflow counts tracks over the reduced global-route capacity of each layer,
where the router still found free tracks. 44% of it lies at the east end of
the frame-store channel beside the descriptor RAM. The detailed router left
no marker and no antenna violation.

What the run found and what followed:

- The SDC was read again before any wire estimate after the tree, so the
  register mean that the port budgets count from was wrong, and fast-corner
  hold on ``fab_data`` read -0.29 ns. Each stage now estimates or extracts
  first and reads the SDC after.
- After detailed routing a few ``inv_1`` and ``a221oi_1`` cells drove 0.1 to
  0.2 pF on detours, with slews up to 2.1 ns. One sizing and hold pass on the
  extracted wires, routing only the nets that changed, took WNS from -0.372
  to -0.203 ns.
- In shift mode the one tester clock exposed the gap between the register
  tree (0.54 ns) and the core tree (1.9 ns): shift hold -0.90 ns and port
  skew 1.26 ns. The MAC and register trees now get buffers at their roots up
  to the core tree's mean (8 and 11 buffers), and shift hold and skew pass.
- ``repair_design -slew_margin 40`` on global routes was tried once and made
  routed WNS worse (-1.23 ns), so it was dropped.
- The SRAM clock pins hang on a small tree of their own, tried on each level of
  the core tree in three buffer sizes. The SRAMs saw the clock 0.602 ns ahead
  of the register mean at the slow corner, routed.

A sign-off run on this layout passed clocks, hold in both modes at every
corner (worst +0.005 ns, shift, fast), placement, grid, macros, routing,
antenna, LVS and DRC with the extra rules (54 minutes for DRC alone). It
failed setup by 0.314 ns in the scheduler and ``port_buffers`` on 118
outputs driven straight from flops. Density, power and IR were not run.
