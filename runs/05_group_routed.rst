G4: trk_group routed and through the sign-off command
=====================================================

G4 took the placed group of run G3 through the clock tree, routing and the GDS, and then through the whole sign-off run of ``signoff/trk_group.toml`` (``build/signoff/group_full``).

The tree has 1,550 buffers, with register arrivals from 1.414 to 1.499 ns (mean 1.448 ns) at the slow corner. The SRAM clock pins were hung early on their own branches:

.. list-table::
   :header-rows: 1

   * - Pin
     - Planned offset
     - Achieved offset (slow)
   * - ``u_code_store.u_code_ram.u_macro/A_CLK``
     - -1.0 ns
     - -0.879 ns
   * - ``u_dump_store.u_dump_ram.u_macro/A_CLK``
     - -1.0 ns
     - -0.956 ns
   * - ``u_dump_store.u_dump_ram.u_macro/B_CLK``
     - -1.0 ns
     - -0.955 ns

Hold repair added 4 buffers (29 um2, 0.01% of cell area). The router's checker and the antenna check found nothing.

Lines from the sign-off report:

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  crossings    2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2 (core_clk)
    FAIL  gatesim      during rst_n: awready 1 wready 1 arready 1 bvalid 0 rvalid 1 acq_ready 0
    FAIL  mutants      73.333 % (at least 85), 22 of 30 caught
    ERROR record       runs/signoff.csv has no row for trk_group

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +1.251 ns
   * - hold slack, fast corner
     - +0.094 ns
   * - clock latency, slow corner (mean register arrival)
     - 1.365 ns
   * - clock skew
     - 0.135 ns
   * - placed cells
     - 20,817
   * - die
     - 1224.48 x 1088.64 um
   * - power in the workload
     - 43.7 mW
   * - static IR drop (ideal supplies at the TopMetal1 pins)
     - 0.06%

The reset crossing is now listed. The gate-level runs failed from a random start state: the AXI outputs stayed at random values through the first reset, because the simulation applies an asynchronous reset only on its edge and ``s_axi_aclk`` is stopped during reset. The bench now pulses ``test_mode`` around the first fall of ``rst_n``, so that every reset station gives an edge. DRC ran without density rules. The IR figure is the group's own drop with its pins held at the supply, against its 1.5% share. The run has not been repeated since these changes.
