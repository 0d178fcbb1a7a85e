trk_group, release 1.4, run G11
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
     - 977
     - 6.369
     - 17.9
   * - Clock gates
     - 14
     - 0.035
     - 0.1
   * - Registers
     - 6,098
     - 27.822
     - 78.2
   * - Combinational logic
     - 11,436
     - 1.301
     - 3.7
   * - Port buffers
     - 154
     - 0.006
     - 0.0
   * - SRAMs
     - 2
     - 0.002
     - 0.0
   * - Physical cells (decap, fill, antenna, tie)
     - 58,970
     - 0.021
     - 0.1
   * - Total
     - 77,651
     - 35.556
     - 100.0

The classes add up to 35.556 mW against 35.556 mW in the run's report. The clock tree and the clock gates take 6.404 mW together, and the report's clock_power_mw is 6.404 mW. The 684 spare cells (0.0002 mW) are counted with the classes of their cells.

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
     - 12,243
     - 3,738
     - 24.552
     - 5.703
     - 30.255
   * - ``u_dump_store``
     - 3,671
     - 1,702
     - 1.706
     - 0.052
     - 1.758
   * - trk_group top module
     - 922
     - 384
     - 1.180
     - 0.130
     - 1.310
   * - ``u_code_store``
     - 171
     - 68
     - 0.342
     - 0.022
     - 0.365
   * - ``g_slot[*]``
     - 160
     - 128
     - 0.026
     - 0.004
     - 0.030
   * - ``u_reset_sync``
     - 4
     - 2
     - 0.017
     - 2e-07
     - 0.017
   * - ``u_sample_count_gate``
     - 2
     - 0
     - 0.000
     - 0.006
     - 0.006
   * - ``u_sweep_gate``
     - 2
     - 0
     - 0.000
     - 0.006
     - 0.006
   * - ``u_rate_gate``
     - 2
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - ``u_phase_gate``
     - 2
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - ``u_event_gate``
     - 2
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - Synthesized logic, shared
     - 112
     - 0
     - 0.000
     - 0.011
     - 0.011
   * - Layout-added, shared
     - 894
     - 0
     - 0.000
     - 1.773
     - 1.773
   * - Spare cells
     - 684
     - 76
     - 5e-05
     - 0.0001
     - 0.0002
   * - Physical cells
     - 58,780
     - 0
     - 0.000
     - 0.021
     - 0.021
   * - Total
     - 77,651
     - 6,098
     - 27.822
     - 7.734
     - 35.556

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
     - 4.075
     - 6.69
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state2``
     - 609
     - 4.069
     - 6.68
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state1``
     - 609
     - 4.021
     - 6.60
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[1].u_engine.state0``
     - 609
     - 3.968
     - 6.51
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state2``
     - 609
     - 3.967
     - 6.51
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state1``
     - 609
     - 3.921
     - 6.44
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``u_code_store.ram_data_q``
     - 64
     - 0.320
     - 5.00
     - 0
     - 1.000
     - 0.0013
     - each cycle
   * - ``cw_data_q``
     - 64
     - 0.310
     - 4.84
     - 0
     - 1.000
     - 0.00037
     - each cycle
   * - ``u_dump_store.g_stage[0].data_q``
     - 256
     - 0.239
     - 0.94
     - 100
     - 2.6e-05
     - 9.3e-06
     - 2.6e-05
   * - ``u_dump_store.g_stage[4].data_q``
     - 256
     - 0.238
     - 0.93
     - 100
     - 2.6e-05
     - 1.1e-05
     - 2.6e-05
   * - ``u_dump_store.g_stage[2].data_q``
     - 256
     - 0.237
     - 0.92
     - 100
     - 3.5e-05
     - 1.2e-05
     - 3.5e-05
   * - ``u_dump_store.g_stage[5].data_q``
     - 256
     - 0.232
     - 0.91
     - 100
     - 1.7e-05
     - 5.8e-06
     - 1.7e-05
   * - ``u_dump_store.g_stage[3].data_q``
     - 256
     - 0.232
     - 0.91
     - 100
     - 1.7e-05
     - 7.1e-06
     - 1.7e-05
   * - ``u_dump_store.g_stage[1].data_q``
     - 256
     - 0.230
     - 0.90
     - 100
     - 3e-05
     - 9.4e-06
     - 3e-05
   * - ``dr_data``
     - 32
     - 0.182
     - 5.69
     - 0
     - 1.000
     - 0.0018
     - each cycle
   * - ``u_dump_store.ram_data_q``
     - 32
     - 0.163
     - 5.10
     - 0
     - 1.000
     - 0.00097
     - each cycle
   * - ``sample_index_d``
     - 16
     - 0.073
     - 4.55
     - 0
     - 1.000
     - 0.037
     - each cycle
   * - ``cw_addr_q``
     - 12
     - 0.060
     - 5.00
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``g_engine[0].u_engine.wipe_q1``
     - 8
     - 0.056
     - 7.05
     - 0
     - 1.000
     - 0.153
     - each cycle
   * - ``g_engine[0].u_engine.wipe_i1``
     - 8
     - 0.056
     - 6.98
     - 0
     - 1.000
     - 0.152
     - each cycle
   * - ``g_engine[1].u_engine.wipe_q1``
     - 8
     - 0.053
     - 6.63
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``g_engine[1].u_engine.wipe_i1``
     - 8
     - 0.052
     - 6.53
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``dr_addr_q``
     - 10
     - 0.051
     - 5.06
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``stamp1``
     - 8
     - 0.043
     - 5.43
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``stamp2``
     - 8
     - 0.040
     - 5.00
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``g_engine[0].u_engine.tap1``
     - 5
     - 0.034
     - 6.79
     - 0
     - 1.000
     - 0.164
     - each cycle
   * - ``u_dump_store.stage_full``
     - 6
     - 0.034
     - 5.64
     - 0
     - 1.000
     - 5e-05
     - not traced
   * - ``g_engine[1].u_engine.tap1``
     - 5
     - 0.034
     - 6.73
     - 0
     - 1.000
     - 0.119
     - each cycle
   * - ``sweep_index``
     - 16
     - 0.032
     - 1.97
     - 100
     - 0.295
     - 0.037
     - 0.295
   * - ``g_engine[0].u_engine.control0``
     - 5
     - 0.030
     - 5.94
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``g_engine[0].u_engine.request_word1``
     - 4
     - 0.028
     - 7.12
     - 0
     - 1.000
     - 0.196
     - each cycle
   * - ``g_engine[0].u_engine.control2``
     - 5
     - 0.028
     - 5.68
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``sample_count``
     - 16
     - 0.028
     - 1.75
     - 100
     - 0.295
     - 0.037
     - 0.295
   * - ``g_engine[1].u_engine.control0``
     - 5
     - 0.028
     - 5.58
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[1].u_engine.control2``
     - 5
     - 0.027
     - 5.39
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[1].u_engine.request_word1``
     - 4
     - 0.026
     - 6.53
     - 0
     - 1.000
     - 0.160
     - each cycle
   * - ``g_engine[0].u_engine.control1``
     - 4
     - 0.022
     - 5.58
     - 0
     - 1.000
     - 0.080
     - each cycle
   * - ``smp_i_q``
     - 4
     - 0.022
     - 5.57
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``smp_q_q``
     - 4
     - 0.022
     - 5.54
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``sample_q_d``
     - 4
     - 0.022
     - 5.51
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - 72 other banks
     - 462
     - 0.517
     - 1.12
     - 
     - 
     - 
     - 
   * - Total
     - 6,022
     - 27.822
     - 4.62
     - 33
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D. The clock gates ``u_sample_count_gate.u_cell``, ``u_sweep_gate.u_cell`` open about every other cycle as a clock divider, so the banks behind it read about 0.5 for their clock and for their enable.

No enable was traced for 18 of the 6,022 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 1 bank has no traced bit and 0 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 15,516
   * - Placed
     - 20,106
   * - Difference
     - +4,590
   * - Spares
     - +684
   * - Antenna diodes
     - +39
   * - Clock tree
     - +973
   * - Port buffers
     - +154
   * - Timing repair
     - +503
   * - Design repair
     - +1,770
   * - Hold cells
     - +11
   * - Ties
     - +1,194
   * - Other, remap\*
     - +71
   * - Other, sram_clock\*
     - +2
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -812

The counts include macros (2 placed) and leave out the 57,545 decap and fill cells (2,716 ``sg13g2_decap_4``, 24,916 ``sg13g2_decap_8``, 5,044 ``sg13g2_fill_1``, 4,761 ``sg13g2_fill_2``, 1,573 ``sg13g2_fill_4``, 18,535 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,183 of those, which are not counted here. Macros aside, the run's report gives 20,104 placed cells, and 15,514 synthesized cells against 15,514 in this synthesized netlist.
