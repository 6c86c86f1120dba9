Power of fcrx_fix
-----------------

Written by scripts/power_table.py from the sign-off folder build/signoff/fcrx_fix.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power_mw
     - 94.007
   * - internal_power_mw
     - 72.922
   * - switching_power_mw
     - 21.061
   * - leakage_power_mw
     - 0.024
   * - clock_power_mw
     - 16.447
   * - sequential_power_mw
     - 42.754
   * - combinational_power_mw
     - 12.292
   * - macro_power_mw
     - 22.514
   * - workload_energy_nj
     - 40004.964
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
     - 27.592
     - 1.255
     - 0.005
     - 28.852
     - 30.7
   * - (clock tree)
     - 2424
     - 7.009
     - 9.437
     - 0.001
     - 16.447
     - 17.5
   * - (top level)
     - 232677
     - 2.682
     - 9.599
     - 0.010
     - 12.291
     - 13.1
   * - g_frame[3]
     - 272
     - 5.445
     - 0.102
     - 0.000
     - 5.547
     - 5.9
   * - g_frame[2]
     - 272
     - 5.437
     - 0.102
     - 0.000
     - 5.540
     - 5.9
   * - g_frame[1]
     - 272
     - 5.442
     - 0.085
     - 0.000
     - 5.528
     - 5.9
   * - g_frame[0]
     - 272
     - 5.436
     - 0.090
     - 0.000
     - 5.526
     - 5.9
   * - u_rx_port1
     - 1415
     - 3.286
     - 0.185
     - 0.001
     - 3.472
     - 3.7
   * - u_rx_port0
     - 1415
     - 3.282
     - 0.180
     - 0.001
     - 3.463
     - 3.7
   * - u_xlookup
     - 1135
     - 2.625
     - 0.019
     - 0.001
     - 2.644
     - 2.8
   * - u_regs
     - 1379
     - 1.364
     - 0.002
     - 0.001
     - 1.367
     - 1.5
   * - g_owner[2]
     - 272
     - 0.754
     - 0.000
     - 0.000
     - 0.755
     - 0.8
   * - g_owner[3]
     - 272
     - 0.754
     - 0.000
     - 0.000
     - 0.754
     - 0.8
   * - g_owner[0]
     - 272
     - 0.749
     - 0.002
     - 0.000
     - 0.751
     - 0.8
   * - g_owner[1]
     - 272
     - 0.748
     - 0.002
     - 0.000
     - 0.750
     - 0.8
   * - u_desc
     - 112
     - 0.292
     - 0.000
     - 0.000
     - 0.293
     - 0.3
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
     - 3816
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
     - 5.134
     - 0.711
     - 0.356
   * - g_frame[1].u_bank.u_macro
     - frame store
     - 5.139
     - 0.712
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.131
     - 0.711
     - 0.357
   * - g_frame[3].u_bank.u_macro
     - frame store
     - 5.145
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
     - 20.550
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
     - 2128
     - 73
     - 15.515
     - 11625
     - 39.368
     - 9
     - 22.514
   * - clk_mac
     - 106.25
     - 268
     - 16
     - 0.740
     - 1316
     - 3.192
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 28
     - 0
     - 0.192
     - 90
     - 0.194
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 119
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
     - 1374
     - 19.2
     - 28.780
     - 0.072
     - 3338
     - 15.882
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.430
     - 0.214
     - 486
     - 2.303
   * - u_regs
     - 1379
     - 1056
     - 76.6
     - 1.346
     - 0.021
     - 312
     - 1.307
   * - u_rx_port1
     - 1415
     - 1268
     - 89.6
     - 0.965
     - 2.508
     - 52
     - 0.254
   * - u_rx_port0
     - 1415
     - 1268
     - 89.6
     - 0.958
     - 2.505
     - 52
     - 0.253
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.409
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
     - 64
     - 0
     - 0.0
     - 0.402
     - 0.000
     - 0
     - 0.000
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.393
     - 0.000
     - 0
     - 0.000
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.389
     - 0.000
     - 0
     - 0.000
   * - g_owner[2]
     - 63
     - 0
     - 0.0
     - 0.311
     - 0.000
     - 63
     - 0.311
   * - g_owner[3]
     - 63
     - 0
     - 0.0
     - 0.310
     - 0.000
     - 63
     - 0.310
   * - g_owner[1]
     - 63
     - 0
     - 0.0
     - 0.302
     - 0.000
     - 61
     - 0.293
   * - g_owner[0]
     - 63
     - 0
     - 0.0
     - 0.283
     - 0.000
     - 37
     - 0.181
   * - u_desc
     - 30
     - 0
     - 0.0
     - 0.134
     - 0.000
     - 30
     - 0.134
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
   * - u_reg_reset_sync
     - 2
     - 0
     - 0.0
     - 0.004
     - 0.000
     - 2
     - 0.004
   * - all
     - 13031
     - 5584
     - 42.9
     - 37.434
     - 5.320
     - 4500
     - 21.252

