madoc_trk, release 1.3, run T9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power_tables.py`` from the sign-off run ``build/signoff/release_madoc_trk_eco3`` (madoc_trk_eco3, PASS) with the synthesized netlist ``build/synth/madoc_trk/madoc_trk.v`` and the routed netlist ``build/eco3/top/final/madoc_trk.v``. Power is the average over the workload bench in mode func at corner typ_1p20V_25C. The run's report adds that activity comes from a run without cell delays, so glitch power is left out, and that each trk_group counts with the 38.35 mW of its own run.

.. list-table:: Power by class
   :header-rows: 1
   :widths: 50 14 18 18

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,799
     - 10.796
     - 5.7
   * - Clock gates
     - 25
     - 0.057
     - 0.0
   * - Registers
     - 6,672
     - 23.912
     - 12.7
   * - Combinational logic
     - 28,064
     - 0.739
     - 0.4
   * - Port buffers
     - 218
     - 0.010
     - 0.0
   * - SRAMs
     - 4
     - 0.011
     - 0.0
   * - Hardened partitions
     - 4
     - 153.416
     - 81.2
   * - Physical cells (decap, fill, antenna, tie)
     - 122,842
     - 0.020
     - 0.0
   * - Total
     - 159,628
     - 188.961
     - 100.0

The classes add up to 188.961 mW against 188.961 mW in the run's report. The clock tree and the clock gates take 10.852 mW together, and the report's clock_power_mw is 10.853 mW. The clock tree includes 2 clock multiplexers (``sg13g2_mux2_1``, ``sg13g2_mux2_2``). Each of the 4 ``trk_group`` instances counts with the 38.354 mW of its own run (``build/signoff/trk_group_eco2``). The 1,818 spare cells (0.0005 mW) are counted with the classes of their cells.

.. list-table:: Power by unit, mW
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Unit
     - Cells
     - Registers
     - Register power
     - Other power
     - Total
   * - ``u_loop_engine``
     - 26,097
     - 4,442
     - 15.332
     - 5.248
     - 20.579
   * - ``u_spine``
     - 2,615
     - 992
     - 5.240
     - 1.213
     - 6.453
   * - ``u_host``
     - 3,853
     - 689
     - 1.866
     - 0.663
     - 2.530
   * - ``u_acq_link``
     - 640
     - 192
     - 0.949
     - 0.204
     - 1.153
   * - ``u_sample_fifo``
     - 701
     - 150
     - 0.483
     - 0.186
     - 0.669
   * - ``u_axi_clock_div``
     - 3
     - 1
     - 0.016
     - 0.010
     - 0.026
   * - ``u_core_reset_sync``
     - 5
     - 2
     - 0.017
     - 0.003
     - 0.020
   * - ``u_core_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.016
     - 0.016
   * - ``u_axi_reset_sync``
     - 5
     - 2
     - 0.009
     - 0.001
     - 0.010
   * - ``u_samp_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.001
     - 0.001
   * - Synthesized logic, shared
     - 81
     - 0
     - 0.000
     - 0.019
     - 0.019
   * - Layout-added, shared
     - 1,467
     - 0
     - 0.000
     - 4.046
     - 4.046
   * - Spare cells
     - 1,818
     - 202
     - 0.0001
     - 0.0003
     - 0.0005
   * - Physical cells
     - 122,337
     - 0
     - 0.000
     - 0.020
     - 0.020
   * - Hardened partitions
     - 4
     - 0
     - 0.000
     - 153.416
     - 153.416
   * - Total
     - 159,628
     - 6,672
     - 23.912
     - 165.049
     - 188.961

Cells without a hierarchical name (the synthesized logic and the cells that layout added) belong to the unit of the registers, clock gates and SRAMs that they drive, where that is a single unit. Shared cells drive several units or none.

