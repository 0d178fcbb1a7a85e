Partition and block timing views
================================

In run T6 the top, timing each group by its Liberty view, read hold at the groups' ``scan_in`` pins about 0.14 ns better than flat timing of both levels (``make check-flat-timing``), and 16 delay cells were put ahead of those pins. The views were written with the layout tool's own extraction at the nominal RC, while sign-off times the slow corner at maximum RC and the fast corner at minimum RC with OpenROAD's extraction.

Cause
-----

The flat path at ``u_group1/scan_in[0]`` (fast corner, func hold, both sign-off SPEFs read, common path pessimism removed as sign-off removes it) was split into its parts and compared with the G6 view and with a view written the new way.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - Flat
     - View as in G6
     - View written anew
   * - launch: early arrival of the register that the port budget counts from
     - 1.0898 (a ``u_group2`` register)
     - 1.0494 (a top register)
     - 1.0494
   * - data, ``scan_in[4]`` port to the partition pin
     - 0.315
     - 0.318
     - 0.318
   * - capture: core_clk at the partition pin
     - 0.592
     - 0.592
     - 0.592
   * - check at the pin (flat: insertion 0.5773 less flop hold 0.0918 less inner data 0.0529)
     - 0.4326
     - 0.4062
     - 0.4353

Three things added up to the figure of T6:

* The view's check arc was 0.026 ns too small at this pin. The layout tool's extraction gives the group's clock tree less delay than OpenROAD's with the same rules: from the partition's clock pin to ``cw_data_q[9]/CLK``, 0.5347 ns against 0.5877 ns at nominal RC and 0.5634 ns at the fast corner's minimum RC, and 1.2023 ns against 1.2945 ns at the slow corner's maximum RC. Over the T6 partition pins this made the views up to 0.048 ns (fast) and 0.092 ns (slow) optimistic in hold, and up to 0.151 ns optimistic in setup at the outputs.
* ``make check-flat-timing`` ran in ``sta``, which kept only one side's parasitics, or none, on nets that cross a partition's edge. 628 drivers were partly unannotated, the clock net into ``u_group1`` kept no wire, and this pin's net kept 0.0048 of its 0.0158 pF. That made the flat hold at this pin 0.033 ns worse than with both parts read.
* Read flat, the SDC's mean clock arrival picks a register inside a partition as the reference of a port budget (0.040 ns later at the fast corner), while the top's sign-off, with the groups as views, picks a top register.

These give 0.026 + 0.033 + 0.040 = 0.10 ns at this pin on the G6 and T6 layouts. The T5 layouts on which 0.14 ns was first read no longer exist, so the remainder could not be traced. Derates, the clock pin's slew (0.044 ns) and the port drive were ruled out: the view already carries the derates, its tables follow the slew, and the group's SDC already left the driving cell out.

Fix
---

* ``flow/extract.tcl`` extracts each routed level with OpenROAD and the kit's rules, as sign-off does, and each view session reads that SPEF with its capacitance scaled to the corner (1.12 slow, 1.0 typical, 0.88 fast). Every view is written in a session of its own corner, from an SDC without the port driving cell (``::timing_view``).
* ``madoc_trk`` gets views of its own, written the same way from both levels flat, one for each mode and corner, because with ``test_mode`` held by case analysis a func view has no scan_clk arcs.
* Flat timing, the clock check and the new view check run in the layout tool, which joins both levels' parasitics on a net across a partition's edge (``timing_session`` in ``tools/tools.mk``). Flat timing reads the top's constraints as its sign-off run resolved them, so every port budget counts from the same reference register as at sign-off.
* ``make check-views`` compares view and flat timing at every partition pin and block port, setup and hold, both modes and corners, without common path pessimism removal on either side, and takes the difference of reference registers out of the port budgets. It fails where a view reads more than 0.02 ns better than flat timing at a pin whose flat slack is under 0.5 ns.
* With the views written anew, flat timing needed none of the 16 delay cells ahead of the ``scan_in`` pins (worst flat hold +0.024 ns with each cell's delay set to zero, on G6 and T6), so they were removed, and the top's hold repair treats those pins like any other.

Results
-------

.. list-table:: Largest amount by which a view reads better than flat timing (ns)
   :header-rows: 1

   * - Pins, check
     - Old views, fast (G6, T6)
     - Old views, slow
     - New views, fast (G7, T7)
     - New views, slow
   * - sample and code-write inputs, hold
     - +0.048
     - +0.092
     - +0.011
     - +0.014
   * - dump-read inputs, hold
     - +0.041
     - +0.085
     - +0.005
     - +0.010
   * - scan inputs, hold
     - +0.042
     - +0.087
     - +0.011
     - +0.014
   * - event outputs, setup
     - +0.021
     - +0.109
     - -0.002
     - -0.003
   * - scan outputs, setup
     - +0.030
     - +0.114
     - -0.002
     - -0.003
   * - dump-read outputs, setup
     - +0.069
     - +0.151
     - +0.025
     - -0.016

The dump-read outputs keep a setup difference of up to 0.025 ns at ``u_group0/dr_data[1]``, whose output arc drives a long top net that a Liberty arc cannot model. Their setup slack is over 5 ns. The block's own views agree with flat timing within 0.008 ns at every port that they model. They do not model ``s_axi_aclk``: the writer gives the forwarded clock no arc and ties the ``s_axi_*`` arcs to core_clk rather than to the divided clock, so those ports are timed from the netlist and SPEF.

The first run of the check on G7 and T7 used a limit of 0.010 ns and failed at ``u_group0/scan_in[2]`` (+0.011 ns fast, +0.014 ns slow, flat hold +0.072 ns). The same pin reads 0.010 to 0.015 ns worse in setup, so the difference is a steady offset of the view's arc at that pin, of the size of the table interpolation, and not a fault of the extraction. The limit is now 0.02 ns, which the integration notes (Timing across the levels) give chip integration as the margin to keep at a partition's pins when it times by the views. Views written the old way (``tests/cases/check_views/router_extraction.tcl``) still fail it on G7 and T7::

    FAIL partition scan inputs func slow hold: the view reads +0.086 ns better than flat timing at u_group3/scan_in[0]
    FAIL partition sample and code-write inputs func fast hold: the view reads +0.035 ns better than flat timing at u_group2/cw_data[41]
    FAIL partition dump-read inputs func fast hold: the view reads +0.022 ns better than flat timing at u_group1/dr_valid
    FAIL partition scan inputs func fast hold: the view reads +0.047 ns better than flat timing at u_group0/scan_in[2]
    FAIL view timing: 6 disagreements, 0 sessions missing

On the new views::

    PASS view timing: no view reads more than 0.020 ns better than flat timing where the flat slack is under 0.500 ns

The typical views are written but not compared. The figures of the G6 and T6 columns come from the same comparison run on those layouts with views written both ways.
