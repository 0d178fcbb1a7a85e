Integration
===========

Madoc-TRK is delivered as one hard block, ``madoc_trk``, which holds four copies of the hardened partition ``trk_group``. The block is 6,706.08 x 1,338.12 um, a 5.01:1 rectangle frozen with the RTL, and routes signals up to TopMetal1. The chip's TopMetal2 straps cross the whole block and land on its supply pins. Ports, registers and behaviour are specified in :doc:`interface`, and structure, floorplan and budgets in :doc:`plan`. Figures below come from the sign-off runs G7 (``trk_group``) and T7 (``madoc_trk``) and the commands named with them.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in ``build/handoff/``, one folder a level, with release 1.1's top in ``madoc_trk_eco1``, release 1.2's levels in ``trk_group_eco2`` and ``madoc_trk_eco2`` and release 1.3's top in ``madoc_trk_eco3`` beside them, with the same file names (see Release 1.1, Release 1.2 and Release 1.3 below). The target fails if any view is missing.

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
     - ``madoc_trk.<mode>.<corner>.sdc``, for ``func`` and ``scan_shift`` at ``slow``, ``typ`` and ``fast``
     - ``trk_group.<mode>.<corner>.sdc``, the same six
   * - scan description
     - ``madoc_trk_scan.csv``
     - ``trk_group_scan.csv``
   * - scan cells in shift order, release 1.2
     - ``madoc_trk_scan_cells.csv``
     - ``trk_group_scan_cells.csv``
   * - spare cells (instance, cell, place, orientation, cluster), release 1.2, and in release 1.3 whether each is used
     - ``madoc_trk_spares.csv``
     - ``trk_group_spares.csv``
   * - masks that change from release 1.2, release 1.3
     - ``madoc_trk_masks.csv``, ``madoc_trk_masks.rst``
     - 

Each level's abstract is written from its routed database. It holds the block's size, its pins, the supply pins and an obstruction over the whole die on every layer that the level uses. The obstructions of ``madoc_trk.lef`` stop at TopMetal1, because the chip's TopMetal2 straps land on the block's TopMetal2 supply pins. ``make handoff`` ends with ``make check-pins``, which fails unless every pin of each level has the same name, direction, layers and shapes in its LEF and DEF, every shape lies on the 0.005 um manufacturing grid, and the GDS holds the same pin shapes with each pin's label on one of its own shapes. A GDS pin shape without a label (the supply straps after the first) is checked for layer and shape only.

Each timing view is written in a session with only its corner loaded. The parasitics of a level come from one extraction of its final layout with the kit's nominal rules (``IHP_rcx_patterns.rules``). The typical file is that extraction. The slow file has every capacitance multiplied by 1.12 and the fast file by 0.88, which are the maximum and minimum RC that sign-off times at those corners, and resistance is the same in all three. On runs G6 and T6 each file equaled the sign-off run's parasitics of the same corner to within 5 ppm of any net's capacitance, which is the rounding of the scaled values. A level's views are timed together with the SPEF of the same corner: slow with slow, fast with fast.

Release 1.1
-----------

Release 1.1 changes the top alone, as a functional ECO on the routed top of release 1.0 (run E1, ``runs/21_eco1.rst``). Its partition is release 1.0's ``trk_group``, so the group views in ``build/handoff/trk_group`` serve both releases. For chip integration the following holds:

* The outline, the pins, their order and shapes, the supply pins and the abstract's obstructions are those of release 1.0. ``make check-pins`` compares the LEF of ``madoc_trk_eco1`` with release 1.0's pin by pin, text and all, and found no difference.
* The software interface is unchanged. A strong channel that does not run counts as disabled, so the host may stop a strong channel without first clearing its ``STRONG`` enable. Software that clears it first, as release 1.0 required, behaves as before.
* Timing and power change little: setup +1.002 ns and hold +0.069 ns against +1.036 and +0.069 ns, and 189.00 mW against 188.77 mW on the bench workload. The block's views, SDC and SPEF must be those of ``madoc_trk_eco1``, because the netlist differs.
* The 24 added ``running`` registers are clocked by existing core_clk leaves and reset by existing reset nets, and lie on no scan chain. The chains, their lengths and the scan description are those of release 1.0, and those 24 registers are not covered by scan patterns.
* The ECO added 386 cells and removed 34 in the loop engine's region, with every released cell in its place. The decap of release 1.0 is kept, and fill was placed again.

Release 1.2
-----------

Release 1.2 changes the layouts of both levels and not their function: each level gets spare-cell clusters, and release 1.1's 24 ``running`` registers go onto scan chains 17 to 19 (runs G8 and T8, ``runs/22_release_1_2.rst``). Its views are in ``build/handoff/trk_group_eco2`` and ``build/handoff/madoc_trk_eco2``, beside those of releases 1.0 and 1.1 and with the same file names, and each level adds a spare list (``trk_group_spares.csv``, ``madoc_trk_spares.csv``) and a scan cell list (``*_scan_cells.csv``). For chip integration the following holds:

