Frozen outline
==============

Both floorplans derived the die and the core from the synthesized netlist at every run (``DIE_AREA`` empty in ``flow/trk_group.tcl`` and ``flow/madoc_trk.tcl``). The outline was declared frozen with the RTL at commit 7f2d7b0, but a later netlist change, such as a synthesis setting or the top's resynthesis against a new group view, would still have moved the outline, the partitions and every pin.

Each level now sets ``DIE_AREA`` to the frozen figures, and ``flow/floorplan.tcl`` takes the core from the die less the margins, which must leave whole sites and rows. The top's centre column takes the width that the other columns leave. The floorplan check compares the die with the frozen figures and the top's shape with 5:1, within 1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (G6, T6)
     - After (G7, T7)
   * - ``trk_group`` die
     - 1273.92 x 1134.00 um, derived from the netlist at 48%
     - 1273.92 x 1134.00 um, set
   * - ``madoc_trk`` die
     - 6706.08 x 1338.12 um, derived at 52%
     - 6706.08 x 1338.12 um, set
   * - centre column
     - 1410.24 um, derived
     - 1410.24 um, what the other columns leave (1408.22 um needed at 52%)

The floorplan check on the placed layouts of both levels::

    PASS outline (1273.92 x 1134.00 um, 1.123:1)
    PASS outline (6706.08 x 1338.12 um, 5.012:1)

On the bad input ``tests/cases/check_floorplan/wider_die.tcl``, which widens the placed die by 100 um, it fails at both levels::

    FAIL outline: 1 problems
        die 1373.92 x 1134.00 um, frozen at 1273.92 x 1134.00 um
    FAIL outline: 2 problems
        die 6806.08 x 1338.12 um, frozen at 6706.08 x 1338.12 um
        die 5.086:1, planned 5:1

The case script is run on a placed database with ``CASE_INPUT`` and ``CASE_OUTPUT`` set, and the check on its output with ``FLOW_RESULTS`` and ``FLOW_INPUT`` pointing there.
