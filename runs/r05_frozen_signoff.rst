r05: the frozen layout
======================

.. image:: r05_layout.png
   :width: 640

The frozen routed layout.

The frozen RTL (commit 7b4fe2b) with the flow of commit 0bb027a and the outline
fixed at 2,803.20 x 1,765.26 um. Two changes came from r04, and one more
from a sign-off run on their first result.

First result: the port buffers and the spread extraction cleared setup
(+0.298 ns in sign-off) and the electrical check, but shift mode failed hold
at every corner:

::

   FAIL  slack  hold/shift/fast_1p32V_m40C: -0.35871 ns, u_rx_port1.u_fifo.write_alive
                to u_rx_port1.u_fifo.u_alive_sync.stage1; 815 of 25271 endpoints miss
                output_hold/shift/fast_1p32V_m40C: -0.1562 ns, u_regs.reg_rdata[17] to reg_rdata[17]

In shift mode one tester clock drives the three trees, so the paths between
the domains, which the functional constraints leave without a hold check, are
timed. The MAC and register trees were delayed at their roots to the core
tree's mean at the slow corner, but at the fast corner the core tree, whose
delay is mostly wire, arrived 0.54 ns after the MAC tree, whose delay is
mostly buffers. The clock tree stage now repairs hold in shift mode as well,
with 0.2 ns in hand for the routed wires. The flow reads shift hold +0.200 ns
after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first result
     - r05
   * - setup, func, slow (ns)
     - +0.298
     - +0.277
   * - hold, func, fast (ns)
     - +0.010
     - +0.094
   * - hold, shift, fast (ns)
     - -0.359
     - +0.143
   * - hold cells, share of cell area
     - 1.1%
     - 6.50%
   * - cell area (um2)
     - 1,412,445
     - 1,484,127

The whole sign-off on r05 gave SIGNOFF OPEN: 28 checks passed, and the one
open item is the general mutant draw (23 of 30 caught, 26 needed; the control
draw caught 20 of 20). Lines from the report:

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   figures: setup_slack_ns=0.27724 hold_slack_ns=0.09415 power_mw=85.681 ir_drop_pct=0.095
            clock_skew_ns=0.626 port_skew_ns=0.477 synth_cells=62414 placed_cells=86668

The project's own checks passed on this layout: four-state reset runs on the
RTL and the routed netlist, the scan shift through all eight chains (3,760
shift cycles), and hold cells at 6.50% of cell area against 8%. The hold
share is close to the limit because the shift-mode repair added most of it.

Not run: the extra DRC rules (they passed on r03 and r04), and the drop with
the chip's real supply bumps, since the block is fed over its own TopMetal1
pins. The IR figure rests on ideal supplies at those pins.
