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
     - 92.584
   * - internal_power_mw
     - 72.274
   * - switching_power_mw
     - 20.286
   * - leakage_power_mw
     - 0.024
   * - clock_power_mw
     - 16.204
   * - sequential_power_mw
     - 42.209
   * - combinational_power_mw
     - 11.664
   * - macro_power_mw
     - 22.508
   * - workload_energy_nj
     - 39399.556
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
     - 27.135
     - 1.172
     - 0.005
     - 28.312
     - 30.6
   * - (clock tree)
     - 2437
     - 6.898
     - 9.305
     - 0.001
     - 16.204
     - 17.5
   * - (top level)
     - 231069
     - 2.610
     - 9.043
     - 0.010
     - 11.664
     - 12.6
   * - g_frame[0]
     - 272
     - 5.438
     - 0.111
     - 0.000
     - 5.550
     - 6.0
   * - g_frame[1]
     - 272
     - 5.441
     - 0.093
     - 0.000
     - 5.534
     - 6.0
   * - g_frame[3]
     - 272
     - 5.444
     - 0.088
     - 0.000
     - 5.532
     - 6.0
   * - g_frame[2]
     - 272
     - 5.438
     - 0.094
     - 0.000
     - 5.532
     - 6.0
   * - u_rx_port1
     - 1415
     - 3.287
     - 0.185
     - 0.001
     - 3.473
     - 3.8
   * - u_rx_port0
     - 1415
     - 3.283
     - 0.173
     - 0.001
     - 3.457
     - 3.7
   * - u_xlookup
     - 1135
     - 2.612
     - 0.017
     - 0.001
     - 2.630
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
     - 0.750
     - 0.002
     - 0.000
     - 0.752
     - 0.8
   * - g_owner[1]
     - 272
     - 0.748
     - 0.002
     - 0.000
     - 0.751
     - 0.8
   * - u_desc
     - 112
     - 0.294
     - 0.000
     - 0.000
     - 0.294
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
     - 3975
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
     - 5.128
     - 0.711
     - 0.356
   * - g_frame[1].u_bank.u_macro
     - frame store
     - 5.140
     - 0.712
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.131
     - 0.711
     - 0.357
   * - g_frame[3].u_bank.u_macro
     - frame store
     - 5.143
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
     - 20.542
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
     - 2146
     - 73
     - 15.280
     - 11545
     - 38.818
     - 9
     - 22.508
   * - clk_mac
     - 106.25
     - 265
     - 16
     - 0.742
     - 1316
     - 3.196
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 26
     - 0
     - 0.182
     - 90
     - 0.194
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 124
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
     - 1374
     - 19.5
     - 28.239
     - 0.073
     - 3432
     - 16.338
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.432
     - 0.198
     - 486
     - 2.304
   * - u_regs
     - 1379
     - 1056
     - 76.6
     - 1.346
     - 0.021
     - 314
     - 1.317
   * - u_rx_port1
     - 1415
     - 1268
     - 89.6
     - 0.976
     - 2.497
     - 52
     - 0.254
   * - u_rx_port0
     - 1415
     - 1268
     - 89.6
     - 0.954
     - 2.503
     - 52
     - 0.253
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.421
     - 0.000
     - 0
     - 0.000
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.402
     - 0.000
     - 0
     - 0.000
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.395
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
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
     - 12951
     - 5584
     - 43.1
     - 36.916
     - 5.292
     - 4596
     - 21.718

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
     - 0.014
     - 5.143
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.124
     - 0.015
     - 5.140
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.122
     - 0.008
     - 5.131
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.120
     - 0.008
     - 5.128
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
   * - clkbuf_1_0__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.062
     - 0.080
   * - clkbuf_leaf_1_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.059
     - 0.077
   * - clkbuf_5_3_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.054
     - 0.072
   * - clkbuf_5_6_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.053
     - 0.071
   * - clkbuf_5_5_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.049
     - 0.067
   * - sram_clock_frame_branch
     - sg13g2_buf_16
     - 0.017
     - 0.049
     - 0.066
   * - clkbuf_5_2_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.044
     - 0.062
   * - clkbuf_5_4_0_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.041
     - 0.059
   * - clkbuf_2_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.036
     - 0.053
   * - clkbuf_7_31__f_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.034
     - 0.051
   * - clkbuf_leaf_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.034
     - 0.051

The twenty nets that draw most (switching power of the driver's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - switching mW
   * - clknet_1_0__f_clk_core
     - clkbuf_1_0__f_clk_core (sg13g2_buf_16)
     - 0.062
   * - clknet_leaf_1_clk_core
     - clkbuf_leaf_1_clk_core (sg13g2_buf_16)
     - 0.059
   * - clknet_5_3_0_clk_core
     - clkbuf_5_3_0_clk_core (sg13g2_buf_16)
     - 0.054
   * - clknet_5_6_0_clk_core
     - clkbuf_5_6_0_clk_core (sg13g2_buf_16)
     - 0.053
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_16)
     - 0.049
   * - clknet_5_5_0_clk_core
     - clkbuf_5_5_0_clk_core (sg13g2_buf_16)
     - 0.049
   * - clknet_5_2_0_clk_core
     - clkbuf_5_2_0_clk_core (sg13g2_buf_16)
     - 0.044
   * - clknet_5_4_0_clk_core
     - clkbuf_5_4_0_clk_core (sg13g2_buf_16)
     - 0.041
   * - clknet_2_0_0_clk_core
     - clkbuf_2_0_0_clk_core (sg13g2_buf_16)
     - 0.036
   * - clknet_7_31__f_clk_core
     - clkbuf_7_31__f_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_leaf_0_clk_core
     - clkbuf_leaf_0_clk_core (sg13g2_buf_16)
     - 0.034
   * - clknet_7_87__f_clk_core
     - clkbuf_7_87__f_clk_core (sg13g2_buf_16)
     - 0.032
   * - clknet_5_0__f_clk_core
     - clkbuf_5_0__f_clk_core (sg13g2_buf_16)
     - 0.031
   * - clknet_leaf_8_clk_core
     - clkbuf_leaf_8_clk_core (sg13g2_buf_8)
     - 0.030
   * - clknet_6_3_0_clk_core
     - clkbuf_6_3_0_clk_core (sg13g2_buf_16)
     - 0.030
   * - clknet_7_69__f_clk_core
     - clkbuf_7_69__f_clk_core (sg13g2_buf_8)
     - 0.029
   * - clknet_6_4_0_clk_core
     - clkbuf_6_4_0_clk_core (sg13g2_buf_16)
     - 0.029
   * - clknet_3_0_0_clk_core
     - clkbuf_3_0_0_clk_core (sg13g2_buf_16)
     - 0.028
   * - clknet_6_13_0_clk_core
     - clkbuf_6_13_0_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_0_clk_core
     - clkbuf_0_clk_core (sg13g2_buf_16)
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
     - 26573
     - 0.359
     - 0
   * - shift
     - 26564
     - 21.033
     - 0
