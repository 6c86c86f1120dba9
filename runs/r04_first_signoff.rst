r04: whole sign-off on the freeze candidate
===========================================

.. image:: r04_layout.png
   :width: 640

The routed freeze candidate.

The RTL of commit 7b4fe2b was taken through the whole flow in 4 minutes (about
9 minutes of CPU on eight threads) and the whole sign-off ran on the routed
database and its GDS in both modes, with the extra DRC rules. The flow's own
report read +0.040 ns of setup at the slow corner and no hold, slew, load or
router fault.

Sign-off passed lock, design, size, structure, placement, equivalence with the
synthesized netlist, equivalence with the RTL, antenna, grid, crossings,
macros, routing, power, IR, parasitics, corners, clocks, LVS, the constraint
checks (sdc, constrained, exceptions) and every DRC deck. It failed on:

::

   FAIL  slack       setup/func/slow_1p08V_125C: -0.13755 ns, u_rob.u_sched.track_position[2][14]
                     to u_rob.u_sched.stage_data[352]; 1 of 25277 endpoints miss
   FAIL  electrical  capacitance/func/slow_1p08V_125C: worst _071732_/X 303.5 fF (at most 300)
                     port_buffers: 125 ports meet logic with no buffer or pad between: fab_data[104], ...

The bench, coverage, mutant and gate-level checks also failed, on one run only:
the new vectors run, whose expected values came from a reference model that
held internal markers while ``fab_ready`` was low. The model was corrected and
its vectors regenerated, and the run then passed.

Diagnosis:

- The flow extracted nominal capacitance at both corners, while sign-off times
  the slow corner with 12% more. The path that missed is a long scheduler path
  whose wires the flow saw as 0.18 ns faster.
- No stage put a buffer at the ports, so the fabric outputs were driven
  straight from their flops. The one pin over its load limit sat on such an
  unbuffered net.

Fixes in the next run (r05): a buffer at every port after placement, setup
repaired 0.15 ns past zero before routing, and the routed repair timed on
copies of the SPEF with the capacitance spread by 12% to the slow and fast
corners, as sign-off does, with 0.05 ns kept for the second detailed route.
With these the same RTL read +0.055 ns in the flow.

The extra DRC rules ran for about an hour on one core each and found nothing,
as on r03. Later routine runs leave them out, as a release of this size does.
