T4: the top routed on a 180 um band
===================================

The overflow of run T3 came from the floorplan, not from the band's wiring plan. The floorplan counted the spine band under the groups as room for the top's own logic, which left the centre column about a third too small for the placement density. The placer spread about 9,400 top cells along the strip (the loop engine under groups 2 and 3, the host under group 1), and most of the nets across the centre column's edge then joined logic in the centre to logic in the band, through the band's edge beside ``u_meas_ram``.

The centre is now sized for the top's own cells and SRAMs at 52%, without the band (1,433.76 um wide), the band is 180 um, and hard blockages keep the band empty for the first placement. They are lifted before the port buffers and timing-driven placement, so only stations, port buffers and repeaters go into the band. Three other ways were tried and rejected at placement: fencing the top's registers into the centre (-2.86 ns, about 30,000 unfenced cells pushed into the band), blocking the band through all of placement (-0.61 ns, scan port buffers forced far away), and a region for stations alone (-1.75 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold (ns, slow / fast)
     - Global route overflow
     - DRC
   * - T3, band 100 um, clock tree
     - +0.38
     - +0.24 / +0.10
     - 85,442
     -
   * - T4, band 180 um, routed
     - +0.58
     - +0.23 / +0.09
     - 5 (16 at the first pass)
     - 0

The die is 6532.32 x 1292.76 um, with 650,192 um2 of standard cells (34.3% of the core, counting the band and channels as free). The SRAM clocks landed 1.019 to 1.075 ns early, and hold buffers take about 0.4% of the top's cell area. The group pins get the clock at 0.87 to 0.95 ns and the top's registers at up to 2.55 ns.

The whole sign-off run of the top (``build/signoff/top_full``) ended in FAIL with 26 checks passing, among them drc, lvs, ir (0.058%), routing, antenna, crossings, clocks, bench and mutants. Func slack was +0.55 ns for setup and +0.07 ns for hold at the fast corner. The misses:

::

    FAIL  slack        scan_shift hold -0.976 ns (slow), u_sample_fifo.drop_gray[0] to u_write_pointer_sync.stage1[4], 16 endpoints
    FAIL  electrical   75 pins over the slew limit (u_meas_ram A_BIST_CLK 1.823 ns against 0.595), 32 over capacitance (u_coef_ram0 A_DOUT[30] 159 fF against 64)
    FAIL  sdc          scan_in[16] and scan_out[16] delays counted from the mean samp_clk arrival fall outside 2 to 11 ns
    FAIL  structure    constant bresp and rresp, unread awprot, arprot, wstrb (listed since; passes alone)

The flow repairs hold only in ``func``, the router reads the SRAM outputs' capacitance limit as zero and never repairs them, and the scan port budget of chain 16 needs its constraint adjusted. These stand in ``signoff/pending``. Global route still ends with 5 overflowed edges that the detailed router cleared.
