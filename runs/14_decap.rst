Decap at both levels
====================

Both levels finished with plain fill and no decap, because decap cells added as fill after routing had broken Metal1 rule M1.b next to wires that the router laid without them. A block of 189 mW at 133 MHz needs decoupling of its own.

The route stage is now two stages. ``6_groute`` global-routes, repairs on the global routes, repairs antennas and then inserts decap where the static drop is highest (``analyze_power_grid``, ``insert_decap``), and saves its database. ``6_route`` routes in detail around the decap already placed. The amount is five times the capacitance that each level switches in a cycle at its sign-off power, from the cells' capacitance at the typical corner (``make decap-capacitance``: 35.5 fF for ``sg13g2_decap_8``, 17.9 fF for ``sg13g2_decap_4``). The plan gives the derivation and where the cells go (Decoupling). Decap and fill are physical-only and stay out of the partition's 52%.

::

    [INFO DPL-0056] Placed 29777 decap cells. Total capacitance: 0.001000    (trk_group)
    [INFO DPL-0056] Placed 27277 decap cells. Total capacitance: 0.000925    (madoc_trk)
    PASS  drc          3 of 3 items passed, 1404 s                            (G7)
    PASS  drc          3 of 3 items passed, 982 s                             (T7)

.. list-table::
   :header-rows: 1

   * - Figure
     - G6
     - G7
     - T6
     - T7
   * - decap cells
     - 0
     - 26,533 + 3,244
     - 0
     - 24,805 + 2,466
   * - decap capacitance
     - 0
     - 1.000 nF
     - 0
     - 0.925 nF
   * - DRC markers (kit deck)
     - 0
     - 0
     - 0
     - 0
   * - routed utilization (decap and fill aside)
     - 50.93%
     - 50.98%
     - 
     - 
   * - setup slack, slow (ns)
     - +1.286
     - +0.985
     - +1.208
     - +1.036
   * - static IR drop, worst rail
     - 0.035%
     - 0.105%
     - 0.045%
     - 0.097%

The decap broke no rule of the kit's deck at either level. The group's worst setup path moved to a 446 um Metal5 net from an ``sg13g2_nand4_1`` in the dump store (``u_dump_store.drain_word[0]`` to ``write_data[6]``). Its cells lie where they lay in G6 and its wire has the same length and layers, but the detailed route differs around the decap, and the net carries 0.0845 pF against 0.0520 pF at the nominal corner. All nets together carry 1.6% more capacitance. The static drop rose from 0.035% to 0.105% in the group and from 0.045% to 0.097% at the top, well under the 1.5% of each level. No dynamic drop analysis was run, so the benefit of the decap is not measured, only planned.
