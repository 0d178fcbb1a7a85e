R1: release 1.0
===============

Release 1.0 is commit 36adf56. A fresh clone of that commit, with an empty build folder and in a place where the locked limits can be compared, ran the three release steps one after the other on 8 threads. Every step passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both levels from synthesis to GDS and views, the sign-off command on ``trk_group`` and then ``madoc_trk``, and the project's checks
     - every step passed
     - 48.6 min
   * - ``make handoff``
     - every view written, pin check passed
     - 1.1 min
   * - ``signoff run signoff/trk_group.toml --release``
     - SIGNOFF PASS
     - 13.5 min
   * - ``signoff run signoff/madoc_trk.toml --release``
     - SIGNOFF PASS
     - 19.7 min

::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS madoc_trk: 31 passed; not applicable: frozen, rebuilt, faults
    PASS clock targets (slow, func)
    PASS flat timing
    PASS view timing: no view reads more than 0.020 ns better than flat timing where the flat slack is under 0.500 ns
    PASS level targets of trk_group
    PASS level targets of madoc_trk
    RESET PASS: 3 runs
    SCAN PASS: 4 chains, 4644 shifts: build/group/final/trk_group.v
    SCAN PASS: 20 chains, 6462 shifts: build/top/final/madoc_trk.v
    PASS pins trk_group: 0 differences
    PASS pins madoc_trk: 0 differences

The lines above are those of ``make signoff`` and ``make handoff``, and the two release runs ended on the same verdicts. In every sign-off run of R1 the ``lock`` check compared the locked limits and passed, and the ``record`` check found every figure equal to ``runs/signoff.csv``, so the layouts are those of runs G7 and T7: setup +0.985 ns and hold +0.095 ns in the group, setup +1.036 ns and hold +0.069 ns at the top, 38.35 mW and 188.77 mW. The release bars count only each level's own testbench. Mutants there are 26 of 30 and 19 of 20 in ``trk_group`` and 30 of 30 and 18 of 20 in ``madoc_trk``, and coverage is unchanged. The kit's extra DRC rules were not run, since the sign-off command leaves them out of a release above 10,000 cells.

``make handoff`` wrote, for ``madoc_trk``: GDS, DEF, LEF, netlist with and without supplies, Liberty for each of ``func`` and ``scan_shift`` at the slow, typical and fast corners, SPEF at those three corners, SDC for both modes and the scan description. For ``trk_group``: the same, with one Liberty view for each corner.

Not run in R1: the kit's stricter antenna deck, a dynamic drop analysis, the typical-corner view comparison and the partition's own bench, which the release bars do not count (it ran in the ``mutants`` check of ``make signoff``).
