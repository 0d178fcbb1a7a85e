C1: make signoff from a clean checkout
======================================

``make signoff`` was run in a fresh clone of commit fdc8e47, with an empty build folder. It synthesized and laid out both levels to GDS, the scan shift ECO of the top included, ran the sign-off command on ``trk_group`` and then on ``madoc_trk``, and ran the flat timing, clock and level checks, the four-state reset simulation and the scan shift simulation of the routed netlists. It took 62 minutes on 8 threads, and every step passed.

The layouts came out equal to those of runs G6 and T6: the ``record`` check of each level compared every figure with ``runs/signoff.csv`` and found them equal. The ``lock`` check had nothing to compare against in that clone's location and is N/A there. It passes in CI and in runs G6 and T6.

::

    SIGNOFF PASS trk_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS madoc_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS clock targets (slow, func)
    PASS flat timing
    PASS level targets of trk_group
    PASS level targets of madoc_trk
    RESET PASS: 3 runs
    SCAN PASS: 4 chains, 4644 shifts: build/group/final/trk_group.v
    SCAN PASS: 20 chains, 6462 shifts: build/top/final/madoc_trk.v

.. list-table::
   :header-rows: 1

   * - Figure
     - trk_group
     - madoc_trk
   * - setup slack, slow (ns)
     - +1.286
     - +1.208
   * - hold slack, worst corner and mode (ns)
     - +0.096
     - +0.040
   * - flat timing, func hold and scan_shift hold at the fast corner (ns)
     - +0.096
     - +0.009
   * - hold buffers
     - 0.02%
     - 1.20%
   * - static IR drop, worst rail
     - 0.035%
     - 0.045%
