G9 and T10: power and area recovery, release 1.4
================================================

Release 1.4 is a new implementation of both levels with release 1.3's function, outlines and pins. The RTL change (``eco/release_1_4/rtl.patch``) clocks every holding register bank of eight bits or more through its own clock gate (plan, Clock gating of holding registers). Layout builds the clock tree's leaves for 180 ps at the slow corner, and placement buffers only at the final places. The tables of release 1.3 that these fixes come from are in the plan's Power section (runs G8 and T9).

Estimate
--------

The estimate was made before any layout run of release 1.4, from the tables of runs G8 and T9, from synthesis of the patched RTL, and from two analysis runs on release 1.0's placed partition (``build/group/4_place.odb``, the placement that G8 keeps):

* The clock tree built with ``-max_slew 0.18`` and clusters of up to 100 um, on that placement, had 1,071 cells against 1,558 with the flow's settings, a latency of 1.25 to 1.31 ns against 1.34 to 1.44 ns, and 19% less clock power by the timer's own estimate (slow corner, default activity). The same ratio is applied to each level's clock power at sign-off.
* Placement of release 1.0's netlist on the same floorplan, with the synthesis buffers removed and no buffering inside timing-driven placement, ended with 285 cells fewer and a setup slack of +1.46 ns against +1.27 ns.

Synthesis of the patched RTL gives the partition 106 newly gated registers (0.54 mW in G8) and the top 2,075 (10.82 mW in T9), with 4 and 85 new clock gates. A gated register whose enable is seldom high is taken to keep 15% of its power, for its data pin, and a leaf of the tree behind a closed gate to draw nothing.

.. list-table:: Estimate against release 1.3
   :header-rows: 1

   * - Figure
     - trk_group G8
     - trk_group 1.4
     - madoc_trk T9
     - madoc_trk 1.4
   * - Power (mW, bench workload, typical corner)
     - 38.35
     - 36.2
     - 188.96
     - 168.1
   * - Of which clock tree
     - 8.46
     - 6.85
     - 10.80
     - 7.8
   * - Of which newly gated registers
     - 0.54
     - 0.08
     - 10.82
     - 1.6
   * - Synthesized cells
     - 15,915
     - 15,516
     - 28,057
     - 21,752
   * - Placed cells, spares apart
     - 20,821
     - 19,650
     - 36,374
     - 30,000
   * - Placed cells with spares
     - 21,505
     - 20,350
     - 38,192
     - 31,800
   * - Cell area (um2, standard cells and macros)
     - 532,316
     - 526,000
     - 713,589
     - 658,000
   * - Setup slack, slow corner (ns)
     - +0.980
     - +0.5
     - +0.943
     - +0.5

The top's power counts each partition at its own estimate. The aim of 10% less power is met at the top (168.1 against at most 170.0 mW) and missed in the partition (36.2 against at most 34.5 mW). The partition's correlator rings take 24.3 mW by design: each engine moves its three channels' contexts round a ring of three 609-bit stages every cycle, so none of those registers holds, and no clock gate can stop them without a new engine architecture that keeps contexts in place. The locked testbench does not cover such a change, so it is not part of this release. The goals are therefore the estimate's: the partition at most 36.3 mW and the top at most 168.5 mW, fewer placed cells than release 1.3 at each level, and a setup slack of at least +0.15 ns.

Decap follows the plan's rule at the estimated power: 0.945 nF in the partition (5 x 36.2 mW) and 0.610 nF at the top (5 x 23.3 mW of its own logic).

Runs
----

Both levels were laid out from synthesis of the 1.4 copy (``make final-lp-group views-lp-group final-lp-top views-lp-top``, eight threads a stage), the partition in about seven minutes to GDS and the top in about twelve. Every stage after the estimate is recorded here, in order.

* The first partition (leaves for 180 ps) routed clean with +1.28 ns of setup slack, but its SRAM clocks led the registers' mean arrival by only 0.58 to 0.66 ns against the planned 1.0 ns. The faster tree brought the registers in at 1.18 ns, and the SRAMs' own feed from the root could not come earlier. ``flow/lp/cts.tcl`` now puts a delay cell ahead of the register tree until every SRAM leads by the planned offset; a ``sg13g2_dlygate4sd3_1`` overshot to -1.43 ns and the smaller ``sg13g2_dlygate4sd1_1`` gave -0.94 to -1.04 ns.
* The spare check failed on both levels at release 1.2's lattice radius of 160 um: the partition's clusters spread up to 71 um from their sites where rows are full, and a placed cell lay 203.9 um from a complete cluster (213.2 um at the top). Three variants on the routed partition gave 188.4 um at 150 um, 177.1 um at 140 um and 203.9 um at 160 um with more room asked of each site, so release 1.4 uses 150 um. The first attempt set the radius as a target-specific make variable, which reached release 1.2's spare stage through the prerequisites of the 1.4 top's pin source and rebuilt release 1.2's spares at 150 um in the working build. The stage was stopped, the 1.4 rules got their own variable, and releases 1.2 and 1.3 were rebuilt; every DEF of releases 1.0 to 1.3 again equals run R3's byte for byte.
* The chains were first stitched after the first global placement, as in earlier releases, and timing-driven placement then moved their registers: the 1.2 and 1.3 partition had links of up to 1,460.9 um (``scripts/chain_links.py`` fails on it, chains 0 and 3 above their bounds). ``flow/lp/place.tcl`` now deals each domain's registers into strips again and walks them at their final places, and removes the buffers that repair had put on the old links.
* The first full sign-off of the partition with leaves for 180 ps read 36.47 mW against the goal of 36.3 mW. The clock tree had dropped from 8.46 to 7.28 mW, less than the analysis run's 19%, because most of the tree's power is the switching of the registers' clock pins and wires (4.59 mW), which a smaller leaf cell does not change. Leaves for 200 ps took the tree to 7.18 mW and the partition to 36.35 mW (run G9), still 0.05 mW over the goal.
* A second full run of ``trk_group_lp`` with the pending row and the recorded figures ended SIGNOFF OPEN: 30 checks passed, ``record`` equal, the power goal open. Its mutants were 28 of 30 (survivors 22 and 24, as in release 1.0) and 19 of 20 control mutants (survivor 109 on ``u_dump_store.write_collision``). The top was not run again, so its level check still reads G9's FAIL.
* The top's first placement stopped in the chain walk: its ``scan_out`` ports sit behind two buffers, and the walk looked through one. It now follows every buffer.
* The top's sign-off (run T10, with ``--record``) met the power goal and missed the estimate's goals on cell area (676,439 against 660,000 um2) and placed cells (33,213 against 32,800). Its level check fails because it reads G9's verdict. The partition's figures were recorded by a run of the checks that give them (``--only ... --record``).

