G7 and T7: both levels rebuilt for hand-off
===========================================

Both levels were rebuilt once with every change for hand-off: the outline frozen in the flow settings, decap placed before detailed routing, the antenna values written into the group's abstract by the project's script, the group's timing views written from sign-off's extraction at each corner's RC, the delay cells ahead of the groups' ``scan_in`` pins removed, and a delay cell behind the ``s_axi_aclk`` port buffer. The RTL is that of the freeze. The top was synthesized again against the new group view, and both layouts took about four minutes each on 8 threads.

The sign-off command passed at both levels. G7 was first run without recording and failed only ``record``, because the group's setup slack had moved from +1.286 ns to +0.985 ns (the decap record gives the path). Both levels were then run whole with ``--record``, which rewrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS trk_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS madoc_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks on these runs::

    PASS clock targets (slow, func)
    PASS flat timing
    PASS view timing: no view reads more than 0.020 ns better than flat timing where the flat slack is under 0.500 ns
    PASS level targets of trk_group
    PASS level targets of madoc_trk
    PASS pins trk_group: 0 differences
    PASS pins madoc_trk: 0 differences

.. list-table::
   :header-rows: 1

   * - Figure
     - G6
     - G7
     - T6
     - T7
   * - die (um)
     - 1273.92 x 1134.00
     - 1273.92 x 1134.00
     - 6706.08 x 1338.12
     - 6706.08 x 1338.12
   * - setup slack, slow (ns)
     - +1.286
     - +0.985
     - +1.208
     - +1.036
   * - hold slack, worst corner and mode (ns)
     - +0.096
     - +0.095
     - +0.040 (scan_shift, fast)
     - +0.069 (func, fast)
   * - hold at ``s_axi_aclk``, scan_shift, fast (ns)
     -
     -
     - +0.040
     - +0.109 or more
   * - flat timing, worst hold (ns)
     - 
     - 
     - +0.009
     - +0.019 (scan_shift, fast, at ``s_axi_aclk``)
   * - placed standard cells
     - 20,725
     - 20,821
     - 
     - 36,022
   * - hold cells, counted in full
     - 0.02%
     - 0.02%
     - 1.23%
     - 1.35%
   * - routed utilization (decap and fill aside)
     - 50.93%
     - 50.98%
     -
     -
   * - decap
     - 0
     - 1.000 nF
     - 0
     - 0.925 nF
   * - static IR drop, worst rail
     - 0.035%
     - 0.105%
     - 0.045%
     - 0.097%
   * - power (mW)
     - 38.3
     - 38.4
     - 188.7
     - 188.8
   * - core_clk insertion, slow (ns)
     -
     -
     - 2.796
     - 2.701
   * - skew among registers without an offset (ns)
     -
     -
     - 0.287
     - 0.453
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

The T6 figures of the flat timing and clock checks came from ``sta``, which lost the wiring of nets across the groups' edges. The T7 figures come from the layout tool with both levels' parasitics joined, so the skew of 0.453 ns against 0.287 ns is mostly the measurement, not the tree. Flat timing's worst hold sits at the forwarded ``s_axi_aclk`` in scan shift, +0.019 ns against the top's reference register, where sign-off reads +0.109 ns or more (its worst scan-shift hold at the fast corner is +0.109 ns). The difference between them is the clock tree's loading at the groups' clock pins, which only flat timing sees.

The hand-off views were collected by ``make handoff`` from these layouts, with the pin check passing at both levels. Not run on these layouts: the kit's stricter antenna deck, dynamic drop, and a comparison of the typical-corner views.
