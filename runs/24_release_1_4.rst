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

G10, G11, T11 and T12: second and third builds
----------------------------------------------

G9 missed its power goal by 0.05 mW and T10 its cell-area and placed-cell goals by 16,439 um2 and 413 cells. The estimate's goals stand. The causes were read from G9's and T10's databases and from the plan's tables before anything changed, and each change below came from that reading.

Analysis:

* Downsizing on paths with slack (power recovery of the timing repair, all paths) on the tree-stage databases of G9 and T10 took 201 um2 out of the partition with no change in its power, and 2,239 um2 out of the top while its worst setup slack fell from +0.51 to +0.19 ns at that stage. It was not taken: the cells are near their smallest already.
* The partition's tree (7.18 mW in G9) depends on how many registers a leaf takes. Tree stages on G9's placement, compared by the clock cells' power at the slow corner with placement parasitics and default activity:

  .. list-table::
     :header-rows: 1

     * - Registers a leaf, span
       - Clock cells
       - Clock cells' power (mW)
       - Register arrivals (ns)
     * - 8 within 100 um (G9)
       - 1,084
       - 6.53
       - 1.470 to 1.554
     * - 10 within 100 um
       - 1,080
       - 6.54
       - 1.509 to 1.617
     * - 12 within 80 um
       - 1,232
       - 6.00
       - 1.477 to 1.620
     * - 12 within 100 um
       - 1,127
       - 6.32
       - 1.634 to 1.727
     * - 12 within 150 um
       - 973
       - 5.81
       - 1.421 to 1.599
     * - 16 within 100 um
       - 1,138
       - 6.40
       - 1.714 to 1.803
     * - 16 within 200 um
       - 1,027
       - 6.51
       - 1.470 to 1.556
     * - 20 within 150 um
       - 1,033
       - 6.28
       - 1.601 to 1.688

* At the top, T10's spare lattice at a radius of 150 um placed 110 clusters (33,131 um2), over empty rows too. A greedy cover of T10's placed cells at 170 um took 73 sites.
* T10's hold cells (1,623) were read at global routing of its own database: of the 148 register inputs under the 0.1 ns margin there, the scan inputs all lay on links between two leaves (72, none within a leaf), and almost all ends met hold by 0.05 to 0.1 ns. On a later build the ends under the margin at that stage were the loop engine's SRAM inputs (166 write-data and 10 address pins), where the SRAMs' hold time is 0.36 ns at the fast corner and their clock leads the registers by only 0.22 ns there. That is where the plan's margin of 0.1 ns comes from, so it stays.
* The 1,390 ties added at the top hold the reset pins of the loop engine's 4,031 registers without a reset high, eight pins to a tie: the kit has no scan flip-flop without a reset, and the libraries' fanout limit is eight. The scan enable takes 1,102 buffers and inverters at that limit for 6,454 pins. Both stay.

Builds and runs, in order:

* Second build (commit e6b8d5c): the partition's leaves twelve within 150 um and clusters chosen to cover the placed cells (``--cover``, 170 um, a site with room preferred at 70% of the best reach). The partition took 40 clusters and its spare check passed at 192.4 um. At the top the cover took 77 clusters, but a cluster at a site short of fill spread 65.8 um and the spare check failed at 203.8 um; sites short of fill now count only the cells within 100 um (``--spread 70``, 80 clusters, 187.7 um). The top's chains taken leaf by leaf cut the links between leaves from 4,378 to 1,295 and the hold cells from 1,668 to 849, leaving 31,311 placed cells and 657,597 um2.
* Run G10 (``signoff run signoff/trk_group_lp.toml --record``) gave SIGNOFF PASS: 35.556 mW, 517,583 um2, 20,140 placed cells, setup +0.866 ns, hold +0.095 ns.
* Run T11 (``--record``) on that top gave SIGNOFF FAIL on gatesim, equiv, rtl and clocks, with every goal met (161.06 mW, 657,600 um2, setup +0.589 ns). Both faults were the flow's. (1) The placement stage walks the chains again at the final places and reconnects each chain's scan_out path to the new last register. It followed the buffers back from the port, and one of them, put in by repair, also drove both coefficient SRAMs' ``A_DIN[5]``: that buffer went onto ``coef_ram_write_data[0]``, and five bench runs of the gate-level check failed. The walk now stops at a buffer that drives anything besides the path to the port, and reconnects the path below it; the tree stage's leaf order does the same. (2) The tree builder copied ``u_samp_clock_mux`` to drive part of the samp_clk tree, and the copy fed ``u_sample_fifo.drop_gray[1]`` and its neighbours ahead of the three delay cells that align samp_clk with core_clk: 1.56 ns from the mean arrival of the sample port registers against 0.75 ns, and 1.44 ns against 1.2 ns in scan shift. Both clock multiplexers are now kept as they stand while the tree is built. Neither fault reached the partition, whose stages took the same path and whose files stayed equal byte for byte through the rebuild.
* Dropping redundant cover sites changed the partition's spares (38 clusters), so the partition was run again (G11, below).
* Third build of the top, first with the leaves of twelve within 150 um: the tree came in 0.5 ns earlier, the clock cells fell from 1,817 to about 1,400 and the cell area to 649,637 um2, but a loop-engine path (``u_loop_engine.step[1]`` to ``u_multiplier.operand_a[15]``, through an ``sg13g2_a22oi_1`` driving 0.12 pF with a 1.53 ns edge) ended the flow at +0.10 ns, since repair aimed at +0.05 ns. Sign-off had read T11's setup 0.14 ns below the flow's own figure. Repair aiming at +0.5 ns put 1,578 buffers into the tree stage for 41 ends and left 355 routing faults over the coefficient SRAMs; aiming at +0.3 ns routed clean with +0.69 ns at the end of the flow (run T12).
* Run G11 (``--record``) on the partition with 38 clusters gave SIGNOFF PASS, and run T12 (``--record``) on the third build of the top gave SIGNOFF PASS with 31 checks passed, the level check reading G11.

