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

Group stage
-----------

``flow/spares.tcl`` reads G7's routed database, takes out the fill, creates each cluster's cells and tie nets, places them, routes the tie nets, checks antennas, fills again and writes the level. Every released cell is locked while the new cells are legalized, and the stage fails if any released cell moves.

The first run placed each cluster's cells in a block of rows around its site and let the detailed placer legalize them. Where the engines' state registers fill the rows, the placer carried 11 cells of cluster ``c22`` up to 137.5 um away, and seven clusters spread beyond 60 um. The stage now places each cell itself, largest first, in the nearest row gap within six rows, and decap gives way where the nearest free gap is more than a set distance farther than one that decap holds. At 6 um the group removed 404 decap cells, and the top 945. At 30 um the top's clusters spread up to 70 um, and its worst cell lay 200.5 um from a complete cluster. ``scripts/spare_grid.py`` now moves a site that has less than 300 um2 of fill in its block of rows by up to 40 um towards fill, while every placed cell stays within 175 um of a site, and decap gives way at 10 um. The group then removed 292 decap cells and the top 376.

Top stage
---------

The top stage runs the same script on E1's routed top with release 1.2's partition views, and first swaps the 24 ``running`` registers for ``sg13g2_sdfrbpq_1`` under the same names (``flow/scan_added.tcl``). A twin goes into the nearest row gap to where its register stood. Three kept their places (``running[3]``, ``[5]`` and ``[14]``), 16 moved by 2 to 29 um, and five by 61 to 90 um (``running[1]``, ``[6]``, ``[7]``, ``[9]`` and ``[16]``), where the rows around the event queue had no gap of 16.8 um nearer. ``running[22]`` had no gap within six rows and went to the nearest within 24 rows. Each twin then takes the link of chains 17 to 19 that adds the least wire, eight to a chain. The nearest links all lie in chain 18, so chain 17 took eight registers at up to 518 um of added wire and chain 19 eight at 704 to 931 um. The scan enable of each twin comes from the nearest enable net of the chains' flops that has a load to spare.

Two faults of the first top runs were mended. The chain trace stopped at ``scan_in[17]``, whose net reaches the first flop through an inverter pair that timing repair inserted, and then walked into a functional buffer tree from a flop's output. The trace now searches from each net through buffers, inverters and delay cells for the next scan input.
