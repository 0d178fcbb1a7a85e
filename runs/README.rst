Runs
====

Every run that decided something has a record beside this table. Slacks are at the slow corner with OCV and the specified uncertainty, after the stage named. Hold is read with ideal clocks until the clock tree exists. Overflow is the placer's final density overflow until a global route exists. Area is standard cells and macros in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - both
     - synthesis
     - -0.46
     -
     -
     -
     -
     - 755,436 (group, three engines)
     - ``01_engines.rst``
   * - G1
     - trk_group
     - placement
     - -1.96
     - -62.63
     - +0.23
     - 0.099
     -
     - 755,436
     - ``02_group_placement.rst``
   * - G2
     - trk_group
     - placement
     - +1.17
     - 0
     - +0.25
     - 0.099
     -
     - 579,841
     - ``02_group_placement.rst``
   * - G3
     - trk_group
     - placement
     - +1.48
     - 0
     - +0.33
     - 0.0997
     -
     - 688,534 placed
     - ``02_group_placement.rst``
   * - T0
     - madoc_trk
     - synthesis
     - -2.07
     -
     -
     -
     -
     - 26,190 cells
     - ``03_top_synthesis.rst``
   * - T1
     - madoc_trk
     - placement
     - -3.56
     - -17.74
     - -0.05
     - 0.099
     -
     - 25,937 cells
     - ``04_top_placement.rst``
   * - T2
     - madoc_trk
     - placement
     - +0.31
     - 0
     - -0.05
     - 0.099
     -
     - 26,906 cells
     - ``04_top_placement.rst``
   * - G4
     - trk_group
     - routed, GDS, sign-off
     - +1.25
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 521,052 cells, 20,817 placed
     - ``05_group_routed.rst``
   * - T3
     - madoc_trk
     - clock tree, global route failed
     - +0.38
     -
     - +0.10 (fast)
     - 85,442
     -
     -
     - ``06_top_band_overflow.rst``
   * - G5
     - trk_group
     - sign-off PASS
     - +1.25
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 521,052 cells, 20,817 placed
     - ``07_group_signoff_pass.rst``
   * - T4
     - madoc_trk
     - routed, GDS, sign-off FAIL
     - +0.55
     - 0
     - +0.07 (fast)
     - 5
     - 0
     - 650,192 std cells
     - ``08_top_routed.rst``
   * - G6
     - trk_group
     - sign-off PASS, core at 48%
     - +1.29
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 520,230 cells, 20,725 placed
     - ``09_group_resized.rst``
   * - T5
     - madoc_trk
     - routed, GDS, sign-off FAIL (record only)
     - +0.77
     - 0
     - +0.030 (scan_shift, fast)
     - 0
     - 0
     - 685,090 std cells
     - ``10_top_closed.rst``
   * - T6
     - madoc_trk
     - sign-off PASS
     - +1.21
     - 0
     - +0.040 (scan_shift, fast)
     - 0
     - 0
     - 681,037 std cells
     - ``10_top_closed.rst``
   * - C1
     - both
     - ``make signoff`` from a clean checkout, PASS
     - +1.21
     - 0
     - +0.040
     - 0
     - 0
     - as G6 and T6
     - ``11_clean_signoff.rst``
   * - M1
     - both
     - bench, coverage and mutation checks
     -
     -
     -
     -
     -
     -
     - ``12_mutants.rst``
   * - G7
     - trk_group
     - sign-off PASS, outline set, decap, views from sign-off's extraction
     - +0.985
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 520,871 cells, 20,821 placed
     - ``18_hand_off_rebuild.rst``, ``13_frozen_outline.rst``, ``14_decap.rst``, ``15_antenna_values.rst``, ``16_timing_views.rst``, ``17_hold_cells.rst``
   * - T7
     - madoc_trk
     - sign-off PASS, outline set, decap, antenna-valued group abstract
     - +1.04
     - 0
     - +0.069 (func, fast)
     - 0
     - 0
     - 679,068 std cells, 36,022 placed
     - ``18_hand_off_rebuild.rst``
   * - R1
     - both
     - release 1.0 from a clean checkout of 36adf56: ``make signoff``, ``make handoff``, ``--release`` at both levels, PASS
     - +0.985
     - 0
     - +0.069
     - 0
     - 0
     - as G7 and T7
     - ``19_release_1_0.rst``
   * - R2
     - both
     - release 1.0 rebuilt from an empty build folder on a new build machine at fdb585c: ``make signoff``, ``make handoff``, ``--release`` at both levels and CI, PASS
     - +0.985
     - 0
     - +0.069
     - 0
     - 0
     - as G7 and T7
     - ``20_release_rebuild.rst``
   * - E1
     - madoc_trk
     - release 1.1: functional ECO on T7's routed database, routed, filled and signed off as ``madoc_trk_eco1``
     - +1.002
     - 0
     - +0.069
     - 0
     - 0
     - 682,820 cells, 386 added and 34 removed
     - ``21_eco1.rst``
   * - G8
     - trk_group
     - release 1.2: 38 spare clusters on G7's routed database, routed, filled and signed off as ``trk_group_eco2``
     - +0.980
     - 0
     - +0.095
     - 0
     - 0
     - 532,316 cells (11,445 in spares) and 189,447 macros, 684 added
     - ``22_release_1_2.rst``
   * - T8
     - madoc_trk
     - release 1.2: 101 spare clusters and the running registers on scan, on E1's routed database, signed off as ``madoc_trk_eco2``
     - +0.958
     - 0
     - +0.067
     - 0
     - 0
     - 713,589 cells (30,420 in spares), 1,818 added and 24 resized
     - ``22_release_1_2.rst``
   * - T9
     - madoc_trk
     - release 1.3: the late flags in metal and vias from 8 spare gates on T8's routed top, signed off as ``madoc_trk_eco3``
     - +0.943
     - 0
     - +0.067
     - 0
     - 0
     - 713,589 cells (30,420 in spares, 8 of them used), none added, removed, moved or resized
     - ``23_release_1_3.rst``
   * - G9
     - trk_group
     - release 1.4: clock gates on holding registers, leaves for 200 ps, chains at final places, signed off as ``trk_group_lp`` (FAIL on the power goal, 36.35 against 36.3 mW)
     - +0.799
     - 0
     - +0.104
     - 0
     - 0
     - 522,242 (13,252 in spares)
     - ``24_release_1_4.rst``
   * - T10
     - madoc_trk
     - release 1.4 with G9, signed off as ``madoc_trk_lp`` (FAIL on the cell-area and placed-cell goals and on the level check)
     - +0.654
     - 0
     - +0.088
     - 0
     - 0
     - 676,439 (33,131 in spares)
     - ``24_release_1_4.rst``
   * - G10
     - trk_group
     - release 1.4, second build: leaves of twelve within 150 um, clusters chosen to cover the placed cells (40), signed off as ``trk_group_lp`` (PASS, 35.556 mW)
     - +0.866
     - 0
     - +0.095
     - 0
     - 0
     - 517,583 (12,048 in spares)
     - ``24_release_1_4.rst``
   * - T11
     - madoc_trk
     - release 1.4 with G10, chains leaf by leaf at the top, signed off as ``madoc_trk_lp`` (FAIL: a scan_out buffer that also drove SRAM write data moved onto another register, and a copied clock multiplexer past the samp_clk alignment)
     - +0.589
     - 0
     - +0.078
     - 0
     - 0
     - 657,600
     - ``24_release_1_4.rst``
   * - G11
     - trk_group
     - release 1.4 as G10 with redundant cluster sites dropped (38), signed off as ``trk_group_lp`` (PASS, 35.556 mW)
     - +0.866
     - 0
     - +0.095
     - 0
     - 0
     - 516,981 (11,445 in spares)
     - ``24_release_1_4.rst``
   * - T12
     - madoc_trk
     - release 1.4 with G11: chain ends fixed, clock multiplexers kept single, leaves of twelve within 150 um, repair aiming at +0.3 ns, signed off as ``madoc_trk_lp`` (PASS, 160.76 mW)
     - +0.596
     - 0
     - +0.063
     - 0
     - 0
     - 652,279 (25,902 in spares)
     - ``24_release_1_4.rst``
   * - G12
     - trk_group
     - release 1.5 after review, on release 1.4's flow: tree balanced to 75 ps with larger cells (FAIL on the power goal, 36.792 mW)
     - +0.839
     - 0
     - +0.109
     - 0
     - 0
     - 523,280
     - ``25_release_1_5.rst``
   * - T13
     - madoc_trk
     - release 1.5 on G13, repair aiming at +0.2 ns (FAIL on cell area, 662,170 um2, and two pins over the slew limit)
     - +0.946
     - 0
     - +0.090
     - 0
     - 0
     - 662,170
     - ``25_release_1_5.rst``
   * - G16
     - trk_group
     - release 1.5 with the tree's skew limit at 0.3 ns (as G13), signed off as ``trk_group_lp`` (PASS, 35.626 mW)
     - +1.174
     - 0
     - +0.089
     - 0
     - 0
     - 521,130 (12,048 in spares)
     - ``25_release_1_5.rst``
   * - T15
     - madoc_trk
     - release 1.5 with G16: slack above +0.6 ns given back as smaller cells, slew, setup and clock leaves repaired on the extracted routes, signed off as ``madoc_trk_lp`` (PASS, 161.07 mW)
     - +0.297
     - 0
     - +0.090
     - 0
     - 0
     - 656,410 (25,902 in spares)
     - ``25_release_1_5.rst``
   * - G17
     - trk_group
     - release 1.6: G16's layout with release 1.6's bench, signed off as ``trk_group_lp`` (PASS, 35.626 mW)
     - +1.174
     - 0
     - +0.089
     - 0
     - 0
     - 521,130 (12,048 in spares)
     - ``26_release_1_6.rst``
   * - T16
     - madoc_trk
     - release 1.6 with G17: the top laid out again from the 1.6 synthesis by T15's flow, signed off as ``madoc_trk_lp`` (PASS, 161.16 mW)
     - +0.262
     - 0
     - +0.056
     - 0
     - 0
     - 654,507 (24,698 in spares)
     - ``26_release_1_6.rst``
   * - G18
     - trk_group
     - release 1.7: G16's layout with release 1.7's bench, signed off as ``trk_group_lp`` with ``--release`` (PASS, 35.626 mW)
     - +1.174
     - 0
     - +0.089
     - 0
     - 0
     - 521,130 (12,048 in spares)
     - ``27_release_1_7.rst``
   * - T17
     - madoc_trk
     - release 1.7 with G18: the top laid out again from the 1.7 synthesis by T15's flow, signed off as ``madoc_trk_lp`` (PASS, 160.99 mW)
     - +0.413
     - 0
     - +0.076
     - 0
     - 0
     - 655,944 (26,204 in spares)
     - ``27_release_1_7.rst``
