Plan
====

Madoc-TRK is the tracking bank of a harbor positioning receiver. It correlates a 40 Msps, 4-bit complex baseband stream against the codes of up to 36 GNSS satellites and quay-side pseudolites, closes each channel's carrier and code loops, and leaves measurement records for the navigation processor. It is built in IHP SG13G2 for 133 MHz at the slow corner (1.08 V, 125 C) and sits in a long strip between the acquisition engine to the north and the navigation processor to the south. The behaviour at the ports is specified in :doc:`interface`. This page gives the structure, the floorplan, the clocks and the budgets that the implementation is held to.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Contents
   * - top ``madoc_trk``
     -
     - sample FIFO, broadcast spine, loop engine, host interface, acquisition link, clock muxes and divider, reset stations, four SRAMs
   * - partition ``trk_group``
     - ``u_group0`` to ``u_group3``
     - ``ENGINES`` correlator engines of three channels each, code store, dump store, two SRAMs

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``trk_engine``
     - group
     - core_clk
     - Three channels in rotation through a three-stage ring (read, update, write-back), one channel-sample per cycle
   * - ``trk_code_store``
     - group
     - core_clk
     - Code RAM ``u_code_ram`` with host writes, code reads and window refills
   * - ``trk_dump_store``
     - group
     - core_clk
     - Staged dump record per channel, drained to the dump RAM ``u_dump_ram``, events and dump reads
   * - ``trk_sample_fifo``
     - top
     - samp_clk, core_clk
     - Sample input register and 8-entry asynchronous FIFO with Gray pointers
   * - ``trk_spine``
     - top
     - core_clk
     - Sample broadcast, channel-write arbitration, dump reads and event return, through station registers in the spine band
   * - ``trk_loop_engine``
     - top
     - core_clk
     - Starts and stops, event queue, cancellation, discriminators, loop filters, write-back and measurement records, with ``u_coef_ram0``, ``u_coef_ram1``, ``u_loop_ram`` and ``u_meas_ram``
   * - ``trk_host``
     - top
     - axi_clk
     - AXI4-Lite slave and register file
   * - ``trk_acq_link``
     - top
     - core_clk
     - Hand-off receiver

Sizing
------

An engine serves three channels and takes one sample every three cycles, so at 133 MHz it takes 44.33 Msps. That is 0.8% above the 44.0 Msps that 40 Msps with 10% to spare needs. ``ENGINES`` sets the bank's size: 3 gives 9 channels a group and 36 in all.

The loop engine must serve every channel between two of its epochs. Its worst case is all 36 channels with one epoch, which at about 250 cycles a service takes 9,000 cycles (68 us), against a 1 ms code period. A service that waits for a strong channel's dump ends at the latest 24,256 samples after its epoch, and the 36 services ahead of it add 3,000 samples, so the write-back lands about 27,300 samples after the epoch, well before the next one at 40,000. A start waits behind at most the same 36 services and 128 samples of margin, which the 4,096-sample start delay covers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Contents
   * - ``u_code_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - group
     - 16 codes of 1,023 chips, 16 words each
   * - ``u_dump_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - group
     - 2 banks of 16 channel slots of 8 words
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - coefficient banks, 5 words a channel
   * - ``u_loop_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - loop state, 4 words a channel
   * - ``u_meas_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - top
     - measurement records, 5 words a channel, written on core_clk and read on axi_clk

The macros' ``A_DLY`` and ``B_DLY`` are tied high and their BIST inputs inactive inside the wrappers. Clock-to-output is 5.15 to 5.29 ns at the slow corner, so every SRAM output is registered next to the macro before any logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - pin, through ``u_core_clock_mux`` (scan_clk in ``test_mode``)
     - 7.518 ns
     - groups, spine, loop engine, FIFO read side
   * - axi_clk
     - ``u_axi_clock_div``, a clock gate on the core_clk root enabled every second cycle
     - 15.036 ns
     - host interface, ``u_meas_ram`` port B
   * - s_axi_aclk
     - axi_clk forwarded to the output port
     - 15.036 ns
     - the host's side of every ``s_axi_*`` port
   * - samp_clk
     - pin, through ``u_samp_clock_mux``
     - 25 ns
     - sample input register and FIFO write side
   * - scan_clk
     - pin
     - 40 ns
     - every register in ``scan_shift``

core_clk and axi_clk are synchronous and timed both ways. samp_clk is asynchronous to both, and its only crossing is the FIFO. The modes are ``func`` and ``scan_shift``.

