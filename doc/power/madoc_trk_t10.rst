madoc_trk, release 1.4, run T10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power_tables.py`` from the sign-off run ``build/signoff/madoc_trk_lp`` (madoc_trk_lp, FAIL) with the synthesized netlist ``build/lp/synth/madoc_trk/madoc_trk.v`` and the routed netlist ``build/lp/top/final/madoc_trk.v``. Power is the average over the workload bench in mode func at corner typ_1p20V_25C. The run's report adds that activity comes from a run without cell delays, so glitch power is left out, and that each trk_group counts with the 36.35 mW of its own run.

.. list-table:: Power by class
   :header-rows: 1
   :widths: 50 14 18 18

   * - Class
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,876
     - 5.947
     - 3.6
   * - Clock gates
     - 110
     - 0.217
     - 0.1
   * - Registers
     - 6,690
     - 11.982
     - 7.3
   * - Combinational logic
     - 22,335
     - 0.734
     - 0.4
   * - Port buffers
     - 219
     - 0.009
     - 0.0
   * - SRAMs
     - 4
     - 0.011
     - 0.0
   * - Hardened partitions
     - 4
     - 145.415
     - 88.5
   * - Physical cells (decap, fill, antenna, tie)
     - 121,444
     - 0.014
     - 0.0
   * - Total
     - 152,682
     - 164.327
     - 100.0

The classes add up to 164.327 mW against 164.327 mW in the run's report. The clock tree and the clock gates take 6.164 mW together, and the report's clock_power_mw is 6.164 mW. The clock tree includes 2 clock multiplexers (``sg13g2_mux2_1``). Each of the 4 ``trk_group`` instances counts with the 36.354 mW of its own run (``build/signoff/trk_group_lp``, which ends SIGNOFF FAIL). The 1,980 spare cells (0.0005 mW) are counted with the classes of their cells.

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
     - 22,326
     - 4,442
     - 6.901
     - 3.028
     - 9.929
   * - ``u_spine``
     - 2,423
     - 992
     - 4.076
     - 1.027
     - 5.103
   * - ``u_sample_fifo``
     - 616
     - 150
     - 0.445
     - 0.158
     - 0.603
   * - ``u_acq_link``
     - 502
     - 192
     - 0.337
     - 0.066
     - 0.404
   * - ``u_host``
     - 2,532
     - 689
     - 0.182
     - 0.154
     - 0.336
   * - ``u_axi_clock_div``
     - 3
     - 1
     - 0.015
     - 0.010
     - 0.025
   * - ``u_core_reset_sync``
     - 3
     - 2
     - 0.017
     - 1e-07
     - 0.017
   * - ``u_core_clock_mux``
     - 1
     - 0
     - 0.000
     - 0.014
     - 0.014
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
     - 60
     - 0
     - 0.000
     - 0.012
     - 0.012
   * - Layout-added, shared
     - 1,333
     - 0
     - 0.000
     - 2.444
     - 2.444
   * - Spare cells
     - 1,980
     - 220
     - 0.0002
     - 0.0003
     - 0.0005
   * - Physical cells
     - 120,894
     - 0
     - 0.000
     - 0.014
     - 0.014
   * - Hardened partitions
     - 4
     - 0
     - 0.000
     - 145.415
     - 145.415
   * - Total
     - 152,682
     - 6,690
     - 11.982
     - 152.346
     - 164.327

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
     - 0.727
     - 5.68
     - 0
     - 1.000
     - 0.003
     - each cycle
   * - ``u_loop_engine.u_event_queue.stamped_epoch``
     - core_clk
     - 128
     - 0.653
     - 5.10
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
     - 0.391
     - 6.11
     - 0
     - 1.000
     - 0.114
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
   * - ``u_loop_engine.coef_ram_write_data``
     - core_clk
     - 64
     - 0.360
     - 5.62
     - 0
     - 1.000
     - 0.000
     - each cycle
   * - ``u_loop_engine.u_event_queue.strong_epoch_previous``
     - core_clk
     - 64
     - 0.349
     - 5.45
     - 0
     - 1.000
     - 4.5e-06
     - 0.042 (63 of 64 bits)
   * - ``u_loop_engine.u_event_queue.strong_epoch_latest``
     - core_clk
     - 64
     - 0.343
     - 5.36
     - 0
     - 1.000
     - 5.5e-06
     - 0.042 (52 of 64 bits)
   * - ``u_acq_link.beat``
     - core_clk
     - 64
     - 0.303
     - 4.73
     - 0
     - 1.000
     - 0.00017
     - each cycle
   * - ``u_loop_engine.u_event_queue.known``
     - core_clk
     - 48
     - 0.244
     - 5.08
     - 0
     - 1.000
     - 6.5e-06
     - 9e-06 (1 of 48 bits)
   * - ``u_loop_engine.u_event_queue.generation_q``
     - core_clk
     - 48
     - 0.243
     - 5.05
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
     - 0.201
     - 5.02
     - 0
     - 1.000
     - 0.0017
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan2_epoch``
     - core_clk
     - 32
     - 0.191
     - 5.96
     - 0
     - 1.000
     - 0.063
     - each cycle
   * - ``u_spine.sample_data_station``
     - core_clk
     - 32
     - 0.191
     - 5.96
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan1_epoch``
     - core_clk
     - 32
     - 0.190
     - 5.92
     - 0
     - 1.000
     - 0.063
     - each cycle
   * - ``u_loop_engine.u_event_queue.scan3_epoch``
     - core_clk
     - 32
     - 0.190
     - 5.92
     - 0
     - 1.000
     - 0.063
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
   * - ``u_loop_engine.u_event_queue.scan2_age``
     - core_clk
     - 32
     - 0.182
     - 5.69
     - 0
     - 1.000
     - 0.074
     - each cycle
   * - ``u_loop_engine.rate``
     - core_clk
     - 32
     - 0.171
     - 5.35
     - 100
     - 0.948
     - 0.00045
     - 0.948
   * - ``u_loop_engine.frequency``
     - core_clk
     - 32
     - 0.168
     - 5.25
     - 100
     - 0.948
     - 0.0007
     - 0.948
   * - ``u_loop_engine.u_event_queue.candidate_epoch``
     - core_clk
     - 32
     - 0.167
     - 5.23
     - 0
     - 1.000
     - 5.3e-05
     - 0.041
   * - ``u_loop_engine.u_event_queue.best_epoch``
     - core_clk
     - 32
     - 0.167
     - 5.23
     - 0
     - 1.000
     - 5.8e-05
     - 0.0016
   * - ``u_loop_engine.meas_read_data``
     - core_clk
     - 32
     - 0.166
     - 5.19
     - 0
     - 1.000
     - 0.0087
     - each cycle
   * - ``u_loop_engine.epoch``
     - core_clk
     - 32
     - 0.161
     - 5.02
     - 100
     - 0.947
     - 5.3e-05
     - 0.947
   * - ``u_loop_engine.meas_write_data``
     - core_clk
     - 32
     - 0.155
     - 4.85
     - 0
     - 1.000
     - 0.0016
     - each cycle
   * - ``u_loop_engine.u_event_queue.touched``
     - core_clk
     - 24
     - 0.137
     - 5.69
     - 0
     - 1.000
     - 4.9e-05
     - not traced
   * - ``u_loop_engine.u_event_queue.queued``
     - core_clk
     - 24
     - 0.135
     - 5.63
     - 0
     - 1.000
     - 4.9e-05
     - 2.5e-05 (4 of 24 bits)
   * - ``u_loop_engine.u_event_queue.running``
     - core_clk
     - 24
     - 0.107
     - 4.46
     - 0
     - 1.000
     - 4.3e-06
     - 4e-06 (22 of 24 bits)
   * - ``u_spine.sample_feed_data``
     - core_clk
     - 16
     - 0.094
     - 5.89
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_sample_fifo.overflow_count``
     - core_clk
     - 16
     - 0.090
     - 5.65
     - 0
     - 1.000
     - 0.000
     - 0.000 (1 of 16 bits)
   * - ``u_loop_engine.u_event_queue.config_q``
     - core_clk
     - 16
     - 0.090
     - 5.65
     - 0
     - 1.000
     - 0.000
     - each cycle
   * - ``u_loop_engine.u_event_queue.overrun_count``
     - core_clk
     - 16
     - 0.090
     - 5.65
     - 0
     - 1.000
     - 0.000
     - not traced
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
     - 0.085
     - 5.29
     - 0
     - 1.000
     - 5.9e-05
     - each cycle
   * - ``u_sample_fifo.memory``
     - samp_clk
     - 64
     - 0.062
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
   * - ``u_spine.sample_issue_data``
     - core_clk
     - 8
     - 0.055
     - 6.89
     - 0
     - 1.000
     - 0.132
     - each cycle
   * - ``u_spine.le_read_tag``
     - core_clk
     - 9
     - 0.054
     - 5.95
     - 0
     - 1.000
     - 0.0012
     - each cycle
   * - 368 other banks
     - 
     - 4,597
     - 2.310
     - 0.50
     - 
     - 
     - 
     - 
   * - Total
     - 
     - 6,470
     - 11.981
     - 1.85
     - 68
     - 
     - 
     - 

