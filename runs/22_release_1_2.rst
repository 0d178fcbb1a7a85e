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