Clock tree budget
~~~~~~~~~~~~~~~~~

core_clk enters at the south edge of the centre region. A balanced trunk runs east and west along the spine band to each group's ``core_clk`` pin and to the top's own regions, and each group builds its own tree. The insertion delay limit of 5.1 ns is shared as 2.6 ns from the pin to a group pin, 2.0 ns inside a group and 0.5 ns of margin. Registers without a scheduled offset stay within 0.7 ns of each other across the top and all four groups.

.. list-table:: Scheduled offsets (all early)
   :header-rows: 1

   * - Sinks
     - Offset
     - Reason
   * - ``u_code_ram`` clock, each group
     - -1.0 ns
     - read clock-to-output, and data-input hold of the macro
   * - ``u_dump_ram`` both clocks, each group
     - -1.0 ns
     - as above
   * - ``u_coef_ram0``, ``u_coef_ram1``, ``u_loop_ram`` clocks
     - -1.0 ns
     - as above
   * - ``u_meas_ram`` port A clock
     - -1.0 ns
     - data-input hold of the macro

The samp_clk tree is short, since its registers sit in the west pocket. In ``scan_shift`` every register runs on scan_clk, and the port registers of all trees must then lie within 1.2 ns (3% of the 40 ns period) of their mean arrival, so the samp_clk tree gets delay cells at its root until its registers' mean arrival is within 0.3 ns of core_clk's. The sample bus's hold at the input registers is then mended by hold buffers.

Each offset is at most 1.5 ns and must land within 0.25 ns of plan at the slow corner. Offsets on the engine's ring registers are not planned, because skew moves slack between the ring's three stages but not around the loop, and every offset costs hold at the fast corner.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - 5.3 ns clock-to-output, 5% derate, 0.23 ns uncertainty and the register's setup leave about 1.3 ns without an offset and 2.3 ns with the -1.0 ns offset.
   * - SRAM input hold
     - Data-input hold is 1.03 to 1.09 ns at the slow corner and about 0.41 ns at the fast one. A register's 0.35 ns clock-to-output and the -1.0 ns offset cover it at slow, and the offset, about -0.45 ns at fast, covers it there. The write path keeps about 5.4 ns.
   * - partition boundary
     - Launch register to group input register in one cycle, with spine stations at most 1.2 mm apart in the band.
   * - ports
     - Sample bus 2 to 11 ns after the samp_clk edge at the pin. AXI 6.8 ns against ``s_axi_aclk`` at its pin. Acquisition link 3.0 ns against core_clk.
   * - hold buffers
     - Under 8% of cell area in each level.
   * - static IR drop
     - 3% per rail for the chip, shared as 1.5% at the top and 1.5% inside each group, because the drops of the two levels add.

Floorplan
---------

The die is a 5:1 rectangle with its long axis east-west, because the neighbours fix its height. The sample bus enters on the west edge, AXI4-Lite on the south edge and the acquisition link on the north edge.

.. list-table:: Floorplan
   :header-rows: 1

   * - Region
     - Place
     - First estimate
     - At RTL freeze
   * - west pocket (sample FIFO, samp_clk tree)
     - west end, south
     - 120 x 300 um
     - 120 x 300 um
   * - ``u_group0``, ``u_group1``
     - west half, 30 um channel between them
     - 1,300 x 1,150 um each
     - 1,273.92 x 1,134.00 um each
   * - centre region (loop engine, host, acquisition link, four SRAMs, clock root)
     - centre, full height
     - about 1,070 um wide
     - 1,410.24 um wide
   * - ``u_group2``, ``u_group3``
     - east half, 30 um channel between them
     - as above
     - as above
   * - spine band
     - south edge, full length, under the groups
     - 100 um high
     - 180 um high
   * - die
     -
     - about 6,450 x 1,290 um
     - 6,706.08 x 1,338.12 um, 5.01:1

The band was widened from 100 um to 180 um because the east-west tracks were full where the band meets the centre column (runs T3 and T4).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 7f2d7b0, the carrier phase rotation of the cancellation (review finding D4). The outline below is derived from that RTL, and an RTL change after it needs a reason from a report, a review or a failing test.

