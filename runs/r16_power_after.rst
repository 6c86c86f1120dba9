Power of fcrx_lp
----------------

Written by scripts/power_table.py from the sign-off folder build/signoff/fcrx_lp.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power_mw
     - 72.449
   * - internal_power_mw
     - 56.343
   * - switching_power_mw
     - 16.083
   * - leakage_power_mw
     - 0.023
   * - clock_power_mw
     - 12.257
   * - sequential_power_mw
     - 27.922
   * - combinational_power_mw
     - 9.769
   * - macro_power_mw
     - 22.502
   * - workload_energy_nj
     - 30842.585
   * - workload_ns
     - 425712.857

Power per unit (clock tree and spare cells apart)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - %
   * - u_rob
     - 6417
     - 14.146
     - 0.990
     - 0.004
     - 15.141
     - 20.9
   * - (clock tree)
     - 2629
     - 5.619
     - 6.636
     - 0.002
     - 12.257
     - 16.9
   * - (top level)
     - 224967
     - 2.185
     - 7.574
     - 0.009
     - 9.768
     - 13.5
   * - g_frame[1]
     - 272
     - 5.440
     - 0.104
     - 0.000
     - 5.545
     - 7.7
   * - g_frame[0]
     - 272
     - 5.437
     - 0.102
     - 0.000
     - 5.539
     - 7.6
   * - g_frame[2]
     - 272
     - 5.441
     - 0.096
     - 0.000
     - 5.537
     - 7.6
   * - g_frame[3]
     - 272
     - 5.445
     - 0.086
     - 0.000
     - 5.532
     - 7.6
   * - u_rx_port1
     - 1416
     - 3.283
     - 0.281
     - 0.001
     - 3.564
     - 4.9
   * - u_rx_port0
     - 1416
     - 3.280
     - 0.190
     - 0.001
     - 3.472
     - 4.8
   * - u_xlookup
     - 1135
     - 2.616
     - 0.017
     - 0.001
     - 2.634
     - 3.6
   * - u_regs
     - 1377
     - 1.369
     - 0.002
     - 0.001
     - 1.372
     - 1.9
   * - g_owner[0]
     - 273
     - 0.491
     - 0.002
     - 0.000
     - 0.494
     - 0.7
   * - g_owner[1]
     - 273
     - 0.469
     - 0.002
     - 0.000
     - 0.471
     - 0.7
   * - g_owner[3]
     - 273
     - 0.464
     - 0.000
     - 0.000
     - 0.465
     - 0.6
   * - g_owner[2]
     - 273
     - 0.464
     - 0.000
     - 0.000
     - 0.465
     - 0.6
   * - u_desc
     - 111
     - 0.170
     - 0.001
     - 0.000
     - 0.170
     - 0.2
   * - u_core_reset_sync
     - 2
     - 0.010
     - 0.000
     - 0.000
     - 0.010
     - 0.0
   * - u_mac_reset_sync
     - 2
     - 0.009
     - 0.000
     - 0.000
     - 0.009
     - 0.0
   * - u_reg_reset_sync
     - 2
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.0
   * - (spare cells)
     - 3528
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0

SRAM instances
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - total mW
     - enable duty (accesses per cycle)
     - write-enable duty
   * - g_frame[0].u_bank.u_macro
     - frame store
     - 5.130
     - 0.711
     - 0.356
   * - g_frame[1].u_bank.u_macro
     - frame store
     - 5.135
     - 0.711
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.133
     - 0.711
     - 0.356
   * - g_frame[3].u_bank.u_macro
     - frame store
     - 5.139
     - 0.712
     - 0.357
   * - g_owner[0].u_way.u_macro
     - owner table
     - 0.469
     - 0.053
     - 0.014
   * - g_owner[1].u_way.u_macro
     - owner table
     - 0.448
     - 0.050
     - 0.011
   * - g_owner[2].u_way.u_macro
     - owner table
     - 0.444
     - 0.050
     - 0.011
   * - g_owner[3].u_way.u_macro
     - owner table
     - 0.444
     - 0.050
     - 0.011
   * - u_desc.u_macro
     - descriptors
     - 0.160
     - 0.028
     - 0.017

SRAM groups against the traffic (1.669 words per cycle, line-rate counts x 0.917)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - total mW
     - accesses per cycle
     - scaled line-rate accesses
     - ratio
   * - frame store
     - 20.538
     - 2.845
     - 3.337
     - 0.85
   * - owner table
     - 1.804
     - 0.203
     - 1.210
     - 0.17
   * - descriptors
     - 0.160
     - 0.028
     - 0.633
     - 0.04

