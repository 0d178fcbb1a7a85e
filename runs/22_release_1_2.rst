R3: spare cells and release 1.2
===============================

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