.. list-table:: Result against the estimate
   :header-rows: 1

   * - Figure
     - Estimate, partition
     - G11
     - Estimate, top
     - T12
   * - Power (mW)
     - 36.2
     - 35.556
     - 168.1
     - 160.763
   * - Clock tree and gates (mW)
     - 6.85
     - 6.40
     - 7.8
     - 5.83
   * - Synthesized cells
     - 15,516
     - 15,514
     - 21,752
     - 21,916
   * - Placed cells, spares apart
     - 19,650
     - 19,420
     - 30,000
     - 29,706
   * - Placed cells with spares
     - 20,350
     - 20,104
     - 31,800
     - 31,254
   * - Cell area (um2)
     - 526,000
     - 516,981
     - 658,000
     - 652,279
   * - Setup slack (ns)
     - +0.5
     - +0.866
     - +0.5
     - +0.596
   * - Hold slack (ns)
     -
     - +0.095
     -
     - +0.063

G11's mutation check caught 28 of 30 (survivors 22 and 24, as in release 1.0) and 19 of 20 control mutants (survivor 109, which holds ``u_dump_store.write_collision`` at 0: the dump store lets a drain write wait while the read port addresses the same word, and no bench run reads a dump word in the cycle that the drain writes it; the locked bench cannot take such a case in this release). T12's caught 29 of 30 (survivor 20, the scan clock held high at ``u_samp_clock_mux``'s scan input, which only scan mode uses and the bench does not run) and 19 of 20 (survivor 94, ``u_host.write_execute`` held at 1, as in release 1.3). The bench's runs took 56 s in G11 and 61 s in T12 against the 40 s that the sign-off's help asks for.

Checks on G11 and T12 in the working build:

.. code-block:: text

   mode       corner check     slack      tns violations  worst endpoint
   func       slow   setup     0.596    0.000          0  u_loop_engine.u_multiplier.operand_a[13]$_DFF_P_/D
   func       slow   hold      0.311    0.000          0  s_axi_awready
   func       fast   hold      0.063    0.000          0  u_acq_link.beat[13]$_DFF_PP0_/D
   scan_shift fast   hold      0.039    0.000          0  s_axi_aclk
   insertion delay 3.037 ns, limit 5.1 ns: pass
   skew over 30460 registers 0.432 ns, limit 0.7 ns, mean arrival 2.782 ns: pass
   scheduled offsets of the SRAMs: -0.970 to -1.058 ns against -1.0 ns, within 0.25 ns
   PASS view timing: no view reads more than 0.020 ns better than flat timing where the flat slack is under 0.500 ns
   trk_group  hold buffers 0.01% (10), utilization 50.70% with spares, limit 52%
   madoc_trk  hold buffers 1.28% (810, 7,987 um2), channels 30.00 um

``make targets-lp`` passed as above; the scan shift simulation passed through the partition's 4 chains (4,644 shifts) and the top's 20 (6,486 shifts); both spare checks passed (farthest cell 192.4 um and 189.1 um from a complete cluster, tie fanout at most 7); ``make chain-links-lp`` passed; and the mask list is as for G9 and T10 (every layer but TopVia2 and TopMetal2 changes against release 1.3). The chains of the top:

.. code-block:: text

   level       chain  flops  longest link um  bound um
   trk_group       1   1505            148.9     333.6
   madoc_trk      16     93           2720.3    2790.2
   madoc_trk      17   2119           2620.8    2961.1
   madoc_trk      18   2119            712.7     792.5
   madoc_trk      19   2119            257.8     875.0

With the top's chains taken leaf by leaf, every link of this layout still lies within the bound that the band walk sets (the check above). On G11 and T12, ``make handoff`` passed (12.7 min, 48 hand-off SDC files, every pin equal in name, direction, layers and shapes to release 1.0's partition and release 1.3's top; the antenna values that changed are in ``24_release_1_4_antenna.txt``), and ``signoff run --release`` gave SIGNOFF PASS on ``trk_group_lp`` (31 passed, ``record`` equal, folder ``build/signoff/trk_group_lp_release``) and on ``madoc_trk_lp`` (32 passed, ``record`` equal, ``build/signoff/madoc_trk_lp_release``). ``make signoff`` from a clean checkout with all eight configurations was not run. A fresh clone of 083a711 with an empty build folder rebuilt both 1.4 levels with ``make final-lp-top views-lp-top`` in 12.7 min, with the layouts of releases 1.0 to 1.3 that release 1.4 takes its pins from: the DEF, LEF and routed netlist of both 1.4 levels, release 1.3's top DEF and release 1.0's partition DEF equal the working build's byte for byte, and the GDS files differ only in the date stamps of their library and structure headers. CI passed 17 of 17 steps in 23.4 min on four cores from a fresh clone of e6b8d5c with an empty HOME, beside a sign-off run on ten threads (bench_top 836 s, bench_group 388 s, place_top 218 s); d695b27 changed the placement stage of release 1.4, which CI runs, so CI was run again: 17 of 17 steps in 23.3 min from a fresh clone of d6efbb0, beside the ``--release`` run of ``madoc_trk_lp`` on ten threads.