Partition utilization is counted as standard cells plus macros over the partition's core. The group's synthesized cells, with every flop swapped for its scan twin, take 477,623 um2, and its two SRAMs 189,447 um2. In run G5 the core was sized at 52% of that sum, and the clock tree, hold and repair buffers then took the routed group to 55.35%, so the routed area is 1.064 times the synthesized one. The core is therefore sized at 48% of the synthesized area, (477,623 + 189,447) / 0.48 = 1.390 mm2, which is 1253.76 x 1111.32 um in the planned 1300:1150 shape after snapping to the 0.48 um site and the 3.78 um row. Placed, the group fills 49.4% of it, and routed 50.93% (run G6). With 10.08 um and 11.34 um margins the group's die is 1273.92 x 1134.00 um.

The top's core height is the 180 um band plus the group's die height, 1315.44 um after snapping. The centre column holds the top's own cells with scan (606,175 um2) and its four SRAMs (375,808 um2) at 52%, less the pocket: ((606,175 + 375,808) / 0.52 - 120 x 300) / 1314.0 = 1,409.76 um, or 1,410.24 um on the site grid, wider than the 824.48 um that one SRAM with two 20 um halos needs. The core is 120 + 4 x 1273.92 + 2 x 30 + 1410.24 = 6685.92 um wide, and with the margins the die is 6706.08 x 1338.12 um, a 5.01:1 rectangle. The band, the channels and the pocket hold only stations, repeaters and the sample FIFO, so the top's cells fill about a third of the core outside the groups.

Both floorplans take the die from these figures (``DIE_AREA`` in each level's settings) and the core from the die less the margins, so a later netlist change moves neither the outline nor the partitions and their pins. The utilization targets above remain only as a report. The floorplan check fails a die that differs from the frozen figures, and a top that is not 5:1 within 1%.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every path across a group's edge runs between a spine station register and a pin register of the group in one cycle. Outside the group it needs about 2.5 ns at the slow corner: 0.4 ns of clock-to-output, up to 1.2 mm of repeated wire in the band (about 1.1 ns) and 0.7 ns of skew. Inside it needs about 0.5 ns for a port buffer, a short wire and setup. The group's constraints give the outside 5.0 ns as input and output delay, which leaves 7.518 - 5.0 - 0.23 = 2.29 ns inside, so both sides keep margin and the pin registers must stay at the pins. The minimum delays are 0.3 ns in and 0 ns out, counted from the mean clock arrival. In ``scan_shift`` a tester is taken to own 16 ns of the 40 ns period.

Inside a group the code RAM sits along the north edge in R0 with its pins facing south, and the dump RAM along the south edge in MX with its pins facing north. The engines lie between them and the port registers along the south edge, facing the spine band, where every group pin is placed. The centre SRAMs are stacked because two 784 um macros do not fit side by side: ``u_coef_ram0`` above ``u_coef_ram1`` at the north edge in R0, and ``u_meas_ram`` at the south edge with ``u_loop_ram`` above it in MX, each stack with an 80 um pin channel and the loop engine between the stacks. The channel keeps 40 um of rows between the two 20 um halos, so that buffers and tie cells sit at the inner SRAM's pins. With a 40 um channel no row was left, and those pins were driven through up to 400 um of wire (run T5).

Groups route signals on Metal1 to Metal5, with their grid on Metal5 and TopMetal1. The top routes signals up to TopMetal1, so no top-level signal crosses a group, and every east-west signal runs in the spine band on Metal3 and Metal5. The chip's TopMetal2 straps cross the block.

Power grid
~~~~~~~~~~

Each group has Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that are its supply pins. The Metal5 straps run in pairs (2.2 um wide, 45.36 um pitch) between the Metal1 rails, so that the rails' via stacks to TopMetal1 stay free, and the SRAMs get their own Metal5 straps at a 20 um pitch across their Metal4 pins. The top has Metal1 rails and Metal5 straps in its own regions, vertical TopMetal1 straps, and the chip's horizontal TopMetal2 straps across the whole block, joined to every group's TopMetal1 pins.


Decoupling
~~~~~~~~~~

Each level gets decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) of five times the capacitance that it switches in one cycle at its sign-off power, C = 5 P / (V\ :sup:`2` f) at 1.2 V and 133 MHz. This is a planning figure for a block without a dynamic drop analysis, and no dynamic drop was computed. In the group it takes 56% of the core area that the standard cells and macros leave free.

