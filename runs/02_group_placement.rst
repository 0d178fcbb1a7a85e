G1 to G3: first placements of trk_group
=======================================

G1 placed the first RTL (three engines) on a core sized at 52% utilization. Worst setup slack was -1.96 ns with a TNS of -62.63 ns. The failing paths ran through the dump store's record mux, where plain placement had left long wires on weak gates:

::

    nand4_1 output slew 1.9 ns on the dump record select

The placement stage was changed to timing-driven global placement with an incremental pass, which gave +0.51 ns.

G2 placed the two-engine RTL. One ``xor2_1`` drove 0.13 pF and left -0.22 ns. The stage now repairs setup and runs a second detailed placement, which gave +1.17 ns.

G3 reads the flow platform's LEF and Liberty views first, as sign-off does, and the kit's only where the platform has none (the two-port SRAM). It was placed on a core of 1204.32 x 1065.96 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
   * - G1
     - 22,938
     - -1.96
     - -62.63
     - +0.23
     - 54.0%
   * - G2
     - 15,777
     - +1.17
     - 0
     - +0.25
     - 54.0%
   * - G3
     - 15,915 (19,102 placed)
     - +1.48
     - 0
     - +0.33
     - 53.9%

Hold is read with ideal clocks, so it says little until the clock tree exists. The four chains hold 1,505 flops each. The equivalence check proved the placed, scan-stitched netlist of G3 equal to the RTL.
