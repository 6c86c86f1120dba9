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
     - 80.574
   * - internal_power_mw
     - 61.173
   * - switching_power_mw
     - 19.376
   * - leakage_power_mw
     - 0.025
   * - clock_power_mw
     - 13.481
   * - sequential_power_mw
     - 31.323
   * - combinational_power_mw
     - 13.260
   * - macro_power_mw
     - 22.509
   * - workload_energy_nj
     - 34288.465
   * - workload_ns
     - 425552.857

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
     - 7143
     - 17.439
     - 1.385
     - 0.005
     - 18.829
     - 23.4
   * - (clock tree)
     - 2619
     - 6.222
     - 7.257
     - 0.001
     - 13.481
     - 16.7
   * - (top level)
     - 229565
     - 3.132
     - 10.117
     - 0.011
     - 13.260
     - 16.5
   * - g_frame[1]
     - 272
     - 5.446
     - 0.075
     - 0.000
     - 5.521
     - 6.9
   * - g_frame[2]
     - 272
     - 5.438
     - 0.076
     - 0.000
     - 5.514
     - 6.8
   * - g_frame[0]
     - 272
     - 5.440
     - 0.057
     - 0.000
     - 5.497
     - 6.8
   * - g_frame[3]
     - 272
     - 5.442
     - 0.044
     - 0.000
     - 5.486
     - 6.8
   * - u_rx_port0
     - 1415
     - 3.282
     - 0.166
     - 0.001
     - 3.449
     - 4.3
   * - u_rx_port1
     - 1415
     - 3.270
     - 0.175
     - 0.001
     - 3.446
     - 4.3
   * - u_xlookup
     - 1135
     - 2.616
     - 0.017
     - 0.001
     - 2.634
     - 3.3
   * - u_regs
     - 1379
     - 1.366
     - 0.002
     - 0.001
     - 1.369
     - 1.7
   * - g_owner[0]
     - 273
     - 0.492
     - 0.002
     - 0.000
     - 0.495
     - 0.6
   * - g_owner[1]
     - 273
     - 0.469
     - 0.001
     - 0.000
     - 0.471
     - 0.6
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
     - 113
     - 0.168
     - 0.000
     - 0.000
     - 0.168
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
     - 3901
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
     - 5.137
     - 0.712
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.136
     - 0.711
     - 0.357
   * - g_frame[3].u_bank.u_macro
     - frame store
     - 5.142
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
     - 0.159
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
     - 20.545
     - 2.846
     - 3.337
     - 0.85
   * - owner table
     - 1.805
     - 0.203
     - 1.210
     - 0.17
   * - descriptors
     - 0.159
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
     - 2322
     - 148
     - 12.596
     - 11630
     - 27.935
     - 9
     - 22.509
   * - clk_mac
     - 106.25
     - 268
     - 16
     - 0.700
     - 1316
     - 3.194
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 29
     - 0
     - 0.185
     - 90
     - 0.194
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 122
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
     - 7143
     - 3834
     - 53.7
     - 17.662
     - 1.167
     - 1912
     - 8.977
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.432
     - 0.202
     - 486
     - 2.304
   * - u_regs
     - 1379
     - 1056
     - 76.6
     - 1.346
     - 0.023
     - 312
     - 1.307
   * - u_rx_port1
     - 1415
     - 1268
     - 89.6
     - 0.956
     - 2.490
     - 52
     - 0.254
   * - u_rx_port0
     - 1415
     - 1268
     - 89.6
     - 0.945
     - 2.504
     - 52
     - 0.254
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.384
     - 0.000
     - 0
     - 0.000
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.378
     - 0.000
     - 0
     - 0.000
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.367
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
     - 64
     - 0
     - 0.0
     - 0.344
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
   * - g_owner[2]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.016
     - 0
     - 0.000
   * - g_owner[0]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.021
     - 0
     - 0.000
   * - g_owner[3]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.016
     - 0
     - 0.000
   * - u_desc
     - 31
     - 30
     - 96.8
     - 0.005
     - 0.004
     - 0
     - 0.000
   * - g_owner[1]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.017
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
     - 13036
     - 8326
     - 63.9
     - 24.865
     - 6.459
     - 2820
     - 13.119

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
     - 0.004
     - 0.004
   * - u_regs.g_queue_count[6].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
   * - u_regs.g_queue_count[7].u_gate.u_cell
     - clk_core
     - 32
     - 0.005
     - 0.005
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
     - 0.001
     - 0.001
   * - u_rob.g_link[2].u_gate.u_cell
     - clk_core
     - 80
     - 0.000
     - 0.000
   * - u_rob.g_list[0].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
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
     - 0.015
     - 0.015
   * - u_rob.g_list[2].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
   * - u_rob.g_list[3].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
   * - u_rob.g_list[4].u_gate.u_cell
     - clk_core
     - 120
     - 0.013
     - 0.013
   * - u_rob.g_list[5].u_gate.u_cell
     - clk_core
     - 120
     - 0.013
     - 0.013
   * - u_rob.g_list[6].u_gate.u_cell
     - clk_core
     - 120
     - 0.015
     - 0.015
   * - u_rob.g_list[7].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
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
     - 0.021
     - 0.021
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
     - 0.021
     - 0.021
   * - u_rob.g_released[17].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[18].u_gate.u_cell
     - clk_core
     - 16
     - 0.022
     - 0.022
   * - u_rob.g_released[19].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
   * - u_rob.g_released[1].u_gate.u_cell
     - clk_core
     - 16
     - 0.022
     - 0.022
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
     - 0.021
     - 0.021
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
     - 0.021
     - 0.021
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
     - 0.022
     - 0.022
   * - u_rob.g_released[4].u_gate.u_cell
     - clk_core
     - 16
     - 0.022
     - 0.022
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
     - 0.021
     - 0.021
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
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[5].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[6].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
   * - u_rx_port1.u_fifo.g_entry[7].u_gate.u_cell
     - clk_mac
     - 80
     - 0.095
     - 0.097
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
     - 5.129
     - 0.013
     - 5.142
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.125
     - 0.012
     - 5.137
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.122
     - 0.013
     - 5.136
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.121
     - 0.009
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
     - 0.444
     - 0.000
     - 0.444
   * - g_owner[3].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.444
     - 0.000
     - 0.444
   * - u_desc.u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.159
     - 0.000
     - 0.159
   * - clkbuf_2_1_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.050
     - 0.067
   * - clkbuf_1_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.041
     - 0.058
   * - clkbuf_7_14_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.039
     - 0.057
   * - sram_clock_frame_branch
     - sg13g2_buf_16
     - 0.017
     - 0.039
     - 0.056
   * - clkbuf_6_12__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.039
     - 0.056
   * - clkbuf_3_3_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.038
     - 0.055
   * - clkbuf_3_2__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.053
   * - clkbuf_2_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_8_24_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.033
     - 0.051
   * - clkbuf_6_4__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.033
     - 0.050
   * - clkbuf_6_14_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.033
     - 0.050