A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and Q activity are per cycle of the bank's clock (core_clk, samp_clk), so a free clock reads 1.000, as does a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value in. "Each cycle" marks a bank with no path from Q back to D.

No enable was traced for 266 of the 6,470 register bits, in which Q does reach D but through logic that no single net controls. Among the banks listed, 3 banks have no traced bit and 6 banks are traced in part.

.. list-table:: Placed cells above synthesis
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Synthesized
     - 21,879
   * - Placed
     - 33,221
   * - Difference
     - +11,342
   * - Spares
     - +1,980
   * - Antenna diodes
     - +37
   * - Clock tree
     - +1,842
   * - Port buffers
     - +219
   * - Timing repair
     - +824
   * - Design repair
     - +4,060
   * - Hold cells
     - +1,650
   * - Ties
     - +1,390
   * - Other, remap\*
     - +233
   * - Other, sram_clock\*
     - +4
   * - Other, sram_clock_root\*
     - +1
   * - Removed by layout
     - -898

The counts include macros (8 placed) and leave out the 119,461 decap and fill cells (984 ``sg13g2_decap_4``, 16,596 ``sg13g2_decap_8``, 7,827 ``sg13g2_fill_1``, 7,173 ``sg13g2_fill_2``, 5,186 ``sg13g2_fill_4``, 81,695 ``sg13g2_fill_8``). A synthesized cell is kept where the routed netlist has a cell of the same name and function. Layout resized or replaced with a scan flip-flop 6,986 of those, which are not counted here. Macros aside, the run's report gives 33,213 placed cells, and 21,871 synthesized cells against 21,871 in this synthesized netlist.
