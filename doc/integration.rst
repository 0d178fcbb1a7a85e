Integration
===========

Madoc-TRK is delivered as one hard block, ``madoc_trk``, which holds four copies of the hardened partition ``trk_group``. The block is 6,706.08 x 1,338.12 um, a 5.01:1 rectangle, and routes signals up to TopMetal1. The chip's TopMetal2 straps cross the whole block. Ports, registers and behaviour are specified in :doc:`interface`, and structure, floorplan and budgets in :doc:`plan`.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in ``build/handoff/``, one folder a level. The target fails if any view is missing.

.. list-table::
   :header-rows: 1

   * - View
     - ``madoc_trk``
     - ``trk_group``
   * - layout
     - ``madoc_trk.gds`` (the groups and SRAMs merged in), ``madoc_trk.def``
     - ``trk_group.gds``, ``trk_group.def``
   * - abstract
     - ``madoc_trk.lef``
     - ``trk_group.lef``
   * - timing views
     - ``madoc_trk_slow.lib``, ``madoc_trk_typ.lib``, ``madoc_trk_fast.lib``
     - ``trk_group_slow.lib``, ``trk_group_typ.lib``, ``trk_group_fast.lib``
   * - netlists
     - ``madoc_trk.v``, and ``madoc_trk.pg.v`` with supplies and without fill
     - ``trk_group.v``, ``trk_group.pg.v``
   * - parasitics
     - ``madoc_trk_slow.spef``, ``madoc_trk_typ.spef``, ``madoc_trk_fast.spef``
     - ``trk_group_slow.spef``, ``trk_group_typ.spef``, ``trk_group_fast.spef``
   * - constraints
     - ``madoc_trk.func.sdc``, ``madoc_trk.scan_shift.sdc``
     - ``trk_group.func.sdc``, ``trk_group.scan_shift.sdc``
   * - scan description
     - ``madoc_trk_scan.csv``
     - ``trk_group_scan.csv``

Each level's abstract is written from its routed database. It holds the block's size, its pins, the supply pins and an obstruction over the whole die on every layer that the level uses. The obstructions of ``madoc_trk.lef`` stop at TopMetal1, because the chip's TopMetal2 straps land on the block's TopMetal2 supply pins. ``make handoff`` ends with ``make check-pins``, which fails unless every pin of each level has the same name, direction, layers and shapes in its LEF and DEF, every shape lies on the 0.005 um manufacturing grid, and the GDS holds the same pin shapes with each pin's label on one of its own shapes. A GDS pin shape without a label (the supply straps after the first) is checked for layer and shape only.

Each timing view is written in a session with only its corner loaded. The parasitics of a level come from one extraction of its final layout with the kit's nominal rules (``IHP_rcx_patterns.rules``). The typical file is that extraction. The slow file has every capacitance multiplied by 1.12 and the fast file by 0.88, which are the maximum and minimum RC that sign-off times at those corners, and resistance is the same in all three. On runs G6 and T6 each file equals the sign-off run's parasitics of the same corner to within 5 ppm of any net's capacitance, which is the rounding of the scaled values. A level's views are timed together with the SPEF of the same corner: slow with slow, fast with fast.

Pins and supplies
-----------------

The sample bus and ``samp_clk`` enter on the west edge, the AXI4-Lite port, ``core_clk``, the resets and the test controls on the south edge of the centre column, and the acquisition link on its north edge. Scan chains 0 to 15 have their pins on the south edge below their group, and chains 16 to 19 beside the AXI port. The block's supply pins are the TopMetal2 straps of VDD and VSS (5.0 um wide, 75.6 um pitch), and the chip's own TopMetal2 straps must land on them. Each group's TopMetal1 supply pins are joined to them inside the block.

Antenna values of the abstracts
-------------------------------

Every signal pin of both abstracts carries antenna values taken from its own level's routed wiring. For each routing layer from the pin's own layer up, the values count what is joined to the pin once the layers up to that one are made, so a gate that the pin reaches only through a higher layer is not seen at the lower ones.