.. list-table:: Decap by level
   :header-rows: 1

   * - Level
     - Power (sign-off)
     - Switched in a cycle
     - Decap target
     - Cells placed (G7, T7)
     - Area
   * - ``trk_group``
     - 38.3 mW (G6)
     - 200 pF
     - 1.000 nF
     - 26,533 + 3,244
     - 360,534 um2
   * - ``madoc_trk``, own logic
     - 35.4 mW (T6, 188.7 mW less 153.3 mW in groups and SRAMs)
     - 185 pF
     - 0.925 nF
     - 24,805 + 2,466
     - 332,941 um2

The cells' capacitance comes from the kit's transistor models at the typical corner, 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4`` (``make decap-capacitance``). The cells are inserted after global routing and antenna repair, where the static drop is highest, so they gather where current is drawn: around the clock tree's buffers and among the flops of the engines and the loop engine. The SRAMs' timing views carry almost no power, so the drop map does not favour them. The decap beside them is what the neighbouring logic draws there: 1,627 decap cells of the group lie within 40 um of an SRAM's halo. The decap is placed before detailed routing, because decap cells added beside routed wires break Metal1 rule M1.b. Placed this way, the group's layout with 29,777 decap cells passed the kit's DRC deck with no marker (run G7). The fill that follows routing is plain fill cells.

Decap and fill are physical-only cells. They do not count toward a partition's 52%, and the level check counts standard cells and macros alone.
Spare cells
~~~~~~~~~~~

From release 1.2 both levels carry clusters of spare cells, so that a later functional fix can be made in the metal and via layers alone. The clusters are added to the routed layouts of release 1.0's partition and release 1.1's top, with every released cell kept in its place (``flow/spares.tcl``).

The mix follows the logic that a small fix here takes. Functional ECO 1 added 24 registers and changed 4, and their fan-in cones held 329 cells: 72 two-input NOR, 70 inverters, 40 two-input NAND, 57 AND-OR-invert, 16 OR-AND-invert, 9 XOR or XNOR, and a few wider gates and buffers. These are enables, compares and state selection around one register a channel, about twelve gates a register. A cluster therefore holds two scan flip-flops with reset and about a dozen gates, which covers a register or two with their enables and a compare, or a gate-level fix of similar size.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Inputs tied to
   * - register
     - ``sg13g2_sdfrbpq_1``
     - 2
     - tielo
   * - buffer for a long net
     - ``sg13g2_buf_8``
     - 1
     - tielo
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
     - tielo
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - tielo
   * - AND-OR-invert
     - ``sg13g2_a21oi_2``
     - 1
     - tielo
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - tielo
   * - NAND
     - ``sg13g2_nand2_2``
     - 2
     - tiehi
   * - NOR
     - ``sg13g2_nor2_2``
     - 2
     - tielo
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - tielo
   * - tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - 
   
A cluster is 18 cells and 297.6 um2. Every spare input is tied through a tie cell of its own cluster, at most seven inputs to a tie, so that a metal change can lift any input and each tie keeps a load in hand under the cells' fanout limit of 8. The NAND gates' inputs hold the cluster's tiehi, so that a constant 1 is at hand as well as a 0. Outputs are left open. Every spare cell and tie net is marked don't-touch in the layout database, and every spare is named ``spare_c<NN>_<role><k>``, so that ``spare_*`` finds them all.

The flip-flops' clock pins are tied low, and so are their reset pins, so that they hold 0 and never switch. A spare flip-flop then puts no load on the clock tree, which keeps the released tree, its insertion delay and its skew unchanged, and the scan chains are untouched. A metal change that uses one joins its clock pin to a leaf net of the tree near it with fewer than eight loads, and its reset to the local reset net, and the sign-off then judges that leaf's skew with the rest of the change. Leaving the flip-flops on leaves would have added 76 sinks to the group's tree and 202 to the top's, placed only for a fix that may never come.

Drive
^^^^^

A spare must reach its target across one pitch of the lattice below, 320 um, at the slow corner. ``scripts/spare_drive.tcl`` gives each candidate's delay and output transition into 320 um of wire at the platform's average signal-layer values (55.4 fF, 0.66 kOhm) and four loads of 3 fF, from a 0.3 ns input transition. The smallest cell of each kind whose transition stays under 0.5 ns is taken, except the inverter, which is taken one size up (0.258 ns), because an inverter in a fix often drives an enable or a select to several registers. Only one size of XOR and OR-AND-invert exists, and those two reach 0.89 and 1.04 ns at a full pitch, so they serve a target nearby or drive through the cluster's buffer or an inverter.

