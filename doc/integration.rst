Integration
===========

Madoc-TRK is delivered as one hard block, ``madoc_trk``, which holds four copies of the hardened partition ``trk_group``. The block is 6,706.08 x 1,338.12 um, a 5.01:1 rectangle, and routes signals up to TopMetal1. The chip's TopMetal2 straps cross the whole block. Ports, registers and behaviour are specified in :doc:`interface`, and structure, floorplan and budgets in :doc:`plan`.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``madoc_trk``
     - ``trk_group``
   * - layout
     - ``madoc_trk.gds`` (the groups and SRAMs merged in), ``madoc_trk.def``
     - ``trk_group.gds``, ``trk_group.def``
   * - abstract
     -
     - ``trk_group.lef``
   * - timing views
     -
     - ``trk_group_slow.lib``, ``trk_group_typ.lib``, ``trk_group_fast.lib``, each written in a session with only its corner loaded
   * - netlists
     - ``madoc_trk.v``, and ``madoc_trk.pg.v`` with supplies and without fill
     - ``trk_group.v``, ``trk_group.pg.v``
   * - parasitics
     - ``madoc_trk.spef``
     - ``trk_group.spef``
   * - constraints
     - ``madoc_trk.func.sdc``, ``madoc_trk.scan_shift.sdc``
     - ``trk_group.func.sdc``, ``trk_group.scan_shift.sdc``

The SPEF files are extracted with the flow platform's nominal rules. The sign-off runs extract each corner afresh (slow with maximum RC, fast with minimum RC), and the chip's timing should do the same.

Pins and supplies
-----------------

The sample bus and ``samp_clk`` enter on the west edge, the AXI4-Lite port, ``core_clk``, the resets and the test controls on the south edge of the centre column, and the acquisition link on its north edge. Scan chains 0 to 15 have their pins on the south edge below their group, and chains 16 to 19 beside the AXI port. The block's supply pins are the TopMetal2 straps of VDD and VSS (5.0 um wide, 75.6 um pitch), and the chip's own TopMetal2 straps must land on them. Each group's TopMetal1 supply pins are joined to them inside the block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Note
   * - core_clk
     - ``core_clk``
     - 7.518 ns
     - the block's main clock
   * - samp_clk
     - ``samp_clk``
     - 25 ns
     - forwarded with the sample bus, asynchronous to core_clk
   * - s_axi_aclk
     - ``s_axi_aclk`` (output)
     - 15.036 ns
     - core_clk divided by two, forwarded to the host, which times every ``s_axi_*`` signal from it
   * - scan_clk
     - ``scan_clk``
     - 40 ns
     - clocks every register while ``test_mode`` is high

In ``func`` both ``test_mode`` and ``scan_en`` are low. In ``scan_shift`` both are high, scan_clk clocks every register, and the 20 chains shift from ``scan_in`` to ``scan_out`` (chain 16 holds the samp_clk registers). ``rst_n`` and ``samp_rst_n`` are asynchronous and enter only reset synchronizers.

Clock tree and offsets
----------------------

core_clk reaches every register of the block within 2.796 ns at the slow corner, against a limit of 5.1 ns, and the registers without a scheduled offset lie within 0.287 ns of each other across the top and all four groups (``make check-clocks`` on run T6). The samp_clk tree is delayed at its root, so that its registers arrive with core_clk's in ``scan_shift`` (mean 2.637 ns against 2.663 ns in the flow's estimate).

.. list-table:: Scheduled offsets, slow corner, run T6 (``make check-clocks``)
   :header-rows: 1

   * - Sink
     - Planned (ns)
     - Achieved (ns)
   * - ``u_group0``, code RAM clock
     - -1.000
     - -0.967
   * - ``u_group0``, dump RAM clocks A and B
     - -1.000
     - -0.998
   * - ``u_group1``, code RAM clock
     - -1.000
     - -0.944
   * - ``u_group1``, dump RAM clocks A and B
     - -1.000
     - -0.975
   * - ``u_group2``, code RAM clock
     - -1.000
     - -0.906
   * - ``u_group2``, dump RAM clocks A and B
     - -1.000
     - -0.937
   * - ``u_group3``, code RAM clock
     - -1.000
     - -0.911
   * - ``u_group3``, dump RAM clocks A and B
     - -1.000
     - -0.943
   * - ``u_coef_ram0`` clock
     - -1.000
     - -1.182
   * - ``u_coef_ram1`` clock
     - -1.000
     - -1.174
   * - ``u_loop_ram`` clock
     - -1.000
     - -1.178
   * - ``u_meas_ram`` port A clock
     - -1.000
     - -1.002

Every offset is within 0.25 ns of plan and at most 1.5 ns. Offsets are counted from the mean arrival of the registers without an offset (2.646 ns).

Hold buffers
------------

.. list-table:: Hold buffers, ``make check-levels-group`` (run G6) and ``make check-levels-top`` (run T6)
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Share of standard cell area
     - Limit
   * - ``trk_group``
     - 16
     - 116
     - 0.02%
     - 8%
   * - ``madoc_trk``
     - 984
     - 8,139
     - 1.20%
     - 8%

Most of the top's hold buffers sit on scan chain links, where the scan shift repair pads hold slack up to its 0.1 ns margin.

Timing across the levels
------------------------

The top times each group by its Liberty view. Flat timing of both routed levels, with each level's extracted parasitics from its sign-off run, is run by ``make check-flat-timing``. On runs G6 and T6 it gives, at the worst corner, +1.208 ns of setup and +0.096 ns of hold in ``func``, and +2.450 ns of setup and +0.009 ns of hold in ``scan_shift``. The group's Liberty view reads hold at its ``scan_in`` pins about 0.14 ns better than flat timing does, so the top puts a delay cell ahead of each of those pins. Any chip-level use of the views should leave that margin at the group's pins, or time the block flat.