.. list-table:: Register banks, the 40 of highest power
   :header-rows: 1

   * - Bank
     - Clock
     - Bits
     - Power (mW)
     - uW per bit
     - Gated (%)
     - Clock per cycle
     - Q toggles per cycle
     - Enable high
   * - ``u_spine.write_data_station``
     - core_clk
     - 256
     - 1.248
     - 4.88
     - 0
     - 1.000
     - 0.00037
     - each cycle
   * - ``u_spine.read_data_station``
     - core_clk
     - 128
     - 0.739
     - 5.77
     - 0
     - 1.000
     - 0.003
     - each cycle
   * - ``u_loop_engine.coef_data``
     - core_clk
     - 128
     - 0.731
     - 5.71
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.u_event_queue.stamped_epoch``
     - core_clk
     - 128
     - 0.660
     - 5.16
     - 0
     - 1.000
     - 9.5e-05
     - each cycle
   * - ``u_spine.event_station``
     - core_clk
     - 120
     - 0.611
     - 5.09
     - 0
     - 1.000
     - 5.8e-05
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_lead``
     - core_clk
     - 64
     - 0.395
     - 6.17
     - 0
     - 1.000
     - 0.114
     - each cycle
   * - ``u_loop_engine.tap_q``
     - core_clk
     - 78
     - 0.393
     - 5.03
     - 0
     - 1.000
     - 0.00025
     - 0.00059
   * - ``u_loop_engine.tap_i``
     - core_clk
     - 78
     - 0.383
     - 4.92
     - 0
     - 1.000
     - 0.00029
     - 0.00059 (76 of 78 bits)
   * - ``u_loop_engine.coef_ram_write_data``
     - core_clk
     - 64
     - 0.366
     - 5.71
     - 0
     - 1.000
     - 0.000
     - each cycle
   * - ``u_loop_engine.loop_write_data``
     - core_clk
     - 64
     - 0.365
     - 5.70
     - 0
     - 1.000
     - 0.0014
     - each cycle
   * - ``u_loop_engine.u_event_queue.strong_epoch_previous``
     - core_clk
     - 64
     - 0.355
     - 5.54
     - 0
     - 1.000
     - 4.5e-06
     - 0.042 (63 of 64 bits)
   * - ``u_loop_engine.u_event_queue.strong_epoch_latest``
     - core_clk
     - 64
     - 0.348
     - 5.43
     - 0
     - 1.000
     - 5.5e-06
     - 0.042 (16 of 64 bits)
   * - ``u_host.snapshot_word``
     - core_clk
     - 128
     - 0.339
     - 2.65
     - 100
     - 0.500
     - 0.0014
     - 0.500
   * - ``u_spine.le_slot_data``
     - core_clk
     - 64
     - 0.325
     - 5.08
     - 0
     - 1.000
     - 0.0003
     - 0.0009 (62 of 64 bits)
   * - ``u_loop_engine.le_cw_data``
     - core_clk
     - 64
     - 0.325
     - 5.08
     - 0
     - 1.000
     - 0.0003
     - not traced
   * - ``u_loop_engine.loop_data``
     - core_clk
     - 64
     - 0.325
     - 5.08
     - 0
     - 1.000
     - 0.00011
     - 0.00059
   * - ``u_spine.write_issue_data``
     - core_clk
     - 64
     - 0.311
     - 4.86
     - 0
     - 1.000
     - 0.00037
     - 0.001 (40 of 64 bits)
   * - ``u_acq_link.beat``
     - core_clk
     - 64
     - 0.307
     - 4.80
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_loop_engine.lead_latest``
     - core_clk
     - 64
     - 0.301
     - 4.71
     - 0
     - 1.000
     - 8.5e-05
     - 0.00059
   * - ``u_loop_engine.lead_previous``
     - core_clk
     - 64
     - 0.298
     - 4.66
     - 0
     - 1.000
     - 5.2e-05
     - 0.00059
   * - ``u_loop_engine.prompt_i``
     - core_clk
     - 48
     - 0.274
     - 5.71
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.prompt_q``
     - core_clk
     - 48
     - 0.274
     - 5.71
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.u_event_queue.known``
     - core_clk
     - 48
     - 0.248
     - 5.16
     - 0
     - 1.000
     - 6.5e-06
     - 4e-06 (2 of 48 bits)
   * - ``u_loop_engine.u_event_queue.generation_q``
     - core_clk
     - 48
     - 0.245
     - 5.11
     - 0
     - 1.000
     - 2.2e-06
     - not traced
   * - ``u_spine.write_address_station``
     - core_clk
     - 48
     - 0.242
     - 5.05
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_loop_engine.product_held``
     - core_clk
     - 40
     - 0.229
     - 5.71
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_spine.read_address_station``
     - core_clk
     - 40
     - 0.205
     - 5.14
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan1_epoch``
     - core_clk
     - 32
     - 0.195
     - 6.10
     - 0
     - 1.000
     - 0.063
     - each cycle
   * - ``u_loop_engine.u_multiplier.out_product``
     - core_clk
     - 40
     - 0.194
     - 4.86
     - 0
     - 1.000
     - 0.00081
     - 0.0018
   * - ``u_loop_engine.u_event_queue.scan3_epoch``
     - core_clk
     - 32
     - 0.194
     - 6.05
     - 0
     - 1.000
     - 0.063
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_epoch``
     - core_clk
     - 32
     - 0.191
     - 5.98
     - 0
     - 1.000
     - 0.063
     - each cycle
   * - ``u_spine.sample_data_station``
     - core_clk
     - 32
     - 0.189
     - 5.89
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_age``
     - core_clk
     - 32
     - 0.187
     - 5.84
     - 0
     - 1.000
     - 0.074
     - each cycle
   * - ``u_spine.le_rd_return_data``
     - core_clk
     - 32
     - 0.184
     - 5.75
     - 0
     - 1.000
     - 0.006
     - each cycle
   * - ``u_host.coef_write_data``
     - core_clk
     - 64
     - 0.183
     - 2.86
     - 100
     - 0.500
     - 0.000
     - 0.500
   * - ``u_loop_engine.rotation_cos``
     - core_clk
     - 32
     - 0.183
     - 5.72
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.rotation_sin``
     - core_clk
     - 32
     - 0.183
     - 5.72
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.strong_phase``
     - core_clk
     - 32
     - 0.183
     - 5.72
     - 0
     - 1.000
     - 0.000
     - 0.000
   * - ``u_loop_engine.rate``
     - core_clk
     - 32
     - 0.183
     - 5.70
     - 0
     - 1.000
     - 0.00045
     - 0.948 (12 of 32 bits)
   * - ``u_loop_engine.frequency``
     - core_clk
     - 32
     - 0.182
     - 5.70
     - 0
     - 1.000
     - 0.0007
     - 0.948 (15 of 32 bits)
   * - 368 other banks
     - 
     - 3,882
     - 10.638
     - 2.74
     - 
     - 
     - 
     - 
   * - Total
     - 
     - 6,470
     - 23.912
     - 3.70
     - 35
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk, samp_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D. The clock gate ``u_axi_clock_div.u_clock_gate.u_cell`` opens about every other cycle as a clock divider, so the banks behind it read about 0.5 for their clock and for their enable.

No enable was traced for 556 of the 6,470 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 2 banks have no traced bit and 8 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 27,573
   * - Placed
     - 38,200
   * - Difference
     - +10,627
   * - Spares
     - +1,818
   * - Antenna diodes
     - +31
   * - Clock tree
     - +1,782
   * - Port buffers
     - +218
   * - Timing repair
     - +4,603
   * - Design repair
     - +542
   * - Hold cells
     - +1,084
   * - Ties
     - +872
   * - Other, eco\*
     - +362
   * - Other, remap\*
     - +126
   * - Other, u_loop_engine\*
     - +24
   * - Other, sram_clock\*
     - +4
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -840

The counts include macros (8 placed) and leave out the 121,428 decap and fill cells (2,428 ``sg13g2_decap_4``, 24,467 ``sg13g2_decap_8``, 9,379 ``sg13g2_fill_1``, 8,829 ``sg13g2_fill_2``, 5,627 ``sg13g2_fill_4``, 70,698 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 7,760 of those, which are not counted here. Macros aside, the run's report gives 38,192 placed cells, and 28,049 synthesized cells against 27,565 in this synthesized netlist.