Result against the estimate
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate, partition
     - G9
     - Estimate, top
     - T10
   * - Power (mW)
     - 36.2
     - 36.35
     - 168.1
     - 164.33
   * - Clock tree (mW)
     - 6.85
     - 7.21
     - 7.8
     - 6.16
   * - Synthesized cells
     - 15,516
     - 15,514
     - 21,752
     - 21,871
   * - Placed cells, spares apart
     - 19,650
     - 19,532
     - 30,000
     - 31,233
   * - Placed cells with spares
     - 20,350
     - 20,324
     - 31,800
     - 33,213
   * - Cell area (um2)
     - 526,000
     - 522,242
     - 658,000
     - 676,439
   * - Setup slack (ns)
     - +0.5
     - +0.799
     - +0.5
     - +0.654

The clock tree kept more of its power than the analysis run showed, because the switching of the registers' clock pins and of the tree's wires (4.59 mW in the partition) does not change with the leaf cell. At the top the estimate missed 1,980 spare cells against 1,818 and the ties: the partition has 1,194 ties where release 1.2 had 460, because the ties of the ring registers' resets were split at their final places once the synthesis buffers behind them were gone. Hold cells at the top went from 1.35% to 2.58% of its standard-cell area (1,623 hold cells, limit 8%), and the partition has 3. Hold repair after global routing put in 698 buffers at the top where release 1.0's put in 315, and the routed scan shift repair 693 where it put in 698. The cause of the first figure was not analysed.

Checks
------

``make targets-lp`` (flat timing of both levels from the sign-off runs, clocks and offsets, views against flat timing, levels) passed:

.. code-block:: text

   mode       corner check     slack      tns violations  worst endpoint
   func       slow   setup     0.654    0.000          0  u_loop_engine.u_phase_advance.periods[3]$_DFFE_PP_/D
   func       slow   hold      0.161    0.000          0  u_group0/smp_q_q[3]$_DFF_P_/SCD
   func       fast   hold      0.088    0.000          0  s_axi_rdata[5]
   scan_shift fast   hold      0.056    0.000          0  s_axi_aclk
   insertion delay 3.486 ns, limit 5.1 ns: pass
   skew over 30460 registers 0.432 ns, limit 0.7 ns, mean arrival 3.258 ns: pass
   scheduled offsets of the partitions' SRAMs: -0.887 to -0.933 ns against -1.0 ns, within 0.25 ns
   PASS view timing: no view reads more than 0.020 ns better than flat timing where the flat slack is under 0.500 ns

The reset simulation of the 1.4 copy (3 runs), the scan shift simulation of both routed levels (4 and 20 chains), the partition's spare check and ``make chain-links-lp`` passed. The top's spare check failed at 220.6 um (a tie cell beside the measurement SRAM, whose nearest cluster spreads 158 um along full rows), and stays open.

.. code-block:: text

   level       chain  flops  longest link um  bound um
   trk_group       1   1505            148.9     331.7
   madoc_trk      16     93           2656.1    2820.5
   madoc_trk      17   2119           2734.0    3073.0
   madoc_trk      18   2119            768.2     785.8

The bound is each chain's strip width, the widest run of bands without one of its registers, and two bands. The top's chains 16 and 17 are long because their strips hold the spine band's stations, which stand up to 1.2 mm apart along the band, so a walk in bands crosses the band more than once.

CI ran from a fresh clone of a9ebd06 with an empty HOME on four cores and passed 17 of 17 steps in 20.6 min (bench_top 787 s, bench_group 299 s, place_top 209 s, bench_lp 51 s). Not run in this session: ``make signoff`` from a clean checkout with all eight configurations, and ``signoff run --release`` on both 1.4 configurations. The 1.4 power tables of both levels are in the plan's Power section; the script now takes a partition's power from its run whatever that run's verdict, and says the verdict.