.. list-table:: Slow corner into one pitch (``make spare-drive``)
   :header-rows: 1

   * - Cell
     - Delay (ns)
     - Transition (ns)
   * - ``sg13g2_inv_1``, ``_2``
     - 0.483, 0.324
     - 0.447, 0.258
   * - ``sg13g2_nand2_1``, ``_2``
     - 0.651, 0.426
     - 0.637, 0.364
   * - ``sg13g2_nor2_1``, ``_2``
     - 0.785, 0.482
     - 0.871, 0.459
   * - ``sg13g2_a21oi_1``, ``_2``
     - 0.798, 0.490
     - 0.886, 0.462
   * - ``sg13g2_o21ai_1``
     - 0.924
     - 1.035
   * - ``sg13g2_xor2_1``
     - 0.838
     - 0.890
   * - ``sg13g2_mux2_1``, ``_2``
     - 0.551, 0.483
     - 0.437, 0.233
   * - ``sg13g2_buf_4``, ``_8``
     - 0.331, 0.251
     - 0.134, 0.082
   * - ``sg13g2_sdfrbpq_1``, ``_2`` (clock to Q)
     - 0.704, 0.622
     - 0.439, 0.244

Count and pitch
^^^^^^^^^^^^^^^

Every placed standard cell must lie within 200 um (Manhattan) of a complete cluster, measured from the cell's centre to the farthest cell of the cluster. The clusters stand on a diamond lattice of radius 160 um: a point every 320 um along a row, rows 160 um apart, and every second row shifted by 160 um, so that every point lies within 160 um of a lattice point. This covers an area with half the points of a square grid of the same reach, and leaves 40 um for the cluster's own spread and the moves below. ``scripts/spare_grid.py`` lays the lattice over the level's rows. A point on a macro, a partition or outside the rows moves to the nearest row site clear of them, or is dropped where that is more than 160 um away. A point whose block of rows (32 um by five rows) holds less than 300 um2 of fill moves, by up to 40 um, to the nearest place that does, but only while every placed cell stays within 175 um of a site. Extra clusters stand at the centroid of the registers named below. Of the lattice origins on quarter-radius steps, each level takes the one with the fewest sites that keeps every placed cell of its released layout within 170 um of a site (``spare_grid.py --search``).

Release 1.4 places its clusters where its logic is, since a lattice covers empty rows as well and, at the radius of 150 um that release 1.4 first took, needed 110 clusters at the top and 44 in the partition (runs T10 and G9) while a cell of the top still lay 220.6 um from a complete cluster. ``spare_grid.py --cover`` takes candidate sites on every fifth row at a pitch of 10 um, clear of macros, and chooses them one at a time: each round takes the site that reaches the most placed cells not yet within 170 um of a chosen one, or a site with the 300 um2 of fill that a cluster needs where that reaches at least 70% as many. A site that the others make redundant is then dropped. At the top, where rows beside the SRAMs are full of logic and a cluster at a site short of fill spread up to 66 um from it, such a site counts only the cells within 100 um (``--spread 70``). The extra clusters stand as before, and sites short of fill move towards room as before. The partition then takes 38 clusters and the top 86 (runs G11 and T12), and the farthest placed cell lies 192.4 um and 189.1 um from a complete cluster.

.. list-table:: Spare clusters by level
   :header-rows: 1

   * - Level
     - Lattice origin
     - Lattice sites
     - Extra clusters
     - Clusters
   * - ``trk_group``
     - core corner
     - 35
     - the two engines' control registers (``control``, ``request``, ``step``, ``epoch``), the slot registers
     - 38
   * - ``madoc_trk``
     - 40 um above the core corner
     - 98
     - the loop engine, its event queue, the host registers
     - 101

Free sites
^^^^^^^^^^

In the group, after routing, fill takes 278,625 um2 and decap 360,534 um2 of the rows, and the group's 38 clusters take 11,445 um2, 0.82% of the core. Spares count toward utilization, and the group stays under 52% (Sizing). The top's fill takes 1,146,042 um2, and its 101 clusters 30,420 um2. Each cluster cell goes into the nearest gap of a row within six rows of its site, largest cells first, with fill taken out. Where the nearest free gap lies more than 10 um farther than a gap that decap holds, the decap gives way. This keeps a cluster within about 45 um of its site where the rows are full, such as beside the loop engine, where E1's cells had taken the free sites and ECO 1's own cells were placed up to 149 um from their start.

