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
     - 78.758
   * - internal_power_mw
     - 60.486
   * - switching_power_mw
     - 18.247
   * - leakage_power_mw
     - 0.024
   * - clock_power_mw
     - 13.592
   * - sequential_power_mw
     - 30.996
   * - combinational_power_mw
     - 11.657
   * - macro_power_mw
     - 22.513
   * - workload_energy_nj
     - 33515.644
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
     - 7063
     - 17.392
     - 1.082
     - 0.005
     - 18.479
     - 23.5
   * - (clock tree)
     - 3502
     - 6.123
     - 7.467
     - 0.002
     - 13.592
     - 17.3
   * - (top level)
     - 228808
     - 2.576
     - 9.070
     - 0.010
     - 11.656
     - 14.8
   * - g_frame[1]
     - 272
     - 5.446
     - 0.097
     - 0.000
     - 5.544
     - 7.0
   * - g_frame[2]
     - 272
     - 5.434
     - 0.105
     - 0.000
     - 5.539
     - 7.0
   * - g_frame[3]
     - 272
     - 5.443
     - 0.073
     - 0.000
     - 5.516
     - 7.0
   * - g_frame[0]
     - 272
     - 5.441
     - 0.074
     - 0.000
     - 5.516
     - 7.0
   * - u_rx_port0
     - 1415
     - 3.295
     - 0.138
     - 0.001
     - 3.434
     - 4.4
   * - u_rx_port1
     - 1415
     - 3.277
     - 0.115
     - 0.001
     - 3.393
     - 4.3
   * - u_xlookup
     - 1135
     - 2.595
     - 0.020
     - 0.001
     - 2.616
     - 3.3
   * - u_regs
     - 1379
     - 1.379
     - 0.002
     - 0.001
     - 1.382
     - 1.8
   * - g_owner[0]
     - 273
     - 0.491
     - 0.002
     - 0.000
     - 0.494
     - 0.6
   * - g_owner[1]
     - 273
     - 0.469
     - 0.002
     - 0.000
     - 0.471
     - 0.6
   * - g_owner[2]
     - 273
     - 0.465
     - 0.000
     - 0.000
     - 0.465
     - 0.6
   * - g_owner[3]
     - 273
     - 0.464
     - 0.000
     - 0.000
     - 0.465
     - 0.6
   * - u_desc
     - 113
     - 0.171
     - 0.000
     - 0.000
     - 0.171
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
     - 3776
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
     - 5.136
     - 0.711
     - 0.356
   * - g_frame[1].u_bank.u_macro
     - frame store
     - 5.135
     - 0.712
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.135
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
     - 20.548
     - 2.846
     - 3.337
     - 0.85
   * - owner table
     - 1.805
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
     - 3218
     - 147
     - 12.682
     - 11550
     - 27.606
     - 9
     - 22.513
   * - clk_mac
     - 106.25
     - 253
     - 16
     - 0.692
     - 1316
     - 3.195
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 31
     - 0
     - 0.218
     - 90
     - 0.195
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 118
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
     - 7063
     - 3754
     - 53.2
     - 17.284
     - 1.195
     - 2087
     - 9.840
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.438
     - 0.178
     - 486
     - 2.310
   * - u_regs
     - 1379
     - 1056
     - 76.6
     - 1.356
     - 0.026
     - 314
     - 1.328
   * - u_rx_port0
     - 1415
     - 1268
     - 89.6
     - 0.934
     - 2.500
     - 52
     - 0.257
   * - u_rx_port1
     - 1415
     - 1268
     - 89.6
     - 0.894
     - 2.500
     - 52
     - 0.254
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.408
     - 0.000
     - 0
     - 0.000
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.405
     - 0.000
     - 0
     - 0.000
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.380
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
     - 64
     - 0
     - 0.0
     - 0.374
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
   * - g_owner[1]
     - 64
     - 63
     - 98.4
     - 0.006
     - 0.017
     - 0
     - 0.000
   * - g_owner[3]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.015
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
   * - g_owner[0]
     - 64
     - 63
     - 98.4
     - 0.005
     - 0.020
     - 0
     - 0.000
   * - u_desc
     - 31
     - 30
     - 96.8
     - 0.005
     - 0.006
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
     - 12956
     - 8246
     - 63.6
     - 24.523
     - 6.473
     - 2997
     - 14.013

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
     - 0.005
     - 0.005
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
     - 0.014
     - 0.014
   * - u_rob.g_list[2].u_gate.u_cell
     - clk_core
     - 120
     - 0.014
     - 0.014
   * - u_rob.g_list[3].u_gate.u_cell
     - clk_core
     - 120
     - 0.015
     - 0.015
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
     - 0.021
     - 0.021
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
     - 0.022
     - 0.022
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
     - 0.020
     - 0.020
   * - u_rob.g_released[25].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
   * - u_rob.g_released[26].u_gate.u_cell
     - clk_core
     - 16
     - 0.021
     - 0.021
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
     - 0.021
     - 0.021
   * - u_rob.g_released[8].u_gate.u_cell
     - clk_core
     - 16
     - 0.020
     - 0.020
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
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.120
     - 0.015
     - 5.136
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.124
     - 0.011
     - 5.135
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.122
     - 0.012
     - 5.135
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
     - 0.160
     - 0.000
     - 0.160
   * - clkbuf_leaf_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.048
     - 0.065
   * - clkbuf_leaf_3_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.040
     - 0.057
   * - clkbuf_leaf_19_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.039
     - 0.056
   * - clkbuf_7_10_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.037
     - 0.054
   * - clkbuf_5_3_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_3_1__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_leaf_5_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.034
     - 0.052
   * - clkbuf_5_5__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_5_2__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.034
     - 0.051
   * - clkbuf_leaf_2_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.034
     - 0.051
   * - clkbuf_5_7__f_clk_core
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
   * - clknet_leaf_0_clk_core
     - clkbuf_leaf_0_clk_core (sg13g2_buf_16)
     - 0.048
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_4)
     - 0.041
   * - clknet_leaf_3_clk_core
     - clkbuf_leaf_3_clk_core (sg13g2_buf_16)
     - 0.040
   * - clknet_leaf_19_clk_core
     - clkbuf_leaf_19_clk_core (sg13g2_buf_16)
     - 0.039
   * - clknet_2_0_0_clk_core
     - clkbuf_2_0_0_clk_core (sg13g2_buf_8)
     - 0.038
   * - clknet_7_10_0_clk_core
     - clkbuf_7_10_0_clk_core (sg13g2_buf_16)
     - 0.037
   * - clknet_5_3_0_clk_core
     - clkbuf_5_3_0_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_3_1__f_clk_core
     - clkbuf_3_1__f_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_5_5__f_clk_core
     - clkbuf_5_5__f_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_leaf_5_clk_core
     - clkbuf_leaf_5_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_5_2__f_clk_core
     - clkbuf_5_2__f_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_leaf_2_clk_core
     - clkbuf_leaf_2_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_5_7__f_clk_core
     - clkbuf_5_7__f_clk_core (sg13g2_buf_16)
     - 0.033
   * - clknet_8_24__f_clk_core
     - clkbuf_8_24__f_clk_core (sg13g2_buf_16)
     - 0.032
   * - clknet_3_0__f_clk_core
     - clkbuf_3_0__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_5_1__f_clk_core
     - clkbuf_5_1__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_9_114__f_clk_core
     - clkbuf_9_114__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_9_69__f_clk_core
     - clkbuf_9_69__f_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_4_1_0_clk_core
     - clkbuf_4_1_0_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_leaf_1_clk_core
     - clkbuf_leaf_1_clk_core (sg13g2_buf_16)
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
     - 26657
     - 0.438
     - 0
   * - shift
     - 26648
     - 21.763
     - 0
