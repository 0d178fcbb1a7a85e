T3: the top's global route overflows in the spine band
======================================================

T3 took the placed top of run T2 through the clock tree and into global routing on the planned floorplan (100 um band, centre column 1,115.04 um), with the routed views of the group.

The clock tree met its budget. The four group pins get the clock 1.20 to 1.23 ns after the pin, against the 2.6 ns share, and the top's registers arrive 2.50 to 2.63 ns after it, which balances them against the groups' own 1.4 ns. The SRAM clocks landed 1.01 to 1.05 ns early, and hold buffers took 0.66% of the top's cell area. After the tree, setup slack was +0.38 ns and hold +0.24 ns (slow) and +0.10 ns (fast), as estimated by the layout tools, not by the sign-off command.

Global routing failed:

::

    GRT-0116 overflow 85,442, 8.6% of the die over capacity, all horizontal, in the spine band

About 2,085 nets crossed into the centre region, against the plan's estimate of about 130 at the busiest cut, and ``u_meas_ram`` sat partly in the band at the centre. Trial floorplans in a scratch area routed with no violations once the band was 180 um or more and the centre column at least 1,070 um wide (setup +0.44 ns and hold +0.08 ns with the layout tools' timing, die 6168 x 1293 um). The finding reopens review item R2, and the band height is being changed in the flow (run T4).
