T9: late-record flags in metal, release 1.3
===========================================

Release 1.3 adds the late flags of both strong channels to word 1 of the measurement record (Loop state and measurement record, and the Revisions row for 1.3, in the interface specification). It is made in metal and vias alone, from release 1.2's spare cells, on run T8's routed top. The partition is release 1.2's, and its views and GDS are used as they are.

Estimate of the metal stage
---------------------------

The change reaches two registers, ``u_loop_engine.meas_write_data[2]`` and ``[3]``, whose next state in word 1 was zero. In T8's netlist the data pin of each is driven by a two-input NAND of two terms that are both high in word 1, so the patch gates one of them (``eco/release_1_3/patch.v``, bound to T8's nets by ``eco/release_1_3/binding.json``). The register's own data net, which runs up to TopMetal1 for bit 3, stays as it is. The gated terms are the NANDs' B inputs, nets ``_05153_`` and ``_05156_``, which lie on Metal1 and Metal2 only.

Synthesis maps the patch onto the spare clusters' kinds alone: eight gates (two ``nand2_2``, one ``nor2_2``, three ``o21ai_1``, two ``inv_2``). ``scripts/metal_patch.py`` gives each gate the free spare that makes the least new wire to its fan-in and fan-out, with the nearest pin of a routed net counted for a new load on it (``make eco3-connections``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Spare
     - Cluster
     - Distance (um)
   * - ``_07_``
     - nand2
     - ``spare_c98_nand0``
     - 98
     - 207.3
   * - ``_08_``
     - nor2
     - ``spare_c70_nor1``
     - 70
     - 45.9
   * - ``_09_``
     - o21ai
     - ``spare_c70_oai0``
     - 70
     - 38.2
   * - ``_10_``
     - o21ai
     - ``spare_c98_oai0``
     - 98
     - 303.0
   * - ``_11_``
     - inv
     - ``spare_c70_inv0``
     - 70
     - 27.4
   * - ``_12_``
     - nand2
     - ``spare_c75_nand1``
     - 75
     - 22.8
   * - ``_13_``
     - o21ai
     - ``spare_c75_oai0``
     - 75
     - 258.2
   * - ``_14_``
     - inv
     - ``spare_c70_inv1``
     - 70
     - 58.4

The distance is from the spare to the mean place of the pins that the gate connects to. It is long for the gates between the ``lead_latest`` sign registers (near x = 3,690 um) and the NANDs (near x = 3,180 um), which lie 500 um apart, and the cost estimates 3,880 um of new wire in all. No spare flip-flop is used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells added, removed, moved, resized
     - 0
     - 0
     - only connections change
   * - nets rerouted
     - 25
     - 25
     - seven register nets that gain a load (``record_word[0..2]``, ``contribute[0..1]``, ``lead_latest[0..1][31]``), the two gated terms, six new nets between the gates, the two new terms and the eight tie nets from which the used inputs are lifted; every other net is held
   * - layers that change
     - Metal1 to Metal4, Via1 to Via3
     - the rest frozen
     - ``contribute[0]`` and both ``lead_latest`` sign nets have Metal4 wires, which are routed again; the new routes keep to Metal2 to Metal4, with vias to the pins on Metal1

The goals in ``signoff/madoc_trk_eco3.toml`` are these figures, and ``layers`` freezes Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The estimate comes from the connection list alone. Trial runs of the stage's scripts, made while they were written, came before the commit that holds this estimate; their figures are those below.
