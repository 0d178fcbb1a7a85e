Antenna values in the abstracts
===============================

The top's ``repair_antennas`` and ``check_antennas``, and the sign-off command's antenna check, see a partition's input pin as a gate only through the antenna values of its abstract. Without them, a net from the top into a group is never judged: with the values stripped from the group's LEF, the router's checker warned that "420 input pins ... don't count as gates" (ANT-9312) and checked none of those nets.

The abstract writer of the layout tool turned out to write values of its own (gate and diffusion areas with their layers, partial metal and cut areas, cumulative ratios), which OpenROAD's writer does not. The flow no longer relies on that. ``flow/antenna.tcl`` runs after the abstract is written and replaces every antenna statement of each signal pin with values taken from the level's own routed wiring: for each routing layer from the pin's layer up, the gate area of the cell and SRAM inputs joined to the pin once the layers up to that one are made, the diffusion of the driver of an output and of any diode on the net, the partial metal and cut areas, and the highest cumulative ratio over those gates. The top's hand-off abstract gets the same values (``flow/block_lef.tcl``).

On the layouts of runs G6 and T6 the script's values equal the layout tool's on every pin of both levels (159 and 244 pins): gate, diffusion, partial metal and cut areas exactly, and the cumulative ratio within 1%. The boundary net ``net4055`` (a top buffer into ``u_group0/cw_addr[10]``), as the top's ``check_antennas`` sees it in a fresh session that reads the group's LEF and the top's final DEF:

.. list-table::
   :header-rows: 1

   * - Group abstract
     - Layer
     - Partial ratio
     - Cumulative ratio
     - Limit
   * - without antenna values
     - none judged
     -
     -
     -
   * - as written by the layout tool (G6)
     - Metal5
     - 711.99
     - 716.05
     - 14136
   * - with the project's values
     - Metal5
     - 711.99
     - 716.05
     - 14136

The limit comes from the cumulative diffusion rule, since a top cell with diffusion drives the net. The gate inside is reached only through Metal5, so Metal4 is not judged on this net. Scaling one value at a time in a copy of the LEF showed what each checker reads. The router's checker honours the layer of ``ANTENNAGATEAREA`` (moved to Metal1, the net fails at Metal4 with 587.9 against 200), and adds ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR`` into its ratios. OpenROAD's checker, which the sign-off command runs, takes the largest gate area at every layer and ignores the partial and cumulative values. A change in the partial cut area moved neither.

Note that a stage that reads a saved top database keeps the group master of the top's floorplan, so a new group abstract takes effect only from a new top floorplan, which the floorplan's input digest starts.

With the values in both abstracts, the rebuilt top (run T7) was repaired and checked against them, and the sign-off antenna check passed at both levels (runs G7 and T7). The kit's stricter antenna deck was not run again, and it is not one of the project's checks.

The pins of each level's LEF, DEF and GDS are held equal by ``make check-pins``, which ``make handoff`` runs::

    trk_group: 159 DEF pins, 159 LEF pins, 190 DEF shapes, 190 GDS pin shapes, 159 GDS labels
    PASS pins trk_group: 0 differences
    madoc_trk: 244 DEF pins, 244 LEF pins, 276 DEF shapes, 276 GDS pin shapes, 244 GDS labels
    PASS pins madoc_trk: 0 differences

On ``tests/cases/check_pins/moved_pin.py``, which moves ``cw_addr[10]`` by 0.48 um in the group's LEF alone, it fails::

    pin cw_addr[10]: LEF shape Metal4 (225.98 0 226.18 0.72) not in the DEF
    pin cw_addr[10]: DEF shape Metal4 (225.5 0 225.7 0.72) not in the LEF
    FAIL pins trk_group: 2 differences

Fourteen AXI inputs that the design does not read (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot``, ``s_axi_wstrb``) get no values, since no gate inside is joined to them. No side areas are written, because the kit's rules have no side-area ratio.
