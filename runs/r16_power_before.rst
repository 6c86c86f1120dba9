Power of fcrx_eco_spare
-----------------------

Written by scripts/power_table.py from the sign-off folder build/signoff/fcrx_eco_spare.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power_mw
     - 87.075
   * - internal_power_mw
     - 68.718
   * - switching_power_mw
     - 18.334
   * - leakage_power_mw
     - 0.023
   * - clock_power_mw
     - 15.614
   * - sequential_power_mw
     - 39.048
   * - combinational_power_mw
     - 9.893
   * - macro_power_mw
     - 22.519
   * - workload_energy_nj
     - 37068.976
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
     - 23.941
     - 0.979
     - 0.004
     - 24.925
     - 28.6
   * - (clock tree)
     - 2488
     - 6.902
     - 8.711
     - 0.001
     - 15.614
     - 17.9
   * - (top level)
     - 233552
     - 2.230
     - 7.653
     - 0.009
     - 9.893
     - 11.4
   * - g_frame[0]
     - 272
     - 5.438
     - 0.163
     - 0.000
     - 5.602
     - 6.4
   * - g_frame[1]
     - 272
     - 5.445
     - 0.153
     - 0.000
     - 5.598
     - 6.4
   * - g_frame[2]
     - 272
     - 5.440
     - 0.125
     - 0.000
     - 5.565
     - 6.4
   * - g_frame[3]
     - 272
     - 5.447
     - 0.109
     - 0.000
     - 5.556
     - 6.4
   * - u_rx_port1
     - 1416
     - 3.287
     - 0.238
     - 0.001
     - 3.525
     - 4.0
   * - u_rx_port0
     - 1416
     - 3.293
     - 0.178
     - 0.001
     - 3.472
     - 4.0
   * - u_xlookup
     - 1135
     - 2.606
     - 0.020
     - 0.001
     - 2.626
     - 3.0
   * - u_regs
     - 1377
     - 1.365
     - 0.002
     - 0.001
     - 1.368
     - 1.6
   * - g_owner[2]
     - 272
     - 0.755
     - 0.000
     - 0.000
     - 0.755
     - 0.9
   * - g_owner[3]
     - 272
     - 0.754
     - 0.000
     - 0.000
     - 0.754
     - 0.9
   * - g_owner[0]
     - 272
     - 0.749
     - 0.002
     - 0.000
     - 0.752
     - 0.9
   * - g_owner[1]
     - 272
     - 0.748
     - 0.001
     - 0.000
     - 0.749
     - 0.9
   * - u_desc
     - 110
     - 0.293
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
     - 3238
     - 0.000
     - 0.000
     - 0.000
     - 0.000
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
     - 5.133
     - 0.711
     - 0.356
   * - g_frame[1].u_bank.u_macro
     - frame store
     - 5.140
     - 0.711
     - 0.357
   * - g_frame[2].u_bank.u_macro
     - frame store
     - 5.138
     - 0.711
     - 0.356
   * - g_frame[3].u_bank.u_macro
     - frame store
     - 5.144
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
     - 20.555
     - 2.845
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
     - 2178
     - 73
     - 14.675
     - 10897
     - 35.646
     - 9
     - 22.519
   * - clk_mac
     - 106.25
     - 281
     - 16
     - 0.784
     - 1318
     - 3.208
     - 0
     - 0.000
   * - clk_reg
     - 50.00
     - 29
     - 0
     - 0.154
     - 90
     - 0.194
     - 0
     - 0.000
   * - (no clock traced)
     - 
     - 
     - 
     - 
     - 101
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
     - 1374
     - 21.4
     - 24.852
     - 0.073
     - 2721
     - 12.873
   * - u_xlookup
     - 1135
     - 618
     - 54.4
     - 2.433
     - 0.194
     - 486
     - 2.305
   * - u_regs
     - 1377
     - 1056
     - 76.7
     - 1.347
     - 0.022
     - 310
     - 1.307
   * - u_rx_port1
     - 1416
     - 1268
     - 89.5
     - 1.017
     - 2.508
     - 53
     - 0.257
   * - u_rx_port0
     - 1416
     - 1268
     - 89.5
     - 0.970
     - 2.502
     - 53
     - 0.259
   * - g_frame[0]
     - 64
     - 0
     - 0.0
     - 0.469
     - 0.000
     - 0
     - 0.000
   * - g_frame[1]
     - 64
     - 0
     - 0.0
     - 0.458
     - 0.000
     - 0
     - 0.000
   * - g_frame[2]
     - 64
     - 0
     - 0.0
     - 0.428
     - 0.000
     - 0
     - 0.000
   * - g_frame[3]
     - 64
     - 0
     - 0.0
     - 0.412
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
     - 0.311
     - 0.000
     - 63
     - 0.311
   * - g_owner[1]
     - 63
     - 0
     - 0.0
     - 0.301
     - 0.000
     - 61
     - 0.292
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
     - 12305
     - 5584
     - 45.4
     - 33.750
     - 5.298
     - 3883
     - 18.253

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
     - 0.017
     - 5.144
   * - g_frame[1].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.123
     - 0.017
     - 5.140
   * - g_frame[2].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.120
     - 0.017
     - 5.138
   * - g_frame[0].u_bank.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5.119
     - 0.014
     - 5.133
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
   * - clkbuf_3_1__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.054
     - 0.072
   * - sram_clock_frame_branch
     - sg13g2_buf_16
     - 0.017
     - 0.052
     - 0.069
   * - clkbuf_leaf_3_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.048
     - 0.066
   * - clkbuf_2_1_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.046
     - 0.064
   * - clkbuf_4_3_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.039
     - 0.056
   * - clkbuf_9_9__f_clk_core
     - sg13g2_buf_16
     - 0.018
     - 0.035
     - 0.053
   * - clkbuf_1_0_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.035
     - 0.052
   * - clkbuf_7_19_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.029
     - 0.047
   * - clkbuf_7_20_0_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.029
     - 0.046
   * - sram_clock_owner_branch
     - sg13g2_buf_16
     - 0.017
     - 0.028
     - 0.045
   * - clkbuf_leaf_5_clk_core
     - sg13g2_buf_16
     - 0.017
     - 0.027
     - 0.045

