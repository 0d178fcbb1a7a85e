T5 and T6: the top closes
=========================

Run T4 left the top with four classes of sign-off miss. Each was traced to its cause, and every fix went into one rebuild of the top (T5), together with the frozen RTL (carrier phase rotation in the loop engine) and the larger group of run G6. T5's whole sign-off run failed only on the pending row that waited for its record. Flat timing of both levels then found a hold miss at the groups' scan inputs, fixed in T6.

Causes and fixes
----------------

Scan shift hold (-0.976 ns, 16 endpoints at the FIFO write-pointer synchronizer). In ``scan_shift`` scan_clk clocks every register, so the FIFO's Gray pointers (samp_clk tree, short) and the synchronizer's first stage (core_clk tree, long) form a timed path. The flow repaired hold only in ``func``, whose constraints exclude that crossing. A stage after the clock tree (``flow/shift_hold.tcl``) and an ECO stage after routing (``flow/shift_eco.tcl``) now read the scan shift constraints and repair hold. The ECO stage repairs within an incremental global route, removes the wires of every net whose pins changed or moved, and routes them again. Both leave the forwarded ``s_axi_aclk`` alone, because with two corners loaded its fast-corner latency is taken from the slow corner. The routed ECO adds about a thousand small buffers, most of them on scan chain links whose hold slack lay under the 0.1 ns margin.

Port register skew in scan shift (1.46 ns against 1.2 ns). Once both trees run on scan_clk, the sample FIFO's port registers arrived 1.46 ns before the mean of all port registers. The clock tree stage now puts delay cells at the root of the samp_clk tree until its registers' mean arrival is within 0.3 ns of core_clk's (two cells, 1.575 to 2.637 ns).

SRAM pin slew and capacitance (75 and 32 misses). The platform's copy of the single-port SRAM view gives the outputs' capacitance limit as ``6.4e-14`` in a library whose unit is the picofarad, so repair read a limit of zero and left those pins. The flow now reads the kit's views. The slew misses were tie-offs and outputs of the outer SRAM of each stack, driven across a 40 um pin channel in which the two 20 um halos left no row. The channel is now 80 um, with 40 um of rows.

Port budget of chain 16. ``scan_in[16]`` and ``scan_out[16]`` were set against samp_clk at its pin, while the limits count from the mean arrival. They now use the mean arrival.

Three AXI write-data inputs had no port buffer (``buffer_ports`` passed over them). Inputs with a single load that is not a buffer now get one at placement.

Groups' scan inputs (T6). Flat timing of the T5 layouts failed ``func`` hold at the fast corner by 0.019 ns at the first flop of four group chains, which the top feeds straight from its ``scan_in`` ports with a minimum input delay of 0. Timing the group by its Liberty view, the top read +0.12 ns there, so the view is about 0.14 ns optimistic at these pins. Each partition ``scan_in`` pin now gets a delay cell at placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
     - T6
   * - die (um)
     - 6532.32 x 1292.76
     - 6706.08 x 1338.12
     - 6706.08 x 1338.12
   * - setup slack, func, slow (ns)
     - +0.55
     - +0.773
     - +1.208
   * - hold slack, func, fast (ns)
     - +0.07
     - +0.112
     - +0.110
   * - hold slack, scan_shift, worst corner (ns)
     - -0.976
     - +0.030
     - +0.040
   * - slew and capacitance misses
     - 75 and 32
     - 0
     - 0
   * - port register skew, scan_shift, slow (ns)
     - passed
     - 0.349 (port_skew_ns)
     - 0.414 (port_skew_ns)
   * - global route overflow
     - 5 edges
     - 0
     - 0
   * - flat hold, func, fast (ns)
     - +0.007
     - -0.019
     - +0.096
   * - standard cell area (um2)
     - 650,192
     - 685,090
     - 681,037
   * - sign-off
     - FAIL (slack, electrical, sdc, structure)
     - FAIL (record only)
     - PASS

Lines from the reports
----------------------

Run T6 (``build/signoff/top_t6``, written to ``runs/signoff.csv`` with ``--record``), after run G6 of the group:

::

    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        45 of 45 items passed, 188 s
    PASS  clocks       16 of 16 items passed, 357 s
    PASS  sdc          22 of 22 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  lvs          12 of 12 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1247 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS madoc_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on runs G6 and T6:

::

    func       fast   hold      0.096    0.000          0  u_group0/g_engine[0].u_engine.state0[571]$_DFF_P_/SCD
    scan_shift fast   hold      0.009    0.000          0  s_axi_aclk
    PASS flat timing
    insertion delay 2.796 ns, limit 5.1 ns: pass
    skew over 30436 registers 0.287 ns, limit 0.7 ns, mean arrival 2.646 ns: pass
    offsets within 0.25 ns of plan and at most 1.5 ns
    hold buffers       1.20%    8.0%  984 cells, 8139 of 681037 um2 of standard cells
    IR drop           0.045%    1.5%  worst rail, build/signoff/top_t6/report.json
    SCAN PASS: 20 chains, 6462 shifts: build/top/final/madoc_trk.v
    RESET PASS: 3 runs

The top's global route ends with no overflow. Its congestion report names one gcell edge filled to capacity, at (2980.8, 338.4) um in the centre column beside ``u_loop_ram``, and none in the spine band.

The sign-off command does not see antenna faults across a group's edge, since the group's abstract carries no antenna values. The kit's antenna deck, edited so that a diode protects a gate only where the metal up to the layer being judged already joins them, was run once by hand on the T6 GDS with KLayout: it reported no marker in any rule, in 39 minutes. That run is not one of the project's checks, and it was not seen failing on a bad input.

Not checked here: timing of the block at the chip's own clock insertion.
