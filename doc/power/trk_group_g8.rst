trk_group, release 1.2 and 1.3, run G8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power_tables.py`` from the sign-off run ``build/signoff/trk_group_eco2`` (trk_group_eco2, PASS) with the synthesized netlist ``build/synth/trk_group/trk_group.v`` and the routed netlist ``build/eco2/group/final/trk_group.v``. Power is the average over the workload bench in mode func at corner typ_1p20V_25C. The run's report adds that activity comes from a run without cell delays, so glitch power is left out.

.. list-table:: Power by class
   :header-rows: 1
   :widths: 50 14 18 18

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,540
     - 8.457
     - 22.0
   * - Clock gates
     - 10
     - 0.020
     - 0.1
   * - Registers
     - 6,098
     - 28.486
     - 74.3
   * - Combinational logic
     - 13,012
     - 1.365
     - 3.6
   * - Port buffers
     - 154
     - 0.003
     - 0.0
   * - SRAMs
     - 2
     - 0.002
     - 0.0
   * - Physical cells (decap, fill, antenna, tie)
     - 58,617
     - 0.022
     - 0.1
   * - Total
     - 79,433
     - 38.354
     - 100.0

The classes add up to 38.354 mW against 38.354 mW in the run's report. The clock tree and the clock gates take 8.477 mW together, and the report's clock_power_mw is 8.477 mW. The 684 spare cells (0.0002 mW) are counted with the classes of their cells.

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
     - 12,833
     - 3,738
     - 24.804
     - 6.982
     - 31.786
   * - ``u_dump_store``
     - 4,297
     - 1,702
     - 1.909
     - 0.070
     - 1.979
   * - trk_group top module
     - 1,089
     - 384
     - 1.400
     - 0.272
     - 1.672
   * - ``u_code_store``
     - 216
     - 68
     - 0.339
     - 0.042
     - 0.381
   * - ``g_slot[*]``
     - 193
     - 128
     - 0.018
     - 0.004
     - 0.022
   * - ``u_reset_sync``
     - 6
     - 2
     - 0.017
     - 1e-06
     - 0.017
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
   * - Synthesized logic, shared
     - 145
     - 0
     - 0.000
     - 0.013
     - 0.013
   * - Layout-added, shared
     - 1,539
     - 0
     - 0.000
     - 2.458
     - 2.458
   * - Spare cells
     - 684
     - 76
     - 5e-05
     - 0.0001
     - 0.0002
   * - Physical cells
     - 58,427
     - 0
     - 0.000
     - 0.022
     - 0.022
   * - Total
     - 79,433
     - 6,098
     - 28.486
     - 9.868
     - 38.354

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
     - 4.131
     - 6.78
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state2``
     - 609
     - 4.098
     - 6.73
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[0].u_engine.state1``
     - 609
     - 4.052
     - 6.65
     - 0
     - 1.000
     - 0.169
     - each cycle
   * - ``g_engine[1].u_engine.state2``
     - 609
     - 4.012
     - 6.59
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state0``
     - 609
     - 4.007
     - 6.58
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``g_engine[1].u_engine.state1``
     - 609
     - 3.970
     - 6.52
     - 0
     - 1.000
     - 0.146
     - each cycle
   * - ``cw_data_q``
     - 64
     - 0.318
     - 4.98
     - 0
     - 1.000
     - 0.00037
     - each cycle
   * - ``u_code_store.ram_data_q``
     - 64
     - 0.315
     - 4.93
     - 0
     - 1.000
     - 0.0013
     - each cycle
   * - ``u_dump_store.g_stage[2].data_q``
     - 256
     - 0.232
     - 0.90
     - 100
     - 3.5e-05
     - 1.2e-05
     - 3.5e-05
   * - ``u_dump_store.g_stage[1].data_q``
     - 256
     - 0.228
     - 0.89
     - 100
     - 3e-05
     - 9.4e-06
     - 3e-05
   * - ``u_dump_store.g_stage[4].data_q``
     - 256
     - 0.227
     - 0.89
     - 100
     - 2.6e-05
     - 1.1e-05
     - 2.6e-05
   * - ``u_dump_store.g_stage[0].data_q``
     - 256
     - 0.226
     - 0.88
     - 100
     - 2.6e-05
     - 9.3e-06
     - 2.6e-05
   * - ``u_dump_store.g_stage[5].data_q``
     - 256
     - 0.224
     - 0.87
     - 100
     - 1.7e-05
     - 5.8e-06
     - 1.7e-05
   * - ``u_dump_store.g_stage[3].data_q``
     - 256
     - 0.223
     - 0.87
     - 100
     - 1.7e-05
     - 7.1e-06
     - 1.7e-05
   * - ``dr_data``
     - 32
     - 0.186
     - 5.81
     - 0
     - 1.000
     - 0.0018
     - each cycle
   * - ``u_dump_store.write_data``
     - 32
     - 0.167
     - 5.21
     - 0
     - 1.000
     - 0.00059
     - 0.0012
   * - ``u_dump_store.ram_data_q``
     - 32
     - 0.165
     - 5.17
     - 0
     - 1.000
     - 0.00097
     - each cycle
   * - ``sweep_index``
     - 16
     - 0.080
     - 4.98
     - 0
     - 1.000
     - 0.037
     - 0.295
   * - ``sample_index_d``
     - 16
     - 0.079
     - 4.92
     - 0
     - 1.000
     - 0.037
     - each cycle
   * - ``sample_count``
     - 16
     - 0.077
     - 4.84
     - 0
     - 1.000
     - 0.037
     - 0.00014 (1 of 16 bits)
   * - ``cw_addr_q``
     - 12
     - 0.061
     - 5.11
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``g_engine[0].u_engine.wipe_i1``
     - 8
     - 0.056
     - 7.00
     - 0
     - 1.000
     - 0.152
     - each cycle
   * - ``g_engine[0].u_engine.wipe_q1``
     - 8
     - 0.056
     - 7.00
     - 0
     - 1.000
     - 0.153
     - each cycle
   * - ``g_engine[1].u_engine.wipe_q1``
     - 8
     - 0.054
     - 6.78
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``g_engine[1].u_engine.wipe_i1``
     - 8
     - 0.053
     - 6.69
     - 0
     - 1.000
     - 0.107
     - each cycle
   * - ``dr_addr_q``
     - 10
     - 0.051
     - 5.13
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``stamp2``
     - 8
     - 0.041
     - 5.11
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``stamp1``
     - 8
     - 0.040
     - 5.01
     - 0
     - 1.000
     - 0.073
     - each cycle
   * - ``u_dump_store.write_address``
     - 8
     - 0.039
     - 4.89
     - 0
     - 1.000
     - 0.0003
     - 0.0012
   * - ``ev_stamp``
     - 8
     - 0.039
     - 4.84
     - 0
     - 1.000
     - 6.7e-05
     - 0.00015
   * - ``u_dump_store.write_stamp``
     - 8
     - 0.039
     - 4.82
     - 0
     - 1.000
     - 6.7e-05
     - 0.0012
   * - ``g_engine[0].u_engine.tap1``
     - 5
     - 0.036
     - 7.11
     - 0
     - 1.000
     - 0.164
     - each cycle
   * - ``u_dump_store.stage_full``
     - 6
     - 0.034
     - 5.71
     - 0
     - 1.000
     - 5e-05
     - not traced
   * - ``g_engine[1].u_engine.tap1``
     - 5
     - 0.032
     - 6.42
     - 0
     - 1.000
     - 0.119
     - each cycle
   * - ``g_engine[1].u_engine.control0``
     - 5
     - 0.029
     - 5.74
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[0].u_engine.control2``
     - 5
     - 0.029
     - 5.74
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``g_engine[1].u_engine.control2``
     - 5
     - 0.028
     - 5.59
     - 0
     - 1.000
     - 0.054
     - each cycle
   * - ``g_engine[0].u_engine.control0``
     - 5
     - 0.028
     - 5.58
     - 0
     - 1.000
     - 0.065
     - each cycle
   * - ``g_engine[0].u_engine.request_word1``
     - 4
     - 0.027
     - 6.66
     - 0
     - 1.000
     - 0.196
     - each cycle
   * - ``g_engine[1].u_engine.request_word1``
     - 4
     - 0.026
     - 6.58
     - 0
     - 1.000
     - 0.160
     - each cycle
   * - 72 other banks
     - 422
     - 0.671
     - 1.59
     - 
     - 
     - 
     - 
   * - Total
     - 6,022
     - 28.486
     - 4.73
     - 31
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D.

No enable was traced for 32 of the 6,022 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 1 bank has no traced bit and 1 bank is traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 15,915
   * - Placed
     - 21,507
   * - Difference
     - +5,592
   * - Spares
     - +684
   * - Antenna diodes
     - +40
   * - Clock tree
     - +1,537
   * - Port buffers
     - +154
   * - Timing repair
     - +2,967
   * - Design repair
     - +235
   * - Hold cells
     - +16
   * - Ties
     - +460
   * - Other, remap\*
     - +90
   * - Other, sram_clock\*
     - +2
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -594

The counts include macros (2 placed) and leave out the 57,926 decap and fill cells (3,214 ``sg13g2_decap_4``, 26,271 ``sg13g2_decap_8``, 5,643 ``sg13g2_fill_1``, 5,387 ``sg13g2_fill_2``, 1,624 ``sg13g2_fill_4``, 15,787 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,537 of those, which are not counted here. Macros aside, the run's report gives 21,505 placed cells, and 15,913 synthesized cells against 15,913 in this synthesized netlist.
