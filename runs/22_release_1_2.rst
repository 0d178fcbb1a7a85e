G8 and T8: spare cells and release 1.2
======================================

Release 1.2 adds spare-cell clusters to the routed layouts of both levels and puts release 1.1's 24 ``running`` registers on scan. It makes no functional change. The group stage starts from run G7's routed ``trk_group``, and the top stage from run E1's routed top. The clusters' mix, drive, pitch and places are derived in the plan (Spare cells).

Estimate for the group stage
----------------------------

This estimate and the goals in ``signoff/trk_group_eco2.toml`` were written before the first layout run of the stage.

``scripts/spare_grid.py`` on G7's routed DEF puts 35 clusters on the lattice of radius 160 um with its origin at the core's lower left corner, and three more beside the engines' control registers (``control``, ``request``, ``step`` and ``epoch`` of each engine) and the slot registers. The worst distance from a placed cell of G7 to a cluster's site is 161.2 um. A cluster holds 13 spare cells, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``, 18 cells and 297.6 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells added
     - 684
     - 720
     - 38 clusters of 18 cells, and room for antenna diodes on the tie nets
   * - cells removed
     - 700
     - 850
     - decap that gives way, below
   * - cells moved
     - 0
     - 0
     - every released cell is locked
   * - nets rerouted
     - 285
     - 400
     - five tie nets a cluster (190), and half again for nets that the router moves aside

A cluster's cells start in a block of rows 32 um wide and five rows high (605 um2), which must hold 1.25 times the cluster's area free. Outside the macros, G7's fill takes 23% of the rows, so about 139 um2 of a block is free once the fill is out. Some 233 um2 of decap, about 18 ``sg13g2_decap_8``, then gives way to each cluster, 700 cells and 25 pF in all, which leaves about 0.975 nF of the 1.000 nF planned. The cluster cells add 11,300 um2, 0.81% of the core, and the group's utilization rises from 50.98% to about 51.8%.

Estimate for the top stage
--------------------------

This estimate and the goals in ``signoff/madoc_trk_eco2.toml`` were written before the first layout run of the top stage, after the group stage had run.

On E1's routed DEF the lattice of radius 160 um with its origin 40 um above the core's lower left corner gives 98 clusters, and three more stand beside the loop engine, the event queue and the host registers. The worst distance from a placed cell of E1 to a cluster's site is 165.8 um. The 24 ``running`` registers become ``sg13g2_sdfrbpq_1``, 3.84 um wider than ``sg13g2_dfrbpq_1``, and in E1 only four of them have free sites beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells added
     - 1,818
     - 1,900
     - 101 clusters of 18 cells, and room for the 24 scan twins if they count as added
   * - cells removed
     - 300
     - 400
     - decap that gives way, below
   * - cells moved
     - 20
     - 24
     - the running registers that have no free site beside them; every released cell is locked
   * - nets rerouted
     - 650
     - 900
     - 505 tie nets, the 24 links and scan enables of the stitched registers, and the nets of the registers that move

In the centre column fill takes 42% of the rows and in the band 66%, against 23% in the group, where the group stage removed 404 decap cells for 38 clusters. About half of the top's clusters stand in the centre column, and those beside the loop engine and the event queue stand where E1's cells took the free sites, so 300 decap cells are allowed for.

Group stage
-----------

``flow/spares.tcl`` reads G7's routed database, takes out the fill, creates each cluster's cells and tie nets, places them, routes the tie nets, checks antennas, fills again and writes the level. Every released cell is locked while the new cells are legalized, and the stage fails if any released cell moves.

The first run placed each cluster's cells in a block of rows around its site and let the detailed placer legalize them. Where the engines' state registers fill the rows, the placer carried 11 cells of cluster ``c22`` up to 137.5 um away, and seven clusters spread beyond 60 um. The stage now places each cell itself, largest first, in the nearest row gap within six rows, and decap gives way where the nearest free gap is more than a set distance farther than one that decap holds. The runs that set that distance and the sites are below. The top's decap went mostly to the clusters of its bottom row, whose rows hold decap and no fill for 20 um up, so ``scripts/spare_grid.py`` now moves a site that has less than 300 um2 of fill in its block of rows by up to 40 um towards fill, while every placed cell stays within 175 um of a site.

.. list-table:: Layout runs of the stages
   :header-rows: 1

   * - Run
     - Placement of cluster cells
     - Decap gives way at
     - Sites moved towards fill
     - Decap removed, group
     - Decap removed, top
     - Farthest cell from a cluster, top
   * - 1
     - block of rows, detailed placer
     -
     - no
     - 494
     -
     -
   * - 2
     - cell by cell
     - 6 um
     - no
     - 404
     - 945
     - not measured
   * - 3
     - cell by cell
     - 15 um
     - no
     - 262
     - 716
     - not measured
   * - 4
     - cell by cell
     - 30 um
     - no
     - 146
     - 498
     - 198.8 um
   * - 5
     - cell by cell
     - 30 um
     - yes
     - 146
     - 205
     - 200.5 um
   * - 6 (G8, T8)
     - cell by cell
     - 10 um
     - yes
     - 292
     - 376
     - 194.6 um

Run 5 failed the spare check at the top (cell ``_37276_``, 200.5 um from cluster ``c74``), because the clusters of the centre column spread up to 70 um where decap held the nearest rows. Run 6 keeps them closer and stays under the top's goal of 400 removed cells.

