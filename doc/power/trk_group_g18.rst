trk_group, release 1.7, run G18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power_tables.py`` from the sign-off run ``build/signoff/trk_group_lp`` (trk_group_lp, PASS) with the synthesized netlist ``build/lp/synth/trk_group/trk_group.v`` and the routed netlist ``build/lp/group/final/trk_group.v``. Power is the average over the workload bench in mode func at corner typ_1p20V_25C. The run's report adds that activity comes from a run without cell delays, so glitch power is left out.

.. list-table:: Power by class
   :header-rows: 1
   :widths: 50 14 18 18

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,003
     - 6.290
     - 17.7
   * - Clock gates
     - 14
     - 0.035
     - 0.1
   * - Registers
     - 6,121
     - 27.899
     - 78.3
   * - Combinational logic
     - 11,709
     - 1.373
     - 3.9
   * - Port buffers
     - 154
     - 0.005
     - 0.0
   * - SRAMs
     - 2
     - 0.002
     - 0.0
   * - Physical cells (decap, fill, antenna, tie)
     - 58,883
     - 0.021
     - 0.1
   * - Total
     - 77,886
     - 35.626
     - 100.0

The classes add up to 35.626 mW against 35.626 mW in the run's report. The clock tree and the clock gates take 6.325 mW together, and the report's clock_power_mw is 6.325 mW. The 720 spare cells (0.0002 mW) are counted with the classes of their cells.

.. list-table:: Power by unit, mW
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Unit
     - Cells
     - Registers
     - Register power
     - Other power
     - Total
   * - ``g_engine[*].u_engine``
     - 12,260
     - 3,738
     - 24.522
     - 5.596
     - 30.118
   * - ``u_dump_store``
     - 3,742
     - 1,709
     - 1.736
     - 0.061
     - 1.797
   * - trk_group top module
     - 950
     - 396
     - 1.262
     - 0.101
     - 1.363
   * - ``u_code_store``
     - 202
     - 68
     - 0.343
     - 0.031
     - 0.374
   * - ``g_slot[*]``
     - 166
     - 128
     - 0.020
     - 0.004
     - 0.024
   * - ``u_reset_sync``
     - 5
     - 2
     - 0.017
     - 8e-07
     - 0.017
   * - ``u_sweep_gate``
     - 1
     - 0
     - 0.000
     - 0.006
     - 0.006
   * - ``u_sample_count_gate``
     - 1
     - 0
     - 0.000
     - 0.005
     - 0.005
   * - ``u_event_gate``
     - 2
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - ``u_phase_gate``
     - 3
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - ``u_rate_gate``
     - 3
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - Synthesized logic, shared
     - 132
     - 0
     - 0.000
     - 0.010
     - 0.010
   * - Layout-added, shared
     - 1,016
     - 0
     - 0.000
     - 1.885
     - 1.885
   * - Spare cells
     - 720
     - 80
     - 6e-05
     - 0.0001
     - 0.0002
   * - Physical cells
     - 58,683
     - 0
     - 0.000
     - 0.021
     - 0.021
   * - Total
     - 77,886
     - 6,121
     - 27.899
     - 7.727
     - 35.626

Cells without a hierarchical name (the synthesized logic and the cells that layout added) belong to the unit of the registers, clock gates and SRAMs that they drive, where that is a single unit. Shared cells drive several units or none.

