madoc_trk, release 1.6, run T16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power_tables.py`` from the sign-off run ``build/signoff/madoc_trk_lp`` (madoc_trk_lp, PASS) with the synthesized netlist ``build/lp/synth/madoc_trk/madoc_trk.v`` and the routed netlist ``build/lp/top/final/madoc_trk.v``. Power is the average over the workload bench in mode func at corner typ_1p20V_25C. The run's report adds that activity comes from a run without cell delays, so glitch power is left out, and that each trk_group counts with the 35.63 mW of its own run.

.. list-table:: Power by class
   :header-rows: 1
   :widths: 50 14 18 18

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,539
     - 5.670
     - 3.5
   * - Clock gates
     - 110
     - 0.217
     - 0.1
   * - Registers
     - 6,697
     - 12.051
     - 7.5
   * - Combinational logic
     - 20,880
     - 0.686
     - 0.4
   * - Port buffers
     - 219
     - 0.006
     - 0.0
   * - SRAMs
     - 4
     - 0.011
     - 0.0
   * - Hardened partitions
     - 4
     - 142.503
     - 88.4
   * - Physical cells (decap, fill, antenna, tie)
     - 123,258
     - 0.014
     - 0.0
   * - Total
     - 152,711
     - 161.158
     - 100.0

The classes add up to 161.158 mW against 161.158 mW in the run's report. The clock tree and the clock gates take 5.887 mW together, and the report's clock_power_mw is 5.888 mW. The clock tree includes 2 clock multiplexers (``sg13g2_mux2_2``). Each of the 4 ``trk_group`` instances counts with the 35.626 mW of its own run (``build/signoff/trk_group_lp``). The 1,476 spare cells (0.0004 mW) are counted with the classes of their cells.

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
     - 21,430
     - 4,505
     - 6.971
     - 2.760
     - 9.730
   * - ``u_spine``
     - 2,264
     - 992
     - 4.066
     - 0.964
     - 5.030
   * - ``u_sample_fifo``
     - 590
     - 150
     - 0.449
     - 0.159
     - 0.607
   * - ``u_acq_link``
     - 338
     - 192
     - 0.336
     - 0.068
     - 0.404
   * - ``u_host``
     - 2,296
     - 689
     - 0.181
     - 0.122
     - 0.303
   * - ``u_axi_clock_div``
     - 4
     - 1
     - 0.023
     - 0.010
     - 0.032
   * - ``u_core_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.017
     - 0.017
   * - ``u_core_reset_sync``
     - 3
     - 2
     - 0.017
     - 1e-07
     - 0.017
   * - ``u_axi_reset_sync``
     - 4
     - 2
     - 0.008
     - 0.001
     - 0.010
   * - ``u_samp_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - Synthesized logic, shared
     - 57
     - 0
     - 0.000
     - 0.013
     - 0.013
   * - Layout-added, shared
     - 1,395
     - 0
     - 0.000
     - 2.474
     - 2.474
   * - Spare cells
     - 1,476
     - 164
     - 0.0001
     - 0.0002
     - 0.0004
   * - Physical cells
     - 122,848
     - 0
     - 0.000
     - 0.014
     - 0.014
   * - Hardened partitions
     - 4
     - 0
     - 0.000
     - 142.503
     - 142.503
   * - Total
     - 152,711
     - 6,697
     - 12.051
     - 149.107
     - 161.158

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
     - 1.237
     - 4.83
     - 0
     - 1.000
     - 0.00037
     - each cycle
   * - ``u_spine.read_data_station``
     - core_clk
     - 128
     - 0.730
     - 5.70
     - 0
     - 1.000
     - 0.003
     - each cycle
   * - ``u_loop_engine.u_event_queue.stamped_epoch``
     - core_clk
     - 128
     - 0.654
     - 5.11
     - 0
     - 1.000
     - 9.5e-05
     - each cycle
   * - ``u_spine.event_station``
     - core_clk
     - 120
     - 0.598
     - 4.98
     - 0
     - 1.000
     - 5.8e-05
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_lead``
     - core_clk
     - 64
     - 0.387
     - 6.05
     - 0
     - 1.000
     - 0.104
     - each cycle
   * - ``u_loop_engine.coef_ram_write_data``
     - core_clk
     - 64
     - 0.361
     - 5.64
     - 0
     - 1.000
     - 0.000
     - each cycle
   * - ``u_loop_engine.loop_write_data``
     - core_clk
     - 64
     - 0.360
     - 5.62
     - 0
     - 1.000
     - 0.0014
     - each cycle
   * - ``u_loop_engine.u_event_queue.strong_epoch_previous``
     - core_clk
     - 64
     - 0.349
     - 5.45
     - 0
     - 1.000
     - 4.5e-06
     - 0.038 (62 of 64 bits)
   * - ``u_loop_engine.u_event_queue.strong_epoch_latest``
     - core_clk
     - 64
     - 0.344
     - 5.37
     - 0
     - 1.000
     - 5.5e-06
     - 0.038 (38 of 64 bits)
   * - ``u_acq_link.beat``
     - core_clk
     - 64
     - 0.302
     - 4.71
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_loop_engine.u_event_queue.known``
     - core_clk
     - 48
     - 0.245
     - 5.10
     - 0
     - 1.000
     - 6.5e-06
     - not traced
   * - ``u_loop_engine.u_event_queue.generation_q``
     - core_clk
     - 48
     - 0.242
     - 5.04
     - 0
     - 1.000
     - 2.2e-06
     - not traced
   * - ``u_spine.write_address_station``
     - core_clk
     - 48
     - 0.241
     - 5.02
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_spine.read_address_station``
     - core_clk
     - 40
     - 0.201
     - 5.02
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``u_spine.sample_data_station``
     - core_clk
     - 32
     - 0.194
     - 6.05
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan3_epoch``
     - core_clk
     - 32
     - 0.190
     - 5.94
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan1_epoch``
     - core_clk
     - 32
     - 0.190
     - 5.93
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_epoch``
     - core_clk
     - 32
     - 0.189
     - 5.92
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_age``
     - core_clk
     - 32
     - 0.184
     - 5.76
     - 0
     - 1.000
     - 0.071
     - each cycle
   * - ``u_spine.le_rd_return_data``
     - core_clk
     - 32
     - 0.182
     - 5.70
     - 0
     - 1.000
     - 0.006
     - each cycle
   * - ``u_loop_engine.u_event_queue.candidate_epoch``
     - core_clk
     - 32
     - 0.171
     - 5.34
     - 0
     - 1.000
     - 5.3e-05
     - 0.037
   * - ``u_loop_engine.frequency``
     - core_clk
     - 32
     - 0.170
     - 5.32
     - 100
     - 0.948
     - 0.0007
     - 0.948
   * - ``u_loop_engine.rate``
     - core_clk
     - 32
     - 0.169
     - 5.28
     - 100
     - 0.948
     - 0.00045
     - 0.948
   * - ``u_loop_engine.u_event_queue.best_epoch``
     - core_clk
     - 32
     - 0.168
     - 5.24
     - 0
     - 1.000
     - 5.7e-05
     - 0.0014
   * - ``u_loop_engine.meas_read_data``
     - core_clk
     - 32
     - 0.167
     - 5.23
     - 0
     - 1.000
     - 0.0087
     - each cycle
   * - ``u_loop_engine.epoch``
     - core_clk
     - 32
     - 0.158
     - 4.94
     - 100
     - 0.947
     - 5.3e-05
     - 0.947
   * - ``u_loop_engine.meas_write_data``
     - core_clk
     - 32
     - 0.154
     - 4.80
     - 0
     - 1.000
     - 0.0016
     - each cycle
   * - ``u_loop_engine.u_event_queue.touched``
     - core_clk
     - 24
     - 0.138
     - 5.76
     - 0
     - 1.000
     - 4.9e-05
     - 0.037 (2 of 24 bits)
   * - ``u_loop_engine.u_event_queue.queued``
     - core_clk
     - 24
     - 0.135
     - 5.61
     - 0
     - 1.000
     - 4.9e-05
     - 3e-05 (6 of 24 bits)
   * - ``u_loop_engine.u_event_queue.running``
     - core_clk
     - 24
     - 0.107
     - 4.44
     - 0
     - 1.000
     - 4.3e-06
     - 4e-06 (18 of 24 bits)
   * - ``u_spine.sample_feed_data``
     - core_clk
     - 16
     - 0.097
     - 6.09
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.config_q``
     - core_clk
     - 16
     - 0.091
     - 5.69
     - 0
     - 1.000
     - 0.000
     - each cycle
   * - ``u_sample_fifo.overflow_count``
     - core_clk
     - 16
     - 0.090
     - 5.63
     - 0
     - 1.000
     - 0.000
     - 0.000 (1 of 16 bits)
   * - ``u_loop_engine.u_event_queue.overrun_count``
     - core_clk
     - 16
     - 0.090
     - 5.62
     - 0
     - 1.000
     - 0.000
     - not traced
   * - ``u_loop_engine.coef_address``
     - core_clk
     - 16
     - 0.085
     - 5.31
     - 0
     - 1.000
     - 0.00016
     - each cycle
   * - ``u_loop_engine.u_event_queue.stamped_chan``
     - core_clk
     - 16
     - 0.083
     - 5.18
     - 0
     - 1.000
     - 5.9e-05
     - each cycle
   * - ``u_sample_fifo.memory``
     - samp_clk
     - 64
     - 0.061
     - 0.96
     - 100
     - 0.123
     - 0.061
     - 0.125
   * - ``u_sample_fifo.u_write_pointer_sync.stage1``
     - core_clk
     - 8
     - 0.060
     - 7.53
     - 0
     - 1.000
     - 0.037
     - each cycle
   * - ``u_spine.host_read_tag``
     - core_clk
     - 9
     - 0.051
     - 5.70
     - 0
     - 1.000
     - 0.0099
     - each cycle
   * - ``u_spine.sample_issue_data``
     - core_clk
     - 8
     - 0.051
     - 6.41
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - 375 other banks
     - 
     - 4,660
     - 2.376
     - 0.51
     - 
     - 
     - 
     - 
   * - Total
     - 
     - 6,533
     - 12.050
     - 1.84
     - 68
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk, samp_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D.

No enable was traced for 290 of the 6,533 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 3 banks have no traced bit and 6 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 22,081
   * - Placed
     - 31,307
   * - Difference
     - +9,226
   * - Spares
     - +1,476
   * - Antenna diodes
     - +47
   * - Clock tree
     - +1,514
   * - Port buffers
     - +219
   * - Timing repair
     - +619
   * - Design repair
     - +4,000
   * - Hold cells
     - +689
   * - Ties
     - +1,391
   * - Other, remap\*
     - +338
   * - Other, sram_clock\*
     - +4
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -1,072

The counts include macros (8 placed) and leave out the 121,404 decap and fill cells (270 ``sg13g2_decap_4``, 17,043 ``sg13g2_decap_8``, 8,056 ``sg13g2_fill_1``, 7,298 ``sg13g2_fill_2``, 6,064 ``sg13g2_fill_4``, 82,673 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,799 of those, which are not counted here. Macros aside, the run's report gives 31,299 placed cells, and 22,073 synthesized cells against 22,073 in this synthesized netlist.