Clock domains (tree cells: buffers, inverters and gates between the port and the sinks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - MHz
     - tree cells
     - gates
     - tree mW
     - flops
     - flops mW
     - SRAMs
     - SRAMs mW
   * - clk_core
     - 115.00
     - 2343
     - 147
     - 11.309
     - 10902
     - 24.521
     - 9
     - 22.502
   * - clk_mac
     - 106.25
     - 257
     - 16
     - 0.784
     - 1318
     - 3.206
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 29
     - 0
     - 0.164
     - 90
     - 0.194
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 110
     - 0.000
     - 
     - 

Clock gating per unit (flops whose clock passes a gate; quiet: ungated, output toggles in under 1% of cycles)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gated
     - gated %
     - ungated flops mW
     - gated flops mW
     - quiet ungated
     - quiet ungated mW
   * - u_rob
     - 6417
     - 3754
     - 58.5
     - 13.936
     - 1.204
     - 1377
     - 6.352
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.436
     - 0.198
     - 486
     - 2.306
   * - u_regs
     - 1377
     - 1056
     - 76.7
     - 1.347
     - 0.025
     - 310
     - 1.308
   * - u_rx_port1
     - 1416
     - 1268
     - 89.5
     - 1.069
     - 2.495
     - 53
     - 0.258
   * - u_rx_port0
     - 1416
     - 1268
     - 89.5
     - 0.974
     - 2.497
     - 53
     - 0.259
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.409
     - 0.000
     - 0
     - 0.000
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.409
     - 0.000
     - 0
     - 0.000
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.404
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
     - 64
     - 0
     - 0.0
     - 0.392
     - 0.000
     - 0
     - 0.000
   * - u_core_reset_sync
     - 2
     - 0
     - 0.0
     - 0.010
     - 0.000
     - 2
     - 0.010
   * - u_mac_reset_sync
     - 2
     - 0
     - 0.0
     - 0.009
     - 0.000
     - 2
     - 0.009
   * - g_owner[3]
     - 64
     - 63
     - 98.4
     - 0.006
     - 0.016
     - 0
     - 0.000
   * - g_owner[1]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.018
     - 0
     - 0.000
   * - u_desc
     - 31
     - 30
     - 96.8
     - 0.005
     - 0.005
     - 0
     - 0.000
   * - g_owner[0]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.020
     - 0
     - 0.000
   * - g_owner[2]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.016
     - 0
     - 0.000
   * - u_reg_reset_sync
     - 2
     - 0
     - 0.0
     - 0.004
     - 0.000
     - 2
     - 0.004
   * - all
     - 12310
     - 8246
     - 67.0
     - 21.427
     - 6.494
     - 2285
     - 10.507

Clock gates (enable duty: the GATE pin's high time; pulses: gated edges per clock edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - flops directly below
     - enable duty
     - pulses
   * - g_owner[0].u_way.g_gated.u_gate.u_cell
     - clk_core
     - 63
     - 0.052
     - 0.052
   * - g_owner[1].u_way.g_gated.u_gate.u_cell
     - clk_core
     - 63
     - 0.050
     - 0.050
   * - g_owner[2].u_way.g_gated.u_gate.u_cell
     - clk_core
     - 63
     - 0.049
     - 0.049
   * - g_owner[3].u_way.g_gated.u_gate.u_cell
     - clk_core
     - 63
     - 0.049
     - 0.049
   * - u_desc.u_gate.u_cell
     - clk_core
     - 30
     - 0.028
     - 0.028
   * - u_regs.g_event_count[0].u_gate.u_cell
     - clk_core
     - 32
     - 0.019
     - 0.019
   * - u_regs.g_event_count[10].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[11].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[12].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[13].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[14].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[15].u_gate.u_cell
     - clk_core
     - 32
     - 0.003
     - 0.003
   * - u_regs.g_event_count[16].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[17].u_gate.u_cell
     - clk_core
     - 32
     - 0.038
     - 0.038
   * - u_regs.g_event_count[18].u_gate.u_cell
     - clk_core
     - 32
     - 0.001
     - 0.001
   * - u_regs.g_event_count[19].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[1].u_gate.u_cell
     - clk_core
     - 32
     - 0.019
     - 0.019
   * - u_regs.g_event_count[20].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[21].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[22].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[23].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[2].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[3].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[4].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[5].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[6].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[7].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[8].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_event_count[9].u_gate.u_cell
     - clk_core
     - 32
     - 0.000
     - 0.000
   * - u_regs.g_queue_count[0].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[1].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[2].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[3].u_gate.u_cell
     - clk_core
     - 32
     - 0.004
     - 0.004
   * - u_regs.g_queue_count[4].u_gate.u_cell
     - clk_core
     - 32
     - 0.004
     - 0.004
   * - u_regs.g_queue_count[5].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[6].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[7].u_gate.u_cell
     - clk_core
     - 32
     - 0.004
     - 0.004
   * - u_regs.g_queue_count[8].u_gate.u_cell
     - clk_core
     - 32
     - 0.001
     - 0.001
   * - u_rob.g_link[0].u_gate.u_cell
     - clk_core
     - 80
     - 0.001
     - 0.001
   * - u_rob.g_link[1].u_gate.u_cell
     - clk_core
     - 80
     - 0.000
     - 0.000
   * - u_rob.g_list[0].u_gate.u_cell
     - clk_core
     - 120
     - 0.015
     - 0.015
   * - u_rob.g_list[10].u_gate.u_cell
     - clk_core
     - 76
     - 0.000
     - 0.000
   * - u_rob.g_list[11].u_gate.u_cell
     - clk_core
     - 76
     - 0.000
     - 0.000
   * - u_rob.g_list[12].u_gate.u_cell
     - clk_core
     - 76
     - 0.000
     - 0.000
   * - u_rob.g_list[1].u_gate.u_cell
     - clk_core
     - 120
     - 0.016
     - 0.016
   * - u_rob.g_list[2].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
   * - u_rob.g_list[3].u_gate.u_cell
     - clk_core
     - 120
     - 0.011
     - 0.011
   * - u_rob.g_list[4].u_gate.u_cell
     - clk_core
     - 120
     - 0.012
     - 0.012
   * - u_rob.g_list[5].u_gate.u_cell
     - clk_core
     - 120
     - 0.015
     - 0.015
   * - u_rob.g_list[6].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
   * - u_rob.g_list[7].u_gate.u_cell
     - clk_core
     - 120
     - 0.013
     - 0.013
   * - u_rob.g_list[8].u_gate.u_cell
     - clk_core
     - 110
     - 0.001
     - 0.001
   * - u_rob.g_list[9].u_gate.u_cell
     - clk_core
     - 76
     - 0.000
     - 0.000
   * - u_rob.g_port_state[0].g_done[0].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[1].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[2].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[3].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[4].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[5].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[6].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].g_done[7].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[0].u_held_gate.u_cell
     - clk_core
     - 128
     - 0.019
     - 0.019
   * - u_rob.g_port_state[1].g_done[0].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[1].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[2].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[3].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[4].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[5].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[6].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].g_done[7].u_gate.u_cell
     - clk_core
     - 14
     - 0.001
     - 0.001
   * - u_rob.g_port_state[1].u_held_gate.u_cell
     - clk_core
     - 128
     - 0.019
     - 0.019
   * - u_rob.g_released[0].u_gate.u_cell
     - clk_core
     - 16
     - 0.022
     - 0.022
   * - u_rob.g_released[10].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[11].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[12].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[13].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[14].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[15].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[16].u_gate.u_cell
     - clk_core
     - 16
     - 0.022
     - 0.022
   * - u_rob.g_released[17].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[18].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[19].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[1].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[20].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[21].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[22].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[23].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[24].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[25].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[26].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[27].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[28].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[29].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[2].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[30].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[31].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[3].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[4].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[5].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[6].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[7].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[8].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[9].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.u_retire_gate.u_cell
     - clk_core
     - 204
     - 0.000
     - 0.000
   * - u_rob.u_sched.g_stage[0].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[10].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[11].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[12].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[13].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[14].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[15].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[1].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[2].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[3].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[4].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[5].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[6].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[7].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[8].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rob.u_sched.g_stage[9].u_gate.u_cell
     - clk_core
     - 64
     - 0.089
     - 0.089
   * - u_rx_port0.u_fifo.g_entry[0].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[1].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[2].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[3].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[4].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[5].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[6].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_fifo.g_entry[7].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port0.u_parser.g_entry[0].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[0].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[0].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[1].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[1].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[1].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[2].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[2].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[2].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[3].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[3].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port0.u_parser.g_entry[3].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port1.u_fifo.g_entry[0].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[1].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[2].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[3].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[4].u_gate.u_cell
     - clk_mac
     - 80
     - 0.096
     - 0.096
   * - u_rx_port1.u_fifo.g_entry[5].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port1.u_fifo.g_entry[6].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port1.u_fifo.g_entry[7].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.096
   * - u_rx_port1.u_parser.g_entry[0].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[0].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[0].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[1].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[1].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[1].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[2].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[2].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[2].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[3].u_first_gate.u_cell
     - clk_core
     - 73
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[3].u_second_gate.u_cell
     - clk_core
     - 64
     - 0.005
     - 0.005
   * - u_rx_port1.u_parser.g_entry[3].u_third_gate.u_cell
     - clk_core
     - 20
     - 0.005
     - 0.005
   * - u_xlookup.u_link_gate.u_cell
     - clk_core
     - 208
     - 0.039
     - 0.039
   * - u_xlookup.u_stage1_gate.u_cell
     - clk_core
     - 205
     - 0.039
     - 0.039
   * - u_xlookup.u_stage2_gate.u_cell
     - clk_core
     - 205
     - 0.039
     - 0.039