* The outline, the pins, their order and shapes, the supply pins and the obstructions are those of release 1.0. ``trk_group_eco2``'s LEF equals release 1.0's byte for byte. ``madoc_trk_eco2``'s LEF has every pin's direction, use, layers and shapes of release 1.0 (``make check-pins``), and the antenna values of one pin, ``acq_data[25]``, differ: ``ANTENNAMAXAREACAR`` on Metal5 is 116.80 against 115.74, because the router moved a few microns of that net's wire around a new cluster. A chip antenna check must read release 1.2's LEF.
* The software interface and the function are release 1.1's. The block's netlists, views, SDC and SPEF must be those of release 1.2 at both levels, because the cells and wires differ.
* Scan: chains 17, 18 and 19 each hold 2,119 flops, 8 more than in releases 1.0 and 1.1, and a full load takes 2,119 shifts. The other chains are unchanged. ``madoc_trk_scan_cells.csv`` gives every chain's flops in shift order from ``scan_in``, the 24 ``running`` registers among them, and pattern generation must use release 1.2's netlist.
* Spare cells: every spare instance is named ``spare_c<NN>_<role><k>``, with its own tie cells and tie nets ``spare_c<NN>_lo<k>`` and ``spare_c<NN>_hi<k>``. A chip flow that touches the block must keep them (don't-touch on ``spare_*``), and must not remove them as unloaded logic. The spare lists give each cell's instance, cell, place, orientation and cluster for a metal-only change. The spare flip-flops' clock and reset pins are tied low, so they put no load on the clock tree.
* Decap: 292 decap cells of the group and 376 of the top gave way to the clusters, which leaves 0.990 nF in each group and 0.912 nF in the top's own logic (Plan, Spare cells).

Release 1.3
-----------

Release 1.3 changes the top alone, in metal and vias, from release 1.2's spare cells on run T8's routed top (run T9, ``runs/23_release_1_3.rst``). Its partition is release 1.2's ``trk_group``, so ``build/handoff/trk_group_eco2`` serves both releases, and the top's views are in ``build/handoff/madoc_trk_eco3``, beside those of the earlier releases and with the same file names. The folder adds the spare list with the used spares marked (``madoc_trk_spares.csv``, columns ``used`` and ``output_nets``), the scan cell list and the masks that change (``madoc_trk_masks.csv`` and ``.rst``). For chip integration the following holds:

* Masks: a layer-by-layer XOR of release 1.2's and 1.3's top GDS (``scripts/gds_xor.py``) changes Via1, Metal2, Via2, Metal3, Via3 and Metal4 only. Every base layer, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of release 1.2, so a chip built with release 1.2 needs six new masks. The partition's GDS is release 1.2's.
* Cells: no cell is added, removed, moved or resized, and the fill is unchanged. Eight spare gates of clusters 70, 75 and 98 are used, and their inputs no longer sit on their tie cells.
* Pins: every pin of the LEF equals release 1.2's, direction, use, layers, shapes and antenna values included, and so do the obstructions (``make check-pins`` lists no difference). Only the order of the ``PIN`` statements differs, the supply pins now first, because the stage reads its database back from DEF. The change touches no net that reaches a pin.
* Firmware: word 1 of each measurement record carries bit 2 (first strong channel late) and bit 3 (second strong channel late), which earlier releases hold at zero (Interface and behaviour, Loop state and measurement record). Software that masks word 1 to its documented fields sees no other change.
* Test: the chains are release 1.2's (20 chains, chains 17 to 19 of 2,119 flops), since no spare flip-flop is used. Pattern generation must use release 1.3's netlist, because eight gates of the loop engine's record path changed. Chains 17 and 19 keep the long links of up to 931 um to the registers that they took in release 1.2, until the next change that opens every layer.
* Timing: the netlists, views, SDC and SPEF of the top must be those of release 1.3. The block's ports keep their budgets.

Release 1.4
-----------

Release 1.4 is a new implementation of both levels with release 1.3's function, outlines and pins (runs G11 and T12, ``runs/24_release_1_4.rst``). At commit f543370 its views are in ``build/handoff/trk_group_lp`` and ``build/handoff/madoc_trk_lp``, beside those of the earlier releases and with the same file names. Each folder adds the spare list and the scan cell list, the top's adds the masks that change (``madoc_trk_masks.csv`` and ``.rst``), the clock arrivals at both corners with the planned and achieved offsets (``clocks.rst``, ``clocks_slow.tsv``, ``clocks_fast.tsv``) and the level figures with the hold-cell area (``levels.txt``). For chip integration the following holds:

* Masks: both levels are laid out anew. By a layer-by-layer XOR of release 1.3's and 1.4's top GDS (``make masks-lp``, ``madoc_trk_masks.rst``), Activ, pSD, NWell, GatPoly, Cont, Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 change, and TopVia2 and TopMetal2 are release 1.3's. Each differing layer is stopped at its first 50 um tile that differs.
* Pins: every signal pin takes its layer, shape and place from the released level's DEF (release 1.0's partition, release 1.3's top). The sign-off's frozen checks find ports, pins and pin order equal to release 1.2's partition and release 1.3's top, the XOR finds no change on the Metal3 and Metal4 pin layers that carry the block's ports, and ``make check-pins`` in ``make handoff`` finds each 1.4 LEF's pins equal to those releases' in name, direction, layers and shapes (runs G11 and T12). Their antenna values come from the new routing and differ on 156 of the partition's 159 pins and 228 of the top's 244; ``runs/24_release_1_4_antenna.txt`` lists each change as the check printed it. The chip's antenna check must use the 1.4 abstracts.
* Power: the block draws 160.76 mW on the bench workload at the typical corner against 188.96 mW in release 1.3, and each group 35.56 mW against 38.35 mW (runs T12 and G11). Most registers that hold their value now sit behind clock gates, so the block's current follows its activity more than before: a block that idles draws less, and a burst of loop-engine services draws in steps.
* Decap: each level carries decap of five times the capacitance that it switches in a cycle at release 1.4's estimated power, 0.945 nF in a group and 0.610 nF at the top, against 1.000 and 0.925 nF before. No dynamic drop analysis was run.
* Timing views: the netlists, Liberty views, SDC and SPEF of both levels must be those of release 1.4. The block's ports keep their budgets. The partition's tree is built for a slower slew, with leaves of up to twelve registers, and has a delay cell at its root, so its registers' clock arrives 1.42 to 1.60 ns after the pin at the slow corner, which the views carry. Across both levels the insertion delay is at most 3.037 ns against 5.1 ns, and the registers lie within 0.432 ns of each other against 0.7 ns (``make targets-lp``).
* Test: every register is on a chain, the 24 ``running`` registers of release 1.1 included, and the chains are walked at the registers' final places; at the top each chain then takes its registers leaf by leaf of the clock tree, so the order within a chain differs from release 1.3's. The partition's four chains hold 1,505 flops each with a longest link of 148.9 um, where releases 1.0 to 1.3 had 1,460.9 um. The top's chains 16 to 19 hold 93, 2,119, 2,119 and 2,119 flops. Chains 16 and 17 still link stations of the spine band up to 2.72 mm apart, since their strips hold the band's stations. The scan cell list in each level's hand-off folder gives the order. ``test_mode`` holds every clock gate open in both test modes. Pattern generation must use release 1.4's netlists.
* Firmware: nothing changes. The registers, the record format and every timing that the interface specification states are release 1.3's.

Release 1.5
-----------

Release 1.5 mends five faults of release 1.4's RTL (runs G16 and T15, ``runs/25_release_1_5.rst``), with release 1.4's pins and outlines. ``make handoff`` writes its views to ``build/handoff/trk_group_lp`` and ``build/handoff/madoc_trk_lp``, in place of release 1.4's, which rebuild at commit f543370. It needs the sign-off runs of every release and was not run on release 1.5. For chip integration the following holds against release 1.4:

* Masks: both levels are laid out again from synthesis, so every layer that release 1.4 changed against release 1.3 changes again (by ``make masks-lp``, every layer of the block's area but TopVia2 and TopMetal2 against release 1.3).
* Pins: every signal pin keeps its layer, shape and place, and the sign-off's frozen checks find ports, pins and pin order equal to release 1.2's partition and release 1.3's top. The antenna values of the abstracts come from the new routing.
* Power: the block draws 161.07 mW on the bench workload at the typical corner, and each group 35.63 mW (runs T15 and G16). Decap follows the same rule and targets as in release 1.4.
* Timing views: the netlists, Liberty views, SDC and SPEF must be release 1.5's. The partition's clock tree may keep up to 0.3 ns of skew among its registers where release 1.4's kept 0.1 ns, which its views carry; across both levels the insertion delay is at most 2.945 ns against 5.1 ns, and the registers lie within 0.490 ns of each other against 0.7 ns (``make targets-lp``).
* Test: every register is on a chain, with the same chain count and pins as release 1.4; the order within each chain follows the new placement, and the scan cell list in each hand-off folder gives it. Pattern generation must use release 1.5's netlists.
* Partition ports: a record of another generation than its channel's last start go or stop reaches the dump buffer but sends no event (Interface and behaviour, Partition ports). The pins and their budgets are unchanged.
* Firmware: the registers and the record format are unchanged. A start, stop or hand-off is taken ten core_clk cycles after the last write of the one before has been granted by the spine, so back-to-back commands are answered about 15 cycles apart and a burst of host commands holds a waiting hand-off and the services until it ends. ``STRONG`` and the gains are taken when a service starts, a service whose strong record is rewritten under it starts again (up to 67 cycles later), and no record of a run that a start or stop has ended is written after it (Interface and behaviour, Revisions).

Release 1.6
-----------

Release 1.6 mends one fault of release 1.5's loop engine (runs G17 and T16, ``runs/26_release_1_6.rst``), with release 1.5's pins and outlines. ``make handoff`` writes its views to ``build/handoff/trk_group_lp`` and ``build/handoff/madoc_trk_lp``, in place of release 1.5's, which rebuild at commit 10e6de9. It was not run on release 1.6, for the reason given for release 1.5. For chip integration the following holds against release 1.5:

* Partition: ``trk_group`` is release 1.5's, with the same GDS, abstract, netlist and timing views.
* Masks: the top is laid out again from synthesis. Against release 1.3, ``make masks-lp`` finds every layer but TopVia2 and TopMetal2 changed, as for release 1.5. The partitions' masks are release 1.5's.
* Pins: every signal pin keeps its layer, shape and place, and the sign-off's frozen checks find ports, pins and pin order equal to release 1.3's top.
* Power: the block draws 161.16 mW on the bench workload at the typical corner, and each group 35.63 mW (runs T16 and G17).
* Timing views: the top's netlist, Liberty views, SDC and SPEF must be release 1.6's. Across both levels the insertion delay is at most 3.164 ns against 5.1 ns, and the registers lie within 0.548 ns of each other against 0.7 ns (``make targets-lp``).
* Test: chain count and pins are release 1.5's. The order within the top's chains follows the new placement, and pattern generation must use release 1.6's top netlist.
* Firmware: the registers, the record format and the rules are unchanged. A ``STRONG`` write takes effect from the next service that the loop engine takes after it (Interface and behaviour, Revisions).

Release 1.7
-----------

Release 1.7 mends one fault of release 1.6's loop engine (runs G18 and T17, ``runs/27_release_1_7.rst``), with release 1.6's pins and outlines. ``make handoff`` writes its views to ``build/handoff/trk_group_lp`` and ``build/handoff/madoc_trk_lp``, in place of release 1.6's, which rebuild at commit 90f27cd. It was not run on release 1.7, for the reason given for release 1.5. For chip integration the following holds against release 1.6:

* Partition: ``trk_group`` is release 1.5's, with the same GDS, abstract, netlist and timing views.
* Masks: the top is laid out again from synthesis. Against release 1.3, ``make masks-lp`` finds every layer but TopVia2 and TopMetal2 changed, as for release 1.6. The partitions' masks are release 1.5's.
* Pins: every signal pin keeps its layer, shape and place, and the sign-off's frozen checks find ports, pins and pin order equal to release 1.3's top.
* Power: the block draws 160.99 mW on the bench workload at the typical corner, and each group 35.63 mW (runs T17 and G18).
* Timing views: the top's netlist, Liberty views, SDC and SPEF must be release 1.7's. Across both levels the insertion delay is at most 2.973 ns against 5.1 ns, and the registers lie within 0.561 ns of each other against 0.7 ns (``make targets-lp``).
* Test: chain count and pins are release 1.5's. The order within the top's chains follows the new placement, and pattern generation must use release 1.7's top netlist.
* Firmware: the registers and the record format are unchanged. A ``STRONG`` write takes effect from the next service that the loop engine takes after it, and a service that starts again keeps the ``STRONG`` of its start (Interface and behaviour, Cancellation and Revisions).

Pins and supplies
-----------------

The sample bus and ``samp_clk`` enter on the west edge, on Metal3. The AXI4-Lite port, ``core_clk``, the resets and the test controls are on the south edge of the centre column, and the acquisition link on its north edge, on Metal4. Scan chains 0 to 15 have their pins on the south edge below their group, and chains 16 to 19 beside the AXI port.

The block's supply pins are horizontal TopMetal2 straps, 5.0 um wide, from x = 10.08 um to x = 6,696.00 um. There are 17 straps of each net at a 75.6 um pitch: VSS centred at y = 49.14 + 75.6 k um and VDD at y = 86.94 + 75.6 k um (k = 0 to 16), so the two nets alternate every 37.8 um. The chip's TopMetal2 straps must lie on these, at the same width, pitch and offset, or join them in TopMetal2. Nothing else of the block uses TopMetal2, and its abstract obstructs no layer above TopMetal1. Inside the block, TopMetal1 straps join the TopMetal2 straps to every group's TopMetal1 supply pins and to the top's Metal5 and Metal1 grid. Static drop is 0.105% in a group (G7) and 0.097% at the top (T7), each with ideal supplies at its own pins, against 1.5% a level.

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

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget (ns)
     - Counted from
   * - ``samp_i``, ``samp_q``
     - func
     - input 2.0 to 11.0
     - the samp_clk edge at the ``samp_clk`` pin
   * - ``s_axi_*``
     - func
     - input and output 0 to 6.8
     - the edge of ``s_axi_aclk`` at its own pin
   * - ``acq_*``, ``scan_in``, ``scan_out`` (chains other than 16)
     - func
     - 0 to 3.0
     - the register nearest the mean core_clk arrival of the top's registers
   * - ``scan_in[16]``, ``scan_out[16]``
     - func
     - input 2.0 to 11.0, output 0 to 11.0
     - the register nearest the mean samp_clk arrival
   * - every port
     - scan_shift
     - input 1.0 to 16.0, output 0 to 16.0
     - the register nearest the mean scan_clk arrival of the top's registers

A budget that counts from the mean arrival takes one register of the level as its reference, which the level's sign-off chooses at each mode and corner. The hand-off SDC gives each such budget as a plain port delay against the clock at its own port, counted from that register's clock arrival as the level's sign-off run recorded it, so one file is handed off for each level, mode and corner, and none needs the sign-off helper. A maximum budget counts from the late arrival and a minimum budget from the early one, which are the recorded arrival times the SDC's derates of 1.05 and 0.95, as sign-off timed them. An input's delay is the budget plus that arrival and an output's is the budget less it, so the minimum delay of an output is negative. Each file is written for the routed level, with propagated clocks and without the scheduled offsets. ``make handoff`` writes the files (``make handoff-sdc`` alone rewrites them) and then runs ``make check-handoff-sdc``, which reads each file in a clean timing session with only the hand-off netlist and parasitics of its level at that corner, the top with the partition's view, and fails on any error or warning, a query that finds nothing included.

.. list-table:: Reference registers of the port budgets of release 1.0, from the sign-off runs of G7 and T7 as rebuilt from commit 16a5d29 (``make handoff-sdc``)
   :header-rows: 1

   * - Level, mode
     - Clock
     - Corner
     - Register
     - Arrival (ns)
   * - ``trk_group``, func and scan_shift
     - core_clk, scan_clk
     - slow
     - ``u_dump_store.g_stage[3].data_q[115]``
     - 1.394
   * - ``trk_group``, func and scan_shift
     - core_clk, scan_clk
     - typ
     - ``g_engine[1].u_engine.state2[607]``
     - 0.890
   * - ``trk_group``, func and scan_shift
     - core_clk, scan_clk
     - fast
     - ``g_engine[0].u_engine.state1[474]``
     - 0.602
   * - ``madoc_trk``, func
     - core_clk
     - slow
     - ``u_loop_engine.tap_q[56]``
     - 2.517
   * - ``madoc_trk``, func
     - core_clk
     - typ
     - ``u_loop_engine.channel[3]``
     - 1.621
   * - ``madoc_trk``, func
     - core_clk
     - fast
     - ``u_loop_engine.magnitude_sum[12]``
     - 1.109
   * - ``madoc_trk``, func
     - samp_clk
     - slow
     - ``u_sample_fifo.memory[0][1]``
     - 2.415
   * - ``madoc_trk``, func
     - samp_clk
     - typ
     - ``u_sample_fifo.memory[0][5]``
     - 1.526
   * - ``madoc_trk``, func
     - samp_clk
     - fast
     - ``u_sample_fifo.memory[5][4]``
     - 1.028
   * - ``madoc_trk``, scan_shift
     - scan_clk
     - slow
     - ``u_loop_engine.frequency[14]``
     - 3.074
   * - ``madoc_trk``, scan_shift
     - scan_clk
     - typ
     - ``u_acq_link.start_code_phase[24]``
     - 1.940
   * - ``madoc_trk``, scan_shift
     - scan_clk
     - fast
     - ``u_loop_engine.u_event_queue.g_channel[20].latest[21]``
     - 1.295

The top's references are registers of the top, chosen with the groups as views. Each hand-off SDC file names its reference registers and their arrivals in its first lines, and those of release 1.1's top (``madoc_trk_eco1``) come from its own sign-off run, at the slow corner in func ``u_loop_engine.tap_q[59]`` at 2.518 ns for core_clk. Timed with the sign-off runs' netlists and parasitics, the hand-off files gave the same slacks at the ports of ``trk_group`` as sign-off's own resolved constraints to within 0.000004 ns, and at the ports of ``madoc_trk`` to within 0.0022 ns, by which the recorded arrival differs from the register's arrival in a timing session of its own. That comparison was run by hand on 9 ports of ``trk_group`` and 13 of ``madoc_trk`` in both modes at all three corners, and is not part of any make target. ``s_axi_aclk`` leaves through a delay cell behind its port buffer, so that it follows the block's registers in scan shift.

Scan chains
-----------

The 20 chains shift on the rising edge of scan_clk while ``test_mode`` and ``scan_en`` are high. Chains 0 to 15 lie each inside one group, and chains 16 to 19 in the top's own logic, so no chain crosses between levels or clock trees and none has a lock-up latch. Chain 16 holds the samp_clk registers. Chains 17 to 19 hold the core_clk registers of the top and those on axi_clk, which is core_clk divided by a clock gate. No chain inverts, so a bit reaches ``scan_out`` as it entered ``scan_in``. A tester owns 16 ns of the 40 ns scan_clk period at the scan ports (``madoc_trk.scan_shift.sdc``).

``make scan-description`` traces the chains in the routed netlists and writes ``madoc_trk_scan.csv`` and ``trk_group_scan.csv``, with one row a chain: ``chain``, ``scan_in``, ``scan_out``, ``level``, ``length`` (flops), ``shift_clock``, ``shift_edge``, ``functional_clock``, ``inverting`` and ``lockup_latches`` (a count, and each latch with the flop it follows). The scan shift simulation of the routed netlists (``make scan-sim-final``) traces the chains again, shifts patterns through each one over the length that it traced, and fails where a chain's ends or length differ from the description.

.. list-table:: Scan chains of ``madoc_trk``, runs G7 and T7 (``make scan-description``)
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

core_clk reaches every register and macro clock pin of the block within 2.701 ns at the slow corner, against a limit of 5.1 ns, and the registers without a scheduled offset lie within 0.453 ns of each other across the top and all four groups (``make check-clocks`` on G7 and T7, both levels flat in the layout tool). The chip's clock should reach the ``core_clk`` pin balanced against a block whose insertion is 1.164 ns minimum, 2.393 ns mean and 2.701 ns maximum at the slow corner, and 0.503, 1.073 and 1.160 ns at the fast corner. The samp_clk tree is delayed at its root, so that its registers arrive with core_clk's in ``scan_shift``.

``make clock-table`` times the sign-off runs' netlists and parasitics flat at the slow and the fast corner, in ``func``. The limits are judged at the slow corner, where the specification sets them, and the fast corner is given for information. Arrivals are counted from the ``core_clk`` pin, and an offset from the mean arrival of the registers without an offset at the same corner, so a planned arrival is that mean plus the planned offset.

.. list-table:: Clock arrivals in ns, runs G7 and T7 (``make clock-table``)
   :header-rows: 1

   * - Sink
     - Planned offset
     - Planned arrival, slow
     - Arrival, slow
     - Offset, slow
     - Arrival, fast
     - Offset, fast
   * - core_clk insertion, minimum
     - 
     - 
     - 1.164
     - 
     - 0.503
     - 
   * - core_clk insertion, mean
     - 
     - 
     - 2.393
     - 
     - 1.073
     - 
   * - core_clk insertion, maximum
     - 
     - 
     - 2.701
     - 
     - 1.160
     - 
   * - registers without an offset, mean
     - 0.000
     - 2.393
     - 2.393
     - 0.000
     - 1.073
     - 0.000
   * - ``u_group0/u_code_store.u_code_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.402
     - -0.992
     - 0.679
     - -0.394
   * - ``u_group0/u_dump_store.u_dump_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.371
     - -1.023
     - 0.656
     - -0.417
   * - ``u_group0/u_dump_store.u_dump_ram.u_macro/B_CLK``
     - -1.000
     - 1.393
     - 1.371
     - -1.023
     - 0.657
     - -0.417
   * - ``u_group1/u_code_store.u_code_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.367
     - -1.026
     - 0.643
     - -0.430
   * - ``u_group1/u_dump_store.u_dump_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.336
     - -1.057
     - 0.620
     - -0.453
   * - ``u_group1/u_dump_store.u_dump_ram.u_macro/B_CLK``
     - -1.000
     - 1.393
     - 1.336
     - -1.057
     - 0.620
     - -0.453
   * - ``u_group2/u_code_store.u_code_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.389
     - -1.004
     - 0.665
     - -0.409
   * - ``u_group2/u_dump_store.u_dump_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.358
     - -1.035
     - 0.642
     - -0.431
   * - ``u_group2/u_dump_store.u_dump_ram.u_macro/B_CLK``
     - -1.000
     - 1.393
     - 1.358
     - -1.035
     - 0.642
     - -0.431
   * - ``u_group3/u_code_store.u_code_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.499
     - -0.894
     - 0.751
     - -0.323
   * - ``u_group3/u_dump_store.u_dump_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.468
     - -0.925
     - 0.728
     - -0.345
   * - ``u_group3/u_dump_store.u_dump_ram.u_macro/B_CLK``
     - -1.000
     - 1.393
     - 1.468
     - -0.925
     - 0.728
     - -0.345
   * - ``u_loop_engine.u_coef_ram0.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.164
     - -1.229
     - 0.503
     - -0.570
   * - ``u_loop_engine.u_coef_ram1.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.359
     - -1.034
     - 0.582
     - -0.491
   * - ``u_loop_engine.u_loop_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.366
     - -1.028
     - 0.584
     - -0.489
   * - ``u_loop_engine.u_meas_ram.u_macro/A_CLK``
     - -1.000
     - 1.393
     - 1.353
     - -1.041
     - 0.577
     - -0.496

At the slow corner every offset is within 0.25 ns of plan and at most 1.5 ns. The largest error is ``u_coef_ram0`` at -1.229 ns, 0.229 ns early. At the fast corner the offsets shrink to -0.35 to -0.57 ns.

Decap, fill and density
-----------------------

Each level holds decap cells of five times the capacitance that it switches in one cycle (:doc:`plan`, Decoupling): 1.000 nF in each group (26,533 ``sg13g2_decap_8`` and 3,244 ``sg13g2_decap_4``) and 0.925 nF in the top's own core (24,805 and 2,466). They were placed before detailed routing, and the kit's deck found no marker at either level. The remaining core area holds plain fill cells. No metal fill was added and the DRC ran without density rules, so metal fill, and the density of every layer over the block, are left to the chip.

Hold buffers
------------

Every cell that the flow inserts to fix hold is counted: hold repair's buffers and delay cells in every stage, the scan shift ECO included, and the delay cell behind the ``s_axi_aclk`` port buffer.

.. list-table:: Hold buffers, ``make check-levels-group`` (run G7) and ``make check-levels-top`` (run T7)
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
     - 1,074 and 1 port delay cell
     - 9,197
     - 1.35%
     - 8%

Of the top's hold cells, 698 come from the scan shift ECO on the routed design, which pads every scan shift hold path up to its 0.1 ns margin, and the rest from the repairs after the clock tree (46 and 11) and on the global routes (319).

Timing across the levels
------------------------

The top's sign-off times each group by its Liberty view. ``make check-flat-timing`` times both routed levels flat, with each level's parasitics from its sign-off run and the top's constraints as that run resolved them. On G7 and T7 it gave +0.985 ns of setup and +0.070 ns of hold in ``func``, and +2.746 ns of setup and +0.019 ns of hold in ``scan_shift`` (at ``s_axi_aclk``), each at its worst corner. On release 1.2 (G8 and T8) it gives +0.973 ns of setup (the core reset's recovery into ``u_spine.host_read_data[11]``) and +0.068 ns of hold in ``func``, and +2.745 ns of setup and +0.016 ns of hold in ``scan_shift`` (at ``s_axi_aclk``).

``make check-views`` compares each view with flat timing at every pin of every group and every port of the block, in both modes at both corners. Its slacks are taken without common path pessimism removal on either side, so they are lower than sign-off's and serve only the comparison. A difference is the view's slack less the flat slack, so a positive figure means the view reads better. The check fails where a view reads more than 0.02 ns better than flat timing at a pin whose flat slack is under 0.5 ns. The tables below are written by that command on release 1.2's runs (``make checks-eco2``), and release 1.0's passed the same check on G7 and T7.

.. list-table:: Partition pins, the top with the group's view against flat timing, release 1.2 (runs G8 and T8)
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Setup, view (ns)
     - Setup, flat (ns)
     - Largest setup difference (ns)
     - Hold, view (ns)
     - Hold, flat (ns)
     - Largest hold difference (ns)
   * - sample and code-write inputs
     - func
     - fast
     - +5.208
     - +5.210
     - -0.012 (u_group3/cw_data[41])
     - +0.341
     - +0.343
     - +0.011 (u_group3/cw_data[41])
   * - sample and code-write inputs
     - func
     - slow
     - +1.097
     - +1.100
     - -0.014 (u_group3/cw_data[41])
     - +1.094
     - +1.096
     - +0.014 (u_group3/cw_data[41])
   * - sample and code-write inputs
     - scan_shift
     - fast
     - +37.671
     - +37.673
     - -0.012 (u_group3/cw_data[41])
     - +0.322
     - +0.324
     - +0.011 (u_group3/cw_data[41])
   * - sample and code-write inputs
     - scan_shift
     - slow
     - +33.523
     - +33.526
     - -0.014 (u_group3/cw_data[41])
     - +1.038
     - +1.040
     - +0.014 (u_group3/cw_data[41])
   * - dump-read inputs
     - func
     - fast
     - +5.445
     - +5.445
     - -0.007 (u_group3/dr_addr[8])
     - +0.224
     - +0.226
     - +0.005 (u_group3/dr_addr[8])
   * - dump-read inputs
     - func
     - slow
     - +1.857
     - +1.856
     - -0.011 (u_group3/dr_addr[8])
     - +0.777
     - +0.779
     - +0.010 (u_group3/dr_addr[8])
   * - dump-read inputs
     - scan_shift
     - fast
     - +37.908
     - +37.908
     - -0.006 (u_group3/dr_addr[8])
     - +0.205
     - +0.207
     - +0.005 (u_group3/dr_addr[8])
   * - dump-read inputs
     - scan_shift
     - slow
     - +34.283
     - +34.282
     - -0.011 (u_group3/dr_addr[8])
     - +0.722
     - +0.723
     - +0.010 (u_group3/dr_addr[8])
   * - dump-read outputs
     - func
     - fast
     - +5.396
     - +5.397
     - +0.025 (u_group0/dr_data[1])
     - +0.224
     - +0.223
     - -0.033 (u_group0/dr_data[1])
   * - dump-read outputs
     - func
     - slow
     - +1.910
     - +1.912
     - -0.016 (u_group0/dr_data[14])
     - +0.594
     - +0.594
     - +0.010 (u_group0/dr_data[8])
   * - dump-read outputs
     - scan_shift
     - fast
     - +37.859
     - +37.860
     - +0.025 (u_group0/dr_data[1])
     - +0.205
     - +0.204
     - -0.034 (u_group0/dr_data[1])
   * - dump-read outputs
     - scan_shift
     - slow
     - +34.336
     - +34.338
     - -0.017 (u_group0/dr_data[14])
     - +0.538
     - +0.538
     - +0.010 (u_group0/dr_data[8])
   * - event outputs
     - func
     - fast
     - +5.593
     - +5.594
     - -0.002 (u_group0/ev_stamp[1])
     - +0.247
     - +0.245
     - +0.003 (u_group0/ev_stamp[1])
   * - event outputs
     - func
     - slow
     - +2.503
     - +2.500
     - -0.003 (u_group1/ev_chan[1])
     - +0.613
     - +0.612
     - +0.003 (u_group1/ev_stamp[7])
   * - event outputs
     - scan_shift
     - fast
     - +38.056
     - +38.057
     - +0.002 (u_group0/ev_gen[1])
     - +0.228
     - +0.227
     - +0.003 (u_group0/ev_stamp[1])
   * - event outputs
     - scan_shift
     - slow
     - +34.929
     - +34.926
     - -0.003 (u_group1/ev_chan[1])
     - +0.557
     - +0.556
     - +0.003 (u_group1/ev_stamp[7])
   * - scan inputs
     - func
     - fast
     - +3.538
     - +3.588
     - -0.010 (u_group0/scan_in[2])
     - +0.112
     - +0.075
     - +0.011 (u_group0/scan_in[2])
   * - scan inputs
     - func
     - slow
     - +2.278
     - +2.429
     - -0.015 (u_group0/scan_in[2])
     - +0.504
     - +0.378
     - +0.014 (u_group0/scan_in[2])
   * - scan inputs
     - scan_shift
     - fast
     - +23.005
     - +23.050
     - -0.011 (u_group0/scan_in[2])
     - +1.089
     - +1.057
     - +0.011 (u_group0/scan_in[2])
   * - scan inputs
     - scan_shift
     - slow
     - +21.705
     - +21.852
     - -0.014 (u_group0/scan_in[2])
     - +1.447
     - +1.325
     - +0.014 (u_group0/scan_in[2])
   * - scan outputs
     - func
     - fast
     - +3.581
     - +3.542
     - -0.002 (u_group1/scan_out[2])
     - +0.201
     - +0.241
     - -0.003 (u_group0/scan_out[1])
   * - scan outputs
     - func
     - slow
     - +2.600
     - +2.476
     - -0.003 (u_group1/scan_out[3])
     - +0.534
     - +0.674
     - -0.002 (u_group0/scan_out[1])
   * - scan outputs
     - scan_shift
     - fast
     - +23.040
     - +23.005
     - -0.002 (u_group1/scan_out[2])
     - +0.186
     - +0.222
     - -0.003 (u_group0/scan_out[1])
   * - scan outputs
     - scan_shift
     - slow
     - +22.025
     - +21.905
     - -0.003 (u_group1/scan_out[3])
     - +0.479
     - +0.615
     - -0.002 (u_group0/scan_out[1])

.. list-table:: Block ports, a wrapper of the block's view against flat timing, release 1.2 (runs G8 and T8)
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Setup, view (ns)
     - Setup, flat (ns)
     - Largest setup difference (ns)
     - Hold, view (ns)
     - Hold, flat (ns)
     - Largest hold difference (ns)
   * - sample bus
     - func
     - fast
     - +14.048
     - +14.045
     - +0.003 (samp_q[3])
     - +1.468
     - +1.471
     - -0.004 (samp_i[3])
   * - sample bus
     - func
     - slow
     - +14.332
     - +14.327
     - +0.005 (samp_q[3])
     - +0.850
     - +0.855
     - -0.005 (samp_q[0])
   * - sample bus
     - scan_shift
     - fast
     - +22.799
     - +22.799
     - -0.000 (samp_q[1])
     - +1.583
     - +1.583
     - +0.000 (samp_i[3])
   * - sample bus
     - scan_shift
     - slow
     - +21.518
     - +21.518
     - -0.000 (samp_q[1])
     - +2.338
     - +2.338
     - +0.000 (samp_q[1])
   * - forwarded clock s_axi_aclk
     - func
     - fast
     - not modelled
     - +3.728
     - 
     - not modelled
     - +0.270
     - 
   * - forwarded clock s_axi_aclk
     - func
     - slow
     - not modelled
     - +3.042
     - 
     - not modelled
     - +0.697
     - 
   * - forwarded clock s_axi_aclk
     - scan_shift
     - fast
     - not modelled
     - +3.470
     - 
     - not modelled
     - +0.013
     - 
   * - forwarded clock s_axi_aclk
     - scan_shift
     - slow
     - not modelled
     - +2.973
     - 
     - not modelled
     - +0.192
     - 
   * - AXI4-Lite
     - func
     - fast
     - not modelled
     - +6.887
     - 
     - not modelled
     - -0.015
     - 
   * - AXI4-Lite
     - func
     - slow
     - not modelled
     - +5.177
     - 
     - not modelled
     - +0.060
     - 
   * - AXI4-Lite
     - scan_shift
     - fast
     - not modelled
     - +22.841
     - 
     - not modelled
     - +0.176
     - 
   * - AXI4-Lite
     - scan_shift
     - slow
     - not modelled
     - +21.479
     - 
     - not modelled
     - +0.598
     - 
   * - acquisition link
     - func
     - fast
     - +3.588
     - +3.590
     - -0.003 (acq_data[26])
     - +0.029
     - +0.031
     - -0.002 (acq_data[46])
   * - acquisition link
     - func
     - slow
     - +2.403
     - +2.408
     - -0.005 (acq_ready)
     - +0.206
     - +0.210
     - -0.004 (acq_data[3])
   * - acquisition link
     - scan_shift
     - fast
     - +23.053
     - +23.053
     - -0.005 (acq_data[26])
     - +0.312
     - +0.312
     - +0.004 (acq_data[26])
   * - acquisition link
     - scan_shift
     - slow
     - +21.837
     - +21.837
     - -0.007 (acq_data[26])
     - +1.009
     - +1.009
     - +0.006 (acq_data[26])
   * - scan inputs
     - func
     - fast
     - +3.589
     - +3.588
     - +0.002 (scan_in[16])
     - +0.032
     - +0.034
     - -0.003 (scan_in[16])
   * - scan inputs
     - func
     - slow
     - +2.433
     - +2.429
     - +0.004 (scan_in[10])
     - +0.159
     - +0.163
     - -0.004 (scan_in[10])
   * - scan inputs
     - scan_shift
     - fast
     - +22.531
     - +22.532
     - -0.004 (scan_in[17])
     - +1.016
     - +1.015
     - +0.003 (scan_in[17])
   * - scan inputs
     - scan_shift
     - slow
     - +20.435
     - +20.437
     - -0.005 (scan_in[17])
     - +1.110
     - +1.109
     - +0.005 (scan_in[17])
   * - scan outputs
     - func
     - fast
     - +3.389
     - +3.392
     - -0.004 (scan_out[1])
     - +0.242
     - +0.241
     - +0.003 (scan_out[16])
   * - scan outputs
     - func
     - slow
     - +1.862
     - +1.867
     - -0.008 (scan_out[1])
     - +0.676
     - +0.674
     - -0.002 (scan_out[16])
   * - scan outputs
     - scan_shift
     - fast
     - +22.640
     - +22.640
     - -0.002 (scan_out[1])
     - +0.221
     - +0.222
     - -0.002 (scan_out[16])
   * - scan outputs
     - scan_shift
     - slow
     - +20.404
     - +20.407
     - -0.004 (scan_out[1])
     - +0.613
     - +0.615
     - -0.006 (scan_out[16])

When the block is timed by these views, keep 0.02 ns of hold margin at each group's pins and at the block's ports. In func the AXI4-Lite port is timed against s_axi_aclk, which axi_clk drives from the divider's clock gate inside the block. The view writer relates an arc only to a clock at a port of the block, and related these pins to core_clk, the source of axi_clk, at every core_clk edge. Those arcs are removed when each func view is written, so no ``s_axi_*`` data or handshake pin of a func view has a timing arc, and the port is left untimed by the view rather than timed wrongly. ``s_axi_aclk`` keeps its arc from core_clk, which is the forwarded clock's delay through the divider's clock gate. The scan_shift views keep their arcs against scan_clk, which is the clock that the scan_shift constraints give these ports. The AXI4-Lite port and the forwarded clock in func must therefore be timed from the netlists and the SPEF of the corner (``madoc_trk.v``, ``trk_group.v``, ``madoc_trk_slow.spef`` and ``trk_group_slow.spef`` with ``-path`` for each group, and the same at the fast corner), with the hand-off SDC of that corner.

Not checked
-----------

* The block's timing at the chip's own clock insertion: every figure here is counted from the block's own pins.
* Dynamic supply drop and the benefit of the decap. Only static drop was computed.
* Density and metal fill, which are left to the chip.
* The typical-corner views are written but not compared with flat timing.
* The kit's antenna deck in its stricter form, which counts a diode only where it is joined at or below the metal being judged, is not one of the project's checks. It was run by hand on the GDS of both levels as rebuilt in run R2 and gave no marker (``runs/20_release_rebuild.rst``). It was seen to fail on a small bad input there.