.. list-table::
   :header-rows: 1

   * - Statement
     - Value
   * - ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``)
     - gate area of the cell and SRAM inputs joined to the pin, stated at each layer where it grows
   * - ``ANTENNADIFFAREA``
     - diffusion joined to the pin: the driver of an output, and the antenna diodes of either direction
   * - ``ANTENNAPARTIALMETALAREA``
     - wire metal of that layer joined to the pin, the pin's own shape left out
   * - ``ANTENNAPARTIALCUTAREA``
     - cuts that land on the metal joined to the pin, on the cut layer above it
   * - ``ANTENNAMAXAREACAR``
     - highest cumulative area ratio over the gates joined to the pin, each gate with the metal joined to it layer by layer, the cells' pin shapes counted as metal

Side areas are not written, because the kit's rules have no side-area ratio. A pin whose net reaches no gate and no diffusion inside gets no values. At ``madoc_trk`` these are 14 AXI inputs that the design does not read (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot`` and ``s_axi_wstrb``), whose wires end inside the block without a gate.

The router's ``check_antennas`` at the top takes the gate area at the layer given, adds the partial metal of a layer to the top's wire on that layer, and adds ``ANTENNAMAXAREACAR`` into the cumulative ratio. OpenROAD's own ``check_antennas`` takes the largest gate area at every layer, whatever layer it names, and ignores the partial and cumulative values. With no antenna values, neither checker counts the 420 group input pins as gates, so no net into a group is checked. Note that a stage that reads a saved database keeps the group abstract that the top's floorplan read, so a changed group abstract takes effect only from a new floorplan, or in a fresh session that reads the top's DEF.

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

Scan chains
-----------

The 20 chains shift on the rising edge of scan_clk while ``test_mode`` and ``scan_en`` are high. Chains 0 to 15 lie each inside one group, and chains 16 to 19 in the top's own logic, so no chain crosses between levels or clock trees and none has a lock-up latch. Chain 16 holds the samp_clk registers. Chains 17 to 19 hold the core_clk registers of the top and those on axi_clk, which is core_clk divided by a clock gate. No chain inverts, so a bit reaches ``scan_out`` as it entered ``scan_in``. A tester owns 16 ns of the 40 ns scan_clk period at the scan ports (``madoc_trk.scan_shift.sdc``).

``make scan-description`` traces the chains in the routed netlists and writes ``madoc_trk_scan.csv`` and ``trk_group_scan.csv``, with one row a chain: ``chain``, ``scan_in``, ``scan_out``, ``level``, ``length`` (flops), ``shift_clock``, ``shift_edge``, ``functional_clock``, ``inverting`` and ``lockup_latches`` (a count, and each latch with the flop it follows). The scan shift simulation of the routed netlists (``make scan-sim-final``) traces the chains again, shifts patterns through each one over the length that it traced, and fails where a chain's ends or length differ from the description.

.. list-table:: Scan chains of ``madoc_trk``, runs G6 and T6 (``make scan-description``)
   :header-rows: 1

   * - Chains
     - Scan in, scan out
     - Level
     - Flops each
     - Functional clock
   * - 0 to 3
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - ``u_group0``
     - 1,505
     - core_clk
   * - 4 to 7
     - ``scan_in[4]`` to ``[7]``, ``scan_out[4]`` to ``[7]``
     - ``u_group1``
     - 1,505
     - core_clk
   * - 8 to 11
     - ``scan_in[8]`` to ``[11]``, ``scan_out[8]`` to ``[11]``
     - ``u_group2``
     - 1,505
     - core_clk
   * - 12 to 15
     - ``scan_in[12]`` to ``[15]``, ``scan_out[12]`` to ``[15]``
     - ``u_group3``
     - 1,505
     - core_clk
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - top
     - 93
     - samp_clk
   * - 17 to 19
     - ``scan_in[17]`` to ``[19]``, ``scan_out[17]`` to ``[19]``
     - top
     - 2,111
     - core_clk, axi_clk

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The block holds 30,506 chain flops, and a full load takes 2,111 shifts. Inside ``trk_group`` alone, chains 0 to 3 run from its own ``scan_in[0]`` to ``[3]``, shifting on its ``core_clk`` pin, which the top drives from scan_clk in test mode.