.. list-table:: Register banks, the 40 of highest power
   :header-rows: 1

   * - Bank
     - Bits
     - Power (mW)
     - uW per bit
     - Gated (%)
     - Clock per cycle
     - Q toggles per cycle
     - Enable high
   * - ``g_engine[0].u_engine.state0``
     - 609
     - 4.069
     - 6.68
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state2``
     - 609
     - 4.057
     - 6.66
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state1``
     - 609
     - 4.016
     - 6.59
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[1].u_engine.state2``
     - 609
     - 3.965
     - 6.51
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state0``
     - 609
     - 3.959
     - 6.50
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state1``
     - 609
     - 3.926
     - 6.45
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``u_code_store.ram_data_q``
     - 64
     - 0.320
     - 4.99
     - 0
     - 1.000
     - 0.0013
     - each cycle
   * - ``cw_data_q``
     - 64
     - 0.316
     - 4.94
     - 0
     - 1.000
     - 0.00037
     - each cycle
   * - ``u_dump_store.g_stage[2].data_q``
     - 256
     - 0.240
     - 0.94
     - 100
     - 3.5e-05
     - 1.2e-05
     - 3.5e-05
   * - ``u_dump_store.g_stage[0].data_q``
     - 256
     - 0.237
     - 0.93
     - 100
     - 2.6e-05
     - 9.3e-06
     - 2.6e-05
   * - ``u_dump_store.g_stage[1].data_q``
     - 256
     - 0.237
     - 0.92
     - 100
     - 3e-05
     - 9.4e-06
     - 3e-05
   * - ``u_dump_store.g_stage[3].data_q``
     - 256
     - 0.235
     - 0.92
     - 100
     - 1.7e-05
     - 7.1e-06
     - 1.7e-05
   * - ``u_dump_store.g_stage[5].data_q``
     - 256
     - 0.232
     - 0.90
     - 100
     - 1.7e-05
     - 5.8e-06
     - 1.7e-05
   * - ``u_dump_store.g_stage[4].data_q``
     - 256
     - 0.230
     - 0.90
     - 100
     - 2.6e-05
     - 1.1e-05
     - 2.6e-05
   * - ``dr_data``
     - 32
     - 0.185
     - 5.77
     - 0
     - 1.000
     - 0.0018
     - each cycle
   * - ``u_dump_store.ram_data_q``
     - 32
     - 0.165
     - 5.17
     - 0
     - 1.000
     - 0.00097
     - each cycle
   * - ``sample_index_d``
     - 16
     - 0.074
     - 4.65
     - 0
     - 1.000
     - 0.037
     - each cycle
   * - ``cw_addr_q``
     - 12
     - 0.064
     - 5.31
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``channel_gen``
     - 12
     - 0.060
     - 5.04
     - 0
     - 1.000
     - 2.2e-06
     - 4.1e-06
   * - ``g_engine[0].u_engine.wipe_q1``
     - 8
     - 0.056
     - 6.97
     - 0
     - 1.000
     - 0.153
     - each cycle
   * - ``g_engine[0].u_engine.wipe_i1``
     - 8
     - 0.055
     - 6.86
     - 0
     - 1.000
     - 0.152
     - each cycle
   * - ``g_engine[1].u_engine.wipe_q1``
     - 8
     - 0.053
     - 6.67
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``dr_addr_q``
     - 10
     - 0.051
     - 5.12
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``g_engine[1].u_engine.wipe_i1``
     - 8
     - 0.051
     - 6.37
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``stamp2``
     - 8
     - 0.043
     - 5.37
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``stamp1``
     - 8
     - 0.041
     - 5.08
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``u_dump_store.stage_full``
     - 6
     - 0.034
     - 5.65
     - 0
     - 1.000
     - 5e-05
     - not traced
   * - ``sweep_index``
     - 16
     - 0.034
     - 2.11
     - 100
     - 0.295
     - 0.037
     - 0.295
   * - ``g_engine[0].u_engine.tap1``
     - 5
     - 0.033
     - 6.70
     - 0
     - 1.000
     - 0.164
     - each cycle
   * - ``g_engine[1].u_engine.tap1``
     - 5
     - 0.033
     - 6.70
     - 0
     - 1.000
     - 0.119
     - each cycle
   * - ``u_dump_store.stage_old``
     - 6
     - 0.031
     - 5.23
     - 0
     - 1.000
     - 8.6e-06
     - not traced
   * - ``g_engine[0].u_engine.control0``
     - 5
     - 0.029
     - 5.82
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``g_engine[0].u_engine.control2``
     - 5
     - 0.028
     - 5.70
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``g_engine[1].u_engine.control0``
     - 5
     - 0.028
     - 5.63
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[1].u_engine.control2``
     - 5
     - 0.028
     - 5.57
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[0].u_engine.request_word1``
     - 4
     - 0.027
     - 6.86
     - 0
     - 1.000
     - 0.196
     - each cycle
   * - ``g_engine[1].u_engine.request_word1``
     - 4
     - 0.027
     - 6.71
     - 0
     - 1.000
     - 0.160
     - each cycle
   * - ``sample_count``
     - 16
     - 0.025
     - 1.59
     - 100
     - 0.295
     - 0.037
     - 0.295
   * - ``sample_i_d``
     - 4
     - 0.024
     - 6.10
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``sample_q_d``
     - 4
     - 0.024
     - 5.89
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - 75 other banks
     - 471
     - 0.555
     - 1.18
     - 
     - 
     - 
     - 
   * - Total
     - 6,041
     - 27.899
     - 4.62
     - 33
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D. The clock gates ``u_sample_count_gate.u_cell``, ``u_sweep_gate.u_cell`` open about every other cycle as a clock divider, so the banks behind it read about 0.5 for their clock and for their enable.

No enable was traced for 24 of the 6,041 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 2 banks have no traced bit and 0 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 15,670
   * - Placed
     - 20,435
   * - Difference
     - +4,765
   * - Spares
     - +720
   * - Antenna diodes
     - +34
   * - Clock tree
     - +999
   * - Port buffers
     - +154
   * - Timing repair
     - +782
   * - Design repair
     - +1,606
   * - Hold cells
     - +12
   * - Ties
     - +1,196
   * - Other, remap\*
     - +134
   * - Other, sram_clock\*
     - +2
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -875

The counts include macros (2 placed) and leave out the 57,451 decap and fill cells (2,776 ``sg13g2_decap_4``, 24,934 ``sg13g2_decap_8``, 5,207 ``sg13g2_fill_1``, 4,709 ``sg13g2_fill_2``, 1,685 ``sg13g2_fill_4``, 18,140 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,400 of those, which are not counted here. Macros aside, the run's report gives 20,433 placed cells, and 15,668 synthesized cells against 15,668 in this synthesized netlist.