.. list-table:: Decap that gave way to the clusters (runs G8 and T8)
   :header-rows: 1

   * - Level
     - Decap cells removed
     - Capacitance removed
     - Decap left
     - Planned
   * - ``trk_group``
     - 292
     - 9.8 pF
     - 0.990 nF
     - 1.000 nF
   * - ``madoc_trk``
     - 376
     - 12.7 pF
     - 0.912 nF
     - 0.925 nF

The decap left is 1.0% and 1.4% under the plan's figure, which is itself a planning margin of five times the charge switched in a cycle, so no decap is added back. The spare cells are placed beside routed wires, as decap once was (Decoupling). They are placed in the same rows as the released logic cells, and the kit's DRC deck finds no Metal1 fault in either 1.2 layout (runs G8 and T8).

Power
-----

Release 1.3 draws 188.96 mW on the bench workload at the typical corner (run T9), of which each group takes 38.35 mW (run G8). Registers take most of it. A scan flip-flop whose clock runs every cycle costs about 5 uW even when its data never change, and one behind a closed clock gate costs almost nothing. The tables below give the figures by class, by unit and by register bank, and the cells that layout adds to synthesis. They are written by ``make power-tables`` from each level's sign-off run and committed under ``doc/power``.

In the partition, the correlator rings take 24.3 mW of the 38.35 mW. Each engine's three stages of 609 bits load every cycle, since the three channels' contexts move round the ring, and their data change in about one cycle of six. The rest of the partition's registers either sit behind the dump store's clock gates already or load every cycle as input captures. The clock tree takes 8.46 mW. Its leaves aim at the libraries' 84 ps at the registers, so a leaf drives 4.7 registers on average and 1,291 of the tree's 1,537 buffers are leaves. At the top, 2,706 registers of the loop engine hold their value for most cycles on a free clock (14.3 mW), and the spine's stations pass idle words every cycle (4.7 mW). Of the 5,592 cells that layout adds to the partition's synthesis, 2,967 are repair buffers, 1,537 are the clock tree, 684 are spares and 460 are ties. Most repair buffers serve nets above the libraries' fanout limit of eight (the scan enable, the rings' step and fill selects, the ties of the rings' resets), so they stay. A trial placement of release 1.0's netlist on its own floorplan that removed the 687 synthesis buffers and buffered only at the final places ended with 285 cells fewer and 0.19 ns more setup slack.

.. include:: power/trk_group_g8.rst

.. include:: power/madoc_trk_t9.rst

Release 1.4's levels, by the same script from their sign-off runs (G9 and T10), follow. In the top, the loop engine's registers now draw 6.90 mW where they drew 15.33 mW, and the spine's stations, which still load every cycle, are the largest banks left. Some banks of the event queue (``strong_epoch_latest``, ``strong_epoch_previous``, ``known``) load under a decode that is seldom high but is not a plain enable in the RTL, so they stay on a free clock in this release.

.. include:: power/trk_group_g9.rst

.. include:: power/madoc_trk_t10.rst

The signed-off layouts of release 1.4 (runs G11 and T12) follow, by the same script. Against G9 and T10 the partition's clock cells draw 6.37 mW where they drew 7.18 mW, from 977 cells instead of 1,088, and the top's draw 5.61 mW where they drew 5.95 mW, from 1,458 cells instead of 1,876; the top adds 828 hold cells instead of 1,650 and 1,548 spares instead of 1,980 (plan, Clock tree and placement of release 1.4, and Spare cells).

.. include:: power/trk_group_g11.rst

.. include:: power/madoc_trk_t12.rst

The signed-off layouts of release 1.5 (runs G16 and T15) follow, by the same script.

.. include:: power/trk_group_g16.rst

.. include:: power/madoc_trk_t15.rst

Release 1.6 keeps release 1.5's partition, which its run G17 signs off again with release 1.6's bench and which gives the same tables as G16, and lays out the top again (run T16). Both follow, by the same script.

.. include:: power/trk_group_g17.rst

.. include:: power/madoc_trk_t16.rst

Release 1.7 keeps the same partition, which its run G18 signs off again with release 1.7's bench and which gives the same tables as G16, and lays out the top again (run T17). Both follow, by the same script.

.. include:: power/trk_group_g18.rst

.. include:: power/madoc_trk_t17.rst

