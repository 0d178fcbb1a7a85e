G6: trk_group sized for 52% routed
==================================

Run G5 passed the sign-off command, but the project's level check failed on utilization: the routed group filled 55.35% of its core against the specification's 52%. The core had been sized at 52% of the synthesized cells with scan and the SRAMs, and the clock tree, hold buffers and repair added 6.4% to that area.

::

    utilization       55.35%   52.0%  521052 um2 of cells and 189447 um2 of macros in 1283758 um2  FAIL

The core is now sized at 48% of the synthesized area, which leaves the routed group near 51%. Nothing else in the group changed. The layout was rebuilt from the floorplan, and the whole sign-off run of ``signoff/trk_group.toml`` was repeated with ``--record`` after the top's RTL freeze (the group's bench is the top's, so the cancellation change was inside it).

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G6
   * - die (um)
     - 1224.48 x 1088.64
     - 1273.92 x 1134.00
   * - placed cells
     - 20,817
     - 20,725
   * - standard cell area (um2)
     - 521,052
     - 520,230
   * - utilization, routed
     - 55.35%
     - 50.93%
   * - setup slack, slow (ns)
     - +1.251
     - +1.286
   * - hold slack, fast (ns)
     - +0.094
     - +0.096
   * - clock latency, skew (ns)
     - 1.365, 0.135
     - 1.396, 0.133
   * - wire length (um)
     - 1,405,475
     - 1,403,828
   * - IR drop, worst rail
     - 0.052%
     - 0.035%
   * - mutants caught (general, control)
     - 87%, 90%
     - 87%, 90%

Lines from the report (``build/signoff/group_g6``) and the level check:

::

    PASS  slack        39 of 39 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1597 s
    SIGNOFF PASS trk_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    hold buffers       0.02%    8.0%  16 cells, 116 of 520230 um2 of standard cells
    utilization       50.93%   52.0%  520230 um2 of cells and 189447 um2 of macros in 1393329 um2
    IR drop           0.035%    1.5%  worst rail, build/signoff/group_g6/report.json
    PASS level targets of trk_group

With the larger group the top's die grows from 6532.32 x 1292.76 um to 6706.08 x 1338.12 um (run T5).