The twenty cells that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - internal mW
     - switching mW
     - total mW
   * - g_frame[3].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.126
     - 0.013
     - 5.139
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.123
     - 0.012
     - 5.135
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.120
     - 0.012
     - 5.133
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.119
     - 0.011
     - 5.130
   * - g_owner[0].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.468
     - 0.001
     - 0.469
   * - g_owner[1].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.448
     - 0.000
     - 0.448
   * - g_owner[2].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.443
     - 0.000
     - 0.444
   * - g_owner[3].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.443
     - 0.000
     - 0.444
   * - u_desc.u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.160
     - 0.000
     - 0.160
   * - clkbuf_1_0__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.066
     - 0.084
   * - sram_clock_frame_branch
     - sg13g2_buf_16
     - 0.017
     - 0.051
     - 0.069
   * - clkbuf_leaf_11_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.050
     - 0.068
   * - clkbuf_leaf_7_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.046
     - 0.064
   * - clkbuf_leaf_14_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.042
     - 0.060
   * - clkbuf_2_0__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.042
     - 0.059
   * - clkbuf_6_11_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.037
     - 0.055
   * - clkbuf_6_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.038
     - 0.055
   * - clkbuf_7_15_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.035
     - 0.052
   * - clkbuf_leaf_4_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.033
     - 0.051
   * - clkbuf_8_12__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.031
     - 0.048