Clock gating of holding registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 clocks every register bank of eight bits or more that holds its value under an enable through its own ``trk_clock_gate``, with that enable as the gate's input and ``test_mode`` as its test enable, as the existing gates have it. Each register then holds exactly the value that release 1.3's RTL gives it in every cycle, so the function at the ports and at every register is unchanged and the 1.4 netlists can be proved against release 1.3's RTL register by register. Registers that load every cycle keep a free clock: the correlator rings, the spine's stations and the input captures. Gating those would change the values that they hold in idle cycles, and the locked testbench would have to follow the change.

The enable must reach the gate's latch before the rising edge at the gate, which lies ahead of the registers' clock by the insertion delay of the gated branch. An enable is therefore taken from a register or from a few levels of logic, never from an SRAM's read data or a long arithmetic path. A bank whose enable fails that rule keeps its feedback multiplexer. The gate costs 30.8 um2 against 48.99 um2 for a scan flip-flop, and the multiplexer that it replaces is about 9 um2 a bit.

In both test modes ``test_mode`` holds every gate open, so scan shift reaches every register and the chains keep their lengths.

Seven gates take part of their enable from the other of the two synchronous core clocks: the spine's write and read issue gates and the four gates of the phase advance read the host's axi_clk registers, and the host's read data gate reads the spine's ``host_read_done`` on core_clk. Both clocks are timed both ways, and these enables were multiplexer selects on the same paths before. Six enables run through 11 to 15 levels of logic, the deepest being the loop engine's return gate, with 1.73 ns of slack at the slow corner in the review's timing of the routed top.

Clock tree and placement of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaves of both levels' trees are built for a slew of 200 ps at the slow corner instead of the libraries' 84 ps, and a sink cluster may span 100 um. A leaf then drives its eight registers with ``sg13g2_buf_2`` where it took ``sg13g2_buf_4``, and the partition's tree needs 1,084 cells instead of 1,537 (run G9). Sign-off limits the slew at the registers to 150 ps at the typical corner, where the partition reads 112.4 ps (run G9). Most of the tree's power is the switching of the registers' clock pins and of its wires, which the leaf cell does not change, so the tree draws 7.18 mW where it drew 8.46 mW.

Both levels' leaves take up to twelve registers within 150 um (from runs G10 and T12). At the CTS stage of run G9's placement, with placement parasitics and the slow corner, the partition's clock cells drew 6.53 mW with eight registers within 100 um and 5.81 mW with twelve within 150 um, from 973 cells instead of 1,084: fewer leaves need fewer levels above them, while the registers' pins and the leaf wires stay. Six other pairs (ten within 100 um, twelve within 80 and 100 um, sixteen within 100 and 200 um, twenty within 150 um) drew 6.00 to 6.54 mW in the same comparison. The partition's registers then arrive over 0.18 ns instead of 0.08 ns, inside the specification's 0.7 ns across partitions. At the top, on one placement of release 1.4, the same change took the clock cells from 1,817 to 1,354, the cell area from 625,342 to 615,455 um2 and the clock cells' power from 3.53 to 3.19 mW, with the registers' arrivals over 0.149 ns against 0.128 ns. The top's leaves then bring its registers in about 0.5 ns earlier, and repair after the tree aims at +0.3 ns of setup instead of +0.05 ns there (``flow/madoc_trk_lp.tcl`` gives the reason).

Scan chains at the top take their registers leaf by leaf once the tree stands (``SCAN_LEAF_ORDER``). A chain keeps its registers, its ports and its walk through the strip, but takes the registers of one leaf one after another, the leaves in the order in which the walk first meets them. A link within a leaf sees no skew. In run T10 the top's chains linked registers of two different leaves 4,378 times, and at global routing every scan input that hold repair padded lay on such a link (72 of 72; none on a link within one leaf). In two builds of the top that differed only in this, the chains crossed between leaves 4,378 and 1,295 times and the hold cells numbered 1,668 and 849. In run T12 the chains cross 1,062 times and the top has 810 hold cells. The partition's chains keep the placement walk, since its tree needed four hold cells in all (run G9).

The clock multiplexers are kept single while the tree is built (``CTS_KEEP_GATES``): in one build the tree builder copied ``u_samp_clock_mux`` to drive part of the samp_clk tree, and that copy fed its registers ahead of the delay cells that align samp_clk with core_clk.