Top stage
---------

The top stage runs the same script on E1's routed top with release 1.2's partition views, and first swaps the 24 ``running`` registers for ``sg13g2_sdfrbpq_1`` under the same names (``flow/scan_added.tcl``). A twin goes into the nearest row gap to where its register stood. Three kept their places (``running[3]``, ``[5]`` and ``[14]``), 16 moved by 2 to 29 um, and five by 61 to 90 um (``running[1]``, ``[6]``, ``[7]``, ``[9]`` and ``[16]``), where the rows around the event queue had no gap of 16.8 um nearer. ``running[22]`` had no gap within six rows and went to the nearest within 24 rows. Each twin then takes the link of chains 17 to 19 that adds the least wire, eight to a chain. The nearest links all lie in chain 18, so chain 17 took eight registers at up to 518 um of added wire and chain 19 eight at 704 to 931 um. The scan enable of each twin comes from the nearest enable net of the chains' flops that has a load to spare.

Two faults of the first top runs were mended. The chain trace stopped at ``scan_in[17]``, whose net reaches the first flop through an inverter pair that timing repair inserted, and then walked into a functional buffer tree from a flop's output. The trace now searches from each net through buffers, inverters and delay cells for the next scan input.

Estimate against result
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Group estimate
     - Group goal
     - G8
     - Top estimate
     - Top goal
     - T8
   * - cells added
     - 684
     - 720
     - 684
     - 1,818
     - 1,900
     - 1,818 (and 24 resized)
   * - cells removed
     - 700
     - 850
     - 0
     - 300
     - 400
     - 0
   * - cells moved
     - 0
     - 0
     - 0
     - 20
     - 24
     - 21
   * - nets rerouted
     - 285
     - 400
     - 281
     - 650
     - 900
     - 838

Sign-off counts neither decap nor fill as cells, so the 292 and 376 decap cells that gave way do not show in cells removed, and the scan twins count as resized, since each keeps its register's name. The top's nets rerouted are above the estimate, because each of the 21 moved twins takes its data, clock, reset, scan and output nets with it, and the router moved further nets aside around the clusters. All four goals of each stage were met on the first layout run that the spare check passed, and the goals stayed as committed.

Results
-------

``trk_group_eco2`` (G8) and ``madoc_trk_eco2`` (T8) each gave SIGNOFF PASS in their own full runs, the top after the group's run had judged the same partition GDS (``levels``):

::

    SIGNOFF PASS trk_group_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS madoc_trk_eco2: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - G7
     - G8
     - E1
     - T8
   * - setup slack, slow corner
     - +0.985 ns
     - +0.980 ns
     - +1.002 ns
     - +0.958 ns
   * - hold slack, fast corner
     - +0.095 ns
     - +0.095 ns
     - +0.069 ns
     - +0.067 ns
   * - hold cells, of standard-cell area without spares
     - 0.02%
     - 0.02%
     - 1.35%
     - 1.35%
   * - utilization
     - 50.98%
     - 51.80%
     -
     -
   * - decap
     - 1.000 nF
     - 0.990 nF
     - 0.925 nF
     - 0.912 nF
   * - DRC
     - clean
     - clean
     - clean
     - clean
   * - static IR drop
     - 0.105%
     - 0.105%
     - 0.097%
     - 0.097%
   * - power on the bench workload
     - 38.35 mW
     - 38.35 mW
     - 189.00 mW
     - 188.96 mW

The top's worst setup path is the core reset's recovery into ``u_spine.host_read_data[11]`` through its buffer tree, +0.958 ns. The spare check passes on both levels (largest distance 188.2 um in the group and 194.6 um at the top) and fails on both bad cases: with cluster ``c73`` removed from the top, ``rebuffer2736`` lies 333.7 um from cluster ``c79``, and with one NAND input of ``c00`` moved onto VSS the group fails with ``spare_c00_nand1 B on rail VSS``. The scan shift simulation shifts through all 20 chains of the 1.2 top, chains 17 to 19 at 2,119 flops each, and fails when the description gives chain 17 its old length of 2,111 (``scan_in[17]: 2119 flops to scan_out[17] traced, 2111 to scan_out[17] described``). The group's 1.2 timing views differ from 1.0's by at most 4.6 ps at any table point (``minimum_period`` of core_clk, slow), and the comparison fails on a view with one arc 0.05 ns later (``tests/cases/compare_views/slower_arc.py``).

Not checked: the spare cells are not simulated in a metal change, and no metal-only ECO has been tried on release 1.2.

Clean rebuild
-------------

From a clean checkout of commit a272446 with an empty build folder, ``make signoff`` passed in 178.0 min with SIGNOFF PASS for all five configurations, each with ``record`` equal, and every project check of the three releases. Every level's DEF in that build equals the working build's. The checkout was updated to d4047db (hand-off recipe and documents only) and ``make handoff`` passed in 8.6 min, with the pin checks, the byte comparison of the group's LEF, and all 30 hand-off SDC files read alone.
In the same checkout ``signoff run --release`` gave SIGNOFF PASS on ``trk_group_eco2`` (17.7 min) and on ``madoc_trk_eco2`` (29.7 min), each with ``record`` equal.
