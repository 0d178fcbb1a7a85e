T1 and T2: first placements of madoc_trk
========================================

T1 placed the top with its scan chains mixing samp_clk and core_clk flops. The library's scan data pin has an unconditioned setup check, so the shift path from a samp_clk flop into a core_clk flop was timed in ``func`` as a core_clk path, and worst setup slack was -3.56 ns (TNS -17.74 ns). Chains are now built per clock domain: chain 16 holds the 93 samp_clk flops and chains 17 to 19 hold 2,058 core_clk and axi_clk flops each.

T2 placed the top with a centre column of 1,115.04 um and a die of 6213.12 x 1213.38 um. Worst setup slack was +0.31 ns with TNS 0. The hold figure of -0.05 ns is the ``s_axi_aclk`` output, which is checked as data against axi_clk while clocks are still ideal, and which the clock tree will move.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - T1
     - 25,937
     - -3.56
     - -17.74
     - -0.05
   * - T2
     - 26,906 (33,147 placed instances)
     - +0.31
     - 0
     - -0.05