The twenty nets that draw most (switching power of the driver's output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - switching mW
   * - clknet_3_1__f_clk_core
     - clkbuf_3_1__f_clk_core (sg13g2_buf_16)
     - 0.054
   * - sram_clock_frame
     - sram_clock_frame_branch (sg13g2_buf_16)
     - 0.052
   * - clknet_leaf_3_clk_core
     - clkbuf_leaf_3_clk_core (sg13g2_buf_16)
     - 0.048
   * - clknet_2_1_0_clk_core
     - clkbuf_2_1_0_clk_core (sg13g2_buf_16)
     - 0.046
   * - clknet_4_3_0_clk_core
     - clkbuf_4_3_0_clk_core (sg13g2_buf_16)
     - 0.039
   * - clknet_9_9__f_clk_core
     - clkbuf_9_9__f_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_1_0_0_clk_core
     - clkbuf_1_0_0_clk_core (sg13g2_buf_16)
     - 0.035
   * - clknet_7_19_0_clk_core
     - clkbuf_7_19_0_clk_core (sg13g2_buf_16)
     - 0.029
   * - clknet_7_20_0_clk_core
     - clkbuf_7_20_0_clk_core (sg13g2_buf_16)
     - 0.029
   * - sram_clock_owner
     - sram_clock_owner_branch (sg13g2_buf_16)
     - 0.028
   * - clknet_leaf_5_clk_core
     - clkbuf_leaf_5_clk_core (sg13g2_buf_16)
     - 0.027
   * - clknet_7_29_0_clk_core
     - clkbuf_7_29_0_clk_core (sg13g2_buf_16)
     - 0.026
   * - clknet_6_11_0_clk_core
     - clkbuf_6_11_0_clk_core (sg13g2_buf_16)
     - 0.026
   * - clknet_leaf_1_clk_core
     - clkbuf_leaf_1_clk_core (sg13g2_buf_16)
     - 0.026
   * - clknet_leaf_14_clk_core
     - clkbuf_leaf_14_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_4_5_0_clk_core
     - clkbuf_4_5_0_clk_core (sg13g2_buf_16)
     - 0.025
   * - clknet_9_57__f_clk_core
     - clkbuf_9_57__f_clk_core (sg13g2_buf_8)
     - 0.024
   * - clknet_8_50__f_clk_core
     - clkbuf_8_50__f_clk_core (sg13g2_buf_8)
     - 0.024
   * - clknet_7_30_0_clk_core
     - clkbuf_7_30_0_clk_core (sg13g2_buf_16)
     - 0.024
   * - clknet_6_4_0_clk_core
     - clkbuf_6_4_0_clk_core (sg13g2_buf_16)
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
     - 25279
     - 0.219
     - 0
   * - shift
     - 25273
     - 25.859
     - 0