Clock gates (enable duty: the GATE pin's high time; pulses: gated edges per clock edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - flops directly below
     - enable duty
     - pulses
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
     - 0.016
     - 5.145
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.125
     - 0.014
     - 5.139
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.121
     - 0.013
     - 5.134
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.122
     - 0.009
     - 5.131
   * - g_owner[0].u_way.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.468
     - 0.000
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
   * - clkbuf_10_33__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.038
     - 0.056
   * - clkbuf_1_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.036
     - 0.053
   * - clkbuf_3_2_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_7_6_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.034
     - 0.052
   * - clkbuf_10_56__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.034
     - 0.051
   * - clkbuf_10_64__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.031
     - 0.049
   * - clkbuf_7_5_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.031
     - 0.049
   * - sram_clock_frame_branch
     - sg13g2_buf_4
     - 0.004
     - 0.043
     - 0.047
   * - clkbuf_2_1_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.029
     - 0.046
   * - clkbuf_3_1_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.029
     - 0.046
   * - clkbuf_2_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.028
     - 0.045

The twenty nets that draw most (switching power of the driver's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - switching mW
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_4)
     - 0.043
   * - clknet_10_33__f_clk_core
     - clkbuf_10_33__f_clk_core (sg13g2_buf_16)
     - 0.038
   * - clknet_1_0_0_clk_core
     - clkbuf_1_0_0_clk_core (sg13g2_buf_16)
     - 0.036
   * - clknet_3_2_0_clk_core
     - clkbuf_3_2_0_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_7_6_0_clk_core
     - clkbuf_7_6_0_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_10_56__f_clk_core
     - clkbuf_10_56__f_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_10_64__f_clk_core
     - clkbuf_10_64__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_7_5_0_clk_core
     - clkbuf_7_5_0_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_2_1_0_clk_core
     - clkbuf_2_1_0_clk_core (sg13g2_buf_16)
     - 0.029
   * - clknet_3_1_0_clk_core
     - clkbuf_3_1_0_clk_core (sg13g2_buf_16)
     - 0.029
   * - clknet_2_0_0_clk_core
     - clkbuf_2_0_0_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_7_11_0_clk_core
     - clkbuf_7_11_0_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_9_25_0_clk_core
     - clkbuf_9_25_0_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_9_8_0_clk_core
     - clkbuf_9_8_0_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_10_71__f_clk_core
     - clkbuf_10_71__f_clk_core (sg13g2_buf_8)
     - 0.025
   * - sram_clock_owner
     - sram_clock_owner_branch (sg13g2_buf_16)
     - 0.025
   * - clknet_10_47__f_clk_core
     - clkbuf_10_47__f_clk_core (sg13g2_buf_8)
     - 0.025
   * - clknet_7_7_0_clk_core
     - clkbuf_7_7_0_clk_core (sg13g2_buf_16)
     - 0.024
   * - clknet_5_3_0_clk_core
     - clkbuf_5_3_0_clk_core (sg13g2_buf_16)
     - 0.024
   * - clknet_10_134__f_clk_core
     - clkbuf_10_134__f_clk_core (sg13g2_buf_8)
     - 0.024

Setup endpoints within 0.1 ns at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - worst slack ns
     - within 0.1 ns
   * - func
     - 26733
     - 0.347
     - 0
   * - shift
     - 26724
     - 21.502
     - 0