The faster tree brings the registers' mean arrival in earlier than the SRAMs' own feed from the root can follow, so the scheduled offsets of -1.0 ns would shrink to about -0.6 ns. A delay cell (``sg13g2_dlygate4sd1_1``) ahead of the partition's register tree restores them. The top's SRAMs keep their offsets without one, because the top's tree is later behind the partitions' latency (run T10). It is placed at the root and toggles once a cycle, so it costs almost nothing.

Placement removes the synthesis buffers before the first placement, and timing-driven placement weights nets by slack without buffering. Repair then buffers at the final places only.

Release 1.5 mends
-----------------

Release 1.5 keeps release 1.4's architecture, pins and layout flow, and mends five faults of its RTL in one patch (``eco/release_1_5/rtl.patch``). Each mend keeps the partition's ports, and one adds a rule at them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Cost
   * - A candidate event that its channel replaced after the scan read it could be served, and the replacing event was then lost (channels 0 to 2, whose next visit cleared the ``touched`` flag before the round's result was published)
     - Each scan round ends with three empty slots, one for each stage behind the read, so a round's result is published before the next round clears any flag of its channels. A candidate whose channel accepted an event since the read is never taken.
     - A round takes 27 cycles instead of 24.
   * - ``KI``, ``KP`` and ``KC`` were read in the filter cycles, up to about 150 cycles after ``STRONG``
     - The gains are taken with ``STRONG`` into the lead registers when a service starts.
     - 48 registers at the top.
   * - After four starts or stops of one channel within about 50 cycles, the two-bit generation came back to that of an event still on its way, which was then served
     - The partition keeps each channel's generation from its last start go or stop. A staged or draining record is marked old when a start go or stop of its channel arrives, or when it is staged with another generation than the channel's, and an old record reaches the dump buffer but sends no event. The loop engine takes a start or stop only when the last write of the one before has been granted by the spine and ten more cycles have passed: four cycles to the group's pin register and four more for an event that the group sent before it to reach the event queue. No event of an earlier run is then on its way when the generation changes again, however many starts and stops follow and however long the drain waits.
     - 19 registers in each partition and 5 at the top. Each start or stop waits about 11 cycles after the grant of the last write of the one before. Queued epochs and hand-offs wait meanwhile, so a burst of host commands holds a hand-off and the services for the burst's length.
   * - A late service read a strong record that a later window of that channel had rewritten in the buffer
     - The loop engine watches the strong channels' events from the start of a service for 32 cycles. A rewrite of a record that the service reads is announced by its event 14 to 17 cycles after the start (19 with collisions). If one announces the bank of a chosen record, the service starts again after its correction, with the gains and the known epochs of that moment and the ``STRONG`` that Release 1.6 and 1.7 mends describe.
     - 9 registers at the top. A restart costs 48 cycles with one contributing strong channel and 67 with two, at most once for each strong channel in a service.
   * - The RTL's two immediate assertions judged state that scan shift had left
     - Each assertion rests from ``test_mode`` until the next reset, by a flag that only the assertion reads and that synthesis removes.
     - None.

The specification, the reference model and the bench follow these mends. The model drops an event by its run, not by its two-bit generation, and its loop engine reads a dump record as it stood when the record's event arrived. It has no restart and stops with a timing hazard where a chosen strong record's event arrives within 24 samples after a service starts, so the case generator keeps clear of such inputs. Each fault has a check of its own in the bench run ``release_1_5``, which fails on release 1.4's RTL.

Release 1.6 and 1.7 mends
-------------------------

Releases 1.6 and 1.7 keep release 1.5's partition, pins and layout flow, and change how a service takes ``STRONG`` in the loop engine (``eco/release_1_6/rtl.patch`` and ``eco/release_1_7/rtl.patch``).

The event queue keeps its own copy of ``STRONG``, from which the scan judges whether an event is ready and from which the loop engine reads the strong channels' settings and views. The copy takes a write only while the loop engine is idle. A write that lands during a service, a start or a stop waits until the loop engine is idle again, and then restarts the scan and reloads the views as any write does, so no event is taken before the scan has judged it under the new value. A service reads, in its first state, the ``STRONG`` under which its event was found ready, and a service that starts again reads the same value with the gains and the known epochs of its restart. The first state lasts one cycle in both cases, since the views stay valid while the copy is held.

Release 1.6 gave a service a first state of one cycle and kept a wait for valid views for a restart alone. Release 1.7 adds the hold and removes that wait with its flag, so the top has one register fewer than in release 1.6. The partition is unchanged.