Clock tree and offsets
----------------------

core_clk reaches every register of the block within 2.796 ns at the slow corner, against a limit of 5.1 ns, and the registers without a scheduled offset lie within 0.287 ns of each other across the top and all four groups (``make check-clocks`` on run T6). The samp_clk tree is delayed at its root, so that its registers arrive with core_clk's in ``scan_shift`` (mean 2.637 ns against 2.663 ns in the flow's estimate).

``make clock-table`` times the sign-off runs' netlists and parasitics flat at the slow and the fast corner, in ``func``, and gives the arrivals below. The limits are judged at the slow corner, where the specification sets them, and the fast corner is given for information. All arrivals are counted from the ``core_clk`` pin.

.. list-table:: core_clk insertion delay in ns, runs G6 and T6 (``make clock-table``)
   :header-rows: 1

   * - Corner
     - Minimum
     - Mean
     - Maximum
   * - slow
     - 1.464
     - 2.645
     - 2.796
   * - fast
     - 0.615
     - 1.140
     - 1.194

The minimum is at the centre SRAMs' clock pins, and the maximum at a spine station register at the slow corner and at an engine register in ``u_group3`` at the fast one. Of the 30,452 sinks, 30,436 are registers without an offset and 16 are the SRAM clock pins below.

.. list-table:: Scheduled offsets and clock arrivals in ns, runs G6 and T6 (``make clock-table``)
   :header-rows: 1

   * - Sink
     - Planned offset
     - Planned arrival, slow
     - Arrival, slow
     - Offset, slow
     - Arrival, fast
     - Offset, fast
   * - registers without an offset, mean
     - 0
     - 2.646
     - 2.646
     - 0
     - 1.140
     - 0
   * - ``u_group0``, code RAM clock
     - -1.000
     - 1.646
     - 1.679
     - -0.967
     - 0.771
     - -0.369
   * - ``u_group0``, dump RAM clocks A and B
     - -1.000
     - 1.646
     - 1.647
     - -0.998
     - 0.748
     - -0.392
   * - ``u_group1``, code RAM clock
     - -1.000
     - 1.646
     - 1.702
     - -0.944
     - 0.755
     - -0.385
   * - ``u_group1``, dump RAM clocks A and B
     - -1.000
     - 1.646
     - 1.670
     - -0.975
     - 0.732
     - -0.408
   * - ``u_group2``, code RAM clock
     - -1.000
     - 1.646
     - 1.740
     - -0.906
     - 0.766
     - -0.374
   * - ``u_group2``, dump RAM clocks A and B
     - -1.000
     - 1.646
     - 1.709
     - -0.937
     - 0.743
     - -0.397
   * - ``u_group3``, code RAM clock
     - -1.000
     - 1.646
     - 1.734
     - -0.911
     - 0.787
     - -0.352
   * - ``u_group3``, dump RAM clocks A and B
     - -1.000
     - 1.646
     - 1.703
     - -0.943
     - 0.764 (A), 0.765 (B)
     - -0.375
   * - ``u_coef_ram0`` clock
     - -1.000
     - 1.646
     - 1.464
     - -1.182
     - 0.616
     - -0.524
   * - ``u_coef_ram1`` clock
     - -1.000
     - 1.646
     - 1.472
     - -1.174
     - 0.617
     - -0.523
   * - ``u_loop_ram`` clock
     - -1.000
     - 1.646
     - 1.467
     - -1.178
     - 0.615
     - -0.524
   * - ``u_meas_ram`` port A clock
     - -1.000
     - 1.646
     - 1.643
     - -1.002
     - 0.687
     - -0.453

Offsets are counted from the mean arrival of the registers without an offset at the same corner, and a planned arrival is that mean plus the planned offset. At the slow corner every offset is within 0.25 ns of plan and at most 1.5 ns. At the fast corner the offsets shrink to -0.35 to -0.52 ns, near the -0.45 ns that the SRAM input hold budget of :doc:`plan` assumes there.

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
