R2: release 1.0 rebuilt on a new build machine
==============================================

The build machine was replaced after R1 by one of the same kind on Debian 13, with 15 cores. The synthesis, layout, simulation and equivalence tools and the sign-off command (1.6d) are at the versions in ``tools/README.rst``. Nothing was carried over: the build folder started empty, and every result below was rebuilt from commit fdb585c, which differs from the release commit 36adf56 only in the README and the run records.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, 8 threads
     - every step passed
     - 27.8 min
   * - ``make handoff``
     - every view written, pin check passed
     - 0.7 min
   * - ``signoff run signoff/trk_group.toml --release -j 8``
     - SIGNOFF PASS
     - 6.5 min
   * - ``signoff run signoff/madoc_trk.toml --release -j 8``
     - SIGNOFF PASS
     - 10.9 min
   * - ``.ci/run`` in a fresh clone with an empty HOME, on 7 other cores at the same time
     - 12 steps passed
     - 8.3 min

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
    test: 12 passed, 0 failed

The ``record`` check of all four sign-off runs found every figure equal to ``runs/signoff.csv``, so the rebuilt layouts are those of runs G7 and T7 (setup +0.985 ns and +1.036 ns, hold +0.095 ns and +0.069 ns, 38.35 mW and 188.77 mW). The release survivors are those of R1: ``trk_group`` 17, 20, 22 and 24 (general) and 93 (control), ``madoc_trk`` 94 and 107 (control).

Each timing view is written in a session of its own with only its corner loaded. The views of R2 were read for that. At the smallest slew and load, the clock-to-output arc of ``ev_valid`` in the group's views starts at 1.762 ns (slow), 1.116 ns (typical) and 0.753 ns (fast), and that of ``acq_ready`` in the top's ``func`` views at 3.763, 2.362 and 1.565 ns. No view that was read carries another corner's delays.

The kit's antenna deck was then run by hand in its stricter form on both GDS files of R2, in KLayout on one core each. That form is made at run time from the kit's deck, outside the repository: the diode flag is never set, and a net's ratio at a layer counts as zero only where a diode of more than 0.16 um2 is joined at or below that layer, so that a diode reached only through a higher metal protects nothing. Neither level gave a marker:

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
     - Time
   * - ``trk_group`` (G7 layout)
     - 0
     - 5.9 min
   * - ``madoc_trk`` with its four groups (T7 layout)
     - 0
     - 20.3 min, 3.9 GB

The stricter form was seen to fail on ``tests/cases/antenna_strict/make_gds.py``, which writes two gates of 0.13 um2 under a Metal2 plate of 100 um2, one without a diode and one with a diode that joins the net only on Metal3. The kit's deck marked only the first (6 markers, Ant.b_Metal2 to Ant.b_TopMetal2), and the stricter form marked both (12 markers). This run is not one of the project's checks, and no make target runs it.

Not run in R2: a dynamic drop analysis and the typical-corner view comparison.
