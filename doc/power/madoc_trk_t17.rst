madoc_trk, release 1.7, run T17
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
     - 1,431
     - 5.511
     - 3.4
   * - Clock gates
     - 110
     - 0.219
     - 0.1
   * - Registers
     - 6,706
     - 12.043
     - 7.5
   * - Combinational logic
     - 21,160
     - 0.686
     - 0.4
   * - Port buffers
     - 218
     - 0.008
     - 0.0
   * - SRAMs
     - 4
     - 0.011
     - 0.0
   * - Hardened partitions
     - 4
     - 142.503
     - 88.5
   * - Physical cells (decap, fill, antenna, tie)
     - 122,828
     - 0.014
     - 0.0
   * - Total
     - 152,461
     - 160.994
     - 100.0

The classes add up to 160.994 mW against 160.994 mW in the run's report. The clock tree and the clock gates take 5.730 mW together, and the report's clock_power_mw is 5.731 mW. The clock tree includes 2 clock multiplexers (``sg13g2_mux2_2``). Each of the 4 ``trk_group`` instances counts with the 35.626 mW of its own run (``build/signoff/trk_group_lp``). The 1,566 spare cells (0.0004 mW) are counted with the classes of their cells.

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
     - 21,514
     - 4,504
     - 6.962
     - 2.697
     - 9.660
   * - ``u_spine``
     - 2,379
     - 992
     - 4.065
     - 0.970
     - 5.035
   * - ``u_sample_fifo``
     - 565
     - 150
     - 0.449
     - 0.169
     - 0.618
   * - ``u_acq_link``
     - 444
     - 192
     - 0.336
     - 0.077
     - 0.413
   * - ``u_host``
     - 2,255
     - 689
     - 0.182
     - 0.159
     - 0.341
   * - ``u_axi_clock_div``
     - 4
     - 1
     - 0.022
     - 0.010
     - 0.033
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
     - 0.017
     - 0.017
   * - ``u_axi_reset_sync``
     - 4
     - 2
     - 0.008
     - 0.003
     - 0.012
   * - ``u_samp_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.002
     - 0.002
   * - Synthesized logic, shared
     - 49
     - 0
     - 0.000
     - 0.010
     - 0.010
   * - Layout-added, shared
     - 1,277
     - 0
     - 0.000
     - 2.316
     - 2.316
   * - Spare cells
     - 1,566
     - 174
     - 0.0001
     - 0.0003
     - 0.0004
   * - Physical cells
     - 122,393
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
     - 152,461
     - 6,706
     - 12.043
     - 148.951
     - 160.994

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
     - 1.233
     - 4.82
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
     - 0.652
     - 5.10
     - 0
     - 1.000
     - 9.5e-05
     - each cycle
   * - ``u_spine.event_station``
     - core_clk
     - 120
     - 0.605
     - 5.04
     - 0
     - 1.000
     - 5.8e-05
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_lead``
     - core_clk
     - 64
     - 0.390
     - 6.10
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
     - 5.63
     - 0
     - 1.000
     - 0.0014
     - each cycle
   * - ``u_loop_engine.u_event_queue.strong_epoch_previous``
     - core_clk
     - 64
     - 0.346
     - 5.41
     - 0
     - 1.000
     - 4.5e-06
     - 0.038 (61 of 64 bits)
   * - ``u_loop_engine.u_event_queue.strong_epoch_latest``
     - core_clk
     - 64
     - 0.343
     - 5.36
     - 0
     - 1.000
     - 5.5e-06
     - 0.038 (35 of 64 bits)
   * - ``u_acq_link.beat``
     - core_clk
     - 64
     - 0.302
     - 4.72
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_loop_engine.u_event_queue.known``
     - core_clk
     - 48
     - 0.244
     - 5.09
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
     - 0.242
     - 5.03
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_spine.read_address_station``
     - core_clk
     - 40
     - 0.202
     - 5.04
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan1_epoch``
     - core_clk
     - 32
     - 0.191
     - 5.98
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_epoch``
     - core_clk
     - 32
     - 0.191
     - 5.96
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan3_epoch``
     - core_clk
     - 32
     - 0.189
     - 5.91
     - 0
     - 1.000
     - 0.059
     - each cycle
   * - ``u_spine.sample_data_station``
     - core_clk
     - 32
     - 0.189
     - 5.90
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_age``
     - core_clk
     - 32
     - 0.185
     - 5.79
     - 0
     - 1.000
     - 0.071
     - each cycle
   * - ``u_spine.le_rd_return_data``
     - core_clk
     - 32
     - 0.182
     - 5.68
     - 0
     - 1.000
     - 0.006
     - each cycle
   * - ``u_loop_engine.u_event_queue.candidate_epoch``
     - core_clk
     - 32
     - 0.170
     - 5.33
     - 0
     - 1.000
     - 5.3e-05
     - 0.037
   * - ``u_loop_engine.rate``
     - core_clk
     - 32
     - 0.168
     - 5.26
     - 100
     - 0.948
     - 0.00045
     - 0.948
   * - ``u_loop_engine.meas_read_data``
     - core_clk
     - 32
     - 0.168
     - 5.26
     - 0
     - 1.000
     - 0.0087
     - each cycle
   * - ``u_loop_engine.frequency``
     - core_clk
     - 32
     - 0.168
     - 5.25
     - 100
     - 0.948
     - 0.0007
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
   * - ``u_loop_engine.epoch``
     - core_clk
     - 32
     - 0.159
     - 4.95
     - 100
     - 0.947
     - 5.3e-05
     - 0.947
   * - ``u_loop_engine.meas_write_data``
     - core_clk
     - 32
     - 0.153
     - 4.80
     - 0
     - 1.000
     - 0.0016
     - each cycle
   * - ``u_loop_engine.u_event_queue.touched``
     - core_clk
     - 24
     - 0.135
     - 5.64
     - 0
     - 1.000
     - 4.9e-05
     - not traced
   * - ``u_loop_engine.u_event_queue.queued``
     - core_clk
     - 24
     - 0.135
     - 5.62
     - 0
     - 1.000
     - 4.9e-05
     - 2.2e-05 (1 of 24 bits)
   * - ``u_loop_engine.u_event_queue.running``
     - core_clk
     - 24
     - 0.107
     - 4.45
     - 0
     - 1.000
     - 4.3e-06
     - 4e-06
   * - ``u_spine.sample_feed_data``
     - core_clk
     - 16
     - 0.093
     - 5.84
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.overrun_count``
     - core_clk
     - 16
     - 0.090
     - 5.63
     - 0
     - 1.000
     - 0.000
     - not traced
   * - ``u_sample_fifo.overflow_count``
     - core_clk
     - 16
     - 0.090
     - 5.63
     - 0
     - 1.000
     - 0.000
     - 0.000 (1 of 16 bits)
   * - ``u_loop_engine.u_event_queue.config_q``
     - core_clk
     - 16
     - 0.090
     - 5.62
     - 0
     - 1.000
     - 0.000
     - 0.947
   * - ``u_loop_engine.coef_address``
     - core_clk
     - 16
     - 0.085
     - 5.30
     - 0
     - 1.000
     - 0.00016
     - each cycle
   * - ``u_loop_engine.u_event_queue.stamped_chan``
     - core_clk
     - 16
     - 0.083
     - 5.19
     - 0
     - 1.000
     - 5.9e-05
     - each cycle
   * - ``u_sample_fifo.memory``
     - samp_clk
     - 64
     - 0.061
     - 0.95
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
   * - ``u_spine.le_read_tag``
     - core_clk
     - 9
     - 0.051
     - 5.64
     - 0
     - 1.000
     - 0.0012
     - each cycle
   * - 374 other banks
     - 
     - 4,658
     - 2.377
     - 0.51
     - 
     - 
     - 
     - 
   * - Total
     - 
     - 6,532
     - 12.043
     - 1.84
     - 68
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk, samp_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D.

No enable was traced for 288 of the 6,532 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 4 banks have no traced bit and 4 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 22,146
   * - Placed
     - 31,513
   * - Difference
     - +9,367
   * - Spares
     - +1,566
   * - Antenna diodes
     - +43
   * - Clock tree
     - +1,408
   * - Port buffers
     - +218
   * - Timing repair
     - +1,295
   * - Design repair
     - +3,265
   * - Hold cells
     - +1,006
   * - Ties
     - +1,396
   * - Other, remap\*
     - +25
   * - Other, sram_clock\*
     - +4
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -860

The counts include macros (8 placed) and leave out the 120,948 decap and fill cells (1,235 ``sg13g2_decap_4``, 16,435 ``sg13g2_decap_8``, 7,836 ``sg13g2_fill_1``, 7,150 ``sg13g2_fill_2``, 5,144 ``sg13g2_fill_4``, 83,148 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,941 of those, which are not counted here. Macros aside, the run's report gives 31,505 placed cells, and 22,138 synthesized cells against 22,138 in this synthesized netlist.
