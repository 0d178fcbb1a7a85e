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