The twenty nets that draw most (switching power of the driver's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - switching mW
   * - clknet_1_0__f_clk_core
     - clkbuf_1_0__f_clk_core (sg13g2_buf_16)
     - 0.066
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_16)
     - 0.051
   * - clknet_leaf_11_clk_core
     - clkbuf_leaf_11_clk_core (sg13g2_buf_16)
     - 0.050
   * - clknet_leaf_7_clk_core
     - clkbuf_leaf_7_clk_core (sg13g2_buf_16)
     - 0.046
   * - clknet_leaf_14_clk_core
     - clkbuf_leaf_14_clk_core (sg13g2_buf_16)
     - 0.042
   * - clknet_2_0__f_clk_core
     - clkbuf_2_0__f_clk_core (sg13g2_buf_16)
     - 0.042
   * - clknet_6_0_0_clk_core
     - clkbuf_6_0_0_clk_core (sg13g2_buf_16)
     - 0.038
   * - clknet_6_11_0_clk_core
     - clkbuf_6_11_0_clk_core (sg13g2_buf_16)
     - 0.037
   * - clknet_7_15_0_clk_core
     - clkbuf_7_15_0_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_leaf_4_clk_core
     - clkbuf_leaf_4_clk_core (sg13g2_buf_16)
     - 0.033
   * - clknet_8_12__f_clk_core
     - clkbuf_8_12__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_leaf_8_clk_core
     - clkbuf_leaf_8_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_leaf_3_clk_core
     - clkbuf_leaf_3_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_leaf_6_clk_core
     - clkbuf_leaf_6_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_2_1__f_clk_core
     - clkbuf_2_1__f_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_8_47__f_clk_core
     - clkbuf_8_47__f_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_leaf_17_clk_core
     - clkbuf_leaf_17_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_leaf_16_clk_core
     - clkbuf_leaf_16_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_8_25__f_clk_core
     - clkbuf_8_25__f_clk_core (sg13g2_buf_16)
     - 0.026
   * - sram_clock_owner
     - sram_clock_owner_branch (sg13g2_buf_4)
     - 0.026

Setup endpoints within 0.1 ns at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - worst slack ns
     - within 0.1 ns
   * - func
     - 25363
     - 0.136
     - 0
   * - shift
     - 25357
     - 25.554
     - 0