The twenty nets that draw most (switching power of the driver's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - switching mW
   * - clknet_2_1_0_clk_core
     - clkbuf_2_1_0_clk_core (sg13g2_buf_16)
     - 0.050
   * - clknet_1_0_0_clk_core
     - clkbuf_1_0_0_clk_core (sg13g2_buf_16)
     - 0.041
   * - clknet_7_14_0_clk_core
     - clkbuf_7_14_0_clk_core (sg13g2_buf_16)
     - 0.039
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_16)
     - 0.039
   * - clknet_6_12__f_clk_core
     - clkbuf_6_12__f_clk_core (sg13g2_buf_16)
     - 0.039
   * - clknet_3_3_0_clk_core
     - clkbuf_3_3_0_clk_core (sg13g2_buf_16)
     - 0.038
   * - clknet_3_2__f_clk_core
     - clkbuf_3_2__f_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_2_0_0_clk_core
     - clkbuf_2_0_0_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_8_24_0_clk_core
     - clkbuf_8_24_0_clk_core (sg13g2_buf_16)
     - 0.033
   * - clknet_6_4__f_clk_core
     - clkbuf_6_4__f_clk_core (sg13g2_buf_16)
     - 0.033
   * - clknet_6_14_0_clk_core
     - clkbuf_6_14_0_clk_core (sg13g2_buf_16)
     - 0.033
   * - clknet_3_0_0_clk_core
     - clkbuf_3_0_0_clk_core (sg13g2_buf_16)
     - 0.032
   * - clknet_8_14_0_clk_core
     - clkbuf_8_14_0_clk_core (sg13g2_buf_8)
     - 0.030
   * - clknet_8_12_0_clk_core
     - clkbuf_8_12_0_clk_core (sg13g2_buf_16)
     - 0.030
   * - clknet_5_6__f_clk_core
     - clkbuf_5_6__f_clk_core (sg13g2_buf_16)
     - 0.030
   * - sram_clock_owner
     - sram_clock_owner_branch (sg13g2_buf_16)
     - 0.028
   * - clknet_leaf_17_clk_core
     - clkbuf_leaf_17_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_5_7_0_clk_core
     - clkbuf_5_7_0_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_3_1__f_clk_core
     - clkbuf_3_1__f_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_leaf_4_clk_core
     - clkbuf_leaf_4_clk_core (sg13g2_buf_16)
     - 0.027

Setup endpoints within 0.1 ns at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - worst slack ns
     - within 0.1 ns
   * - func
     - 26818
     - 0.104
     - 0
   * - shift
     - 26809
     - 20.301
     - 0
