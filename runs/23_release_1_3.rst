T9: late-record flags in metal, release 1.3
===========================================

Release 1.3 adds the late flags of both strong channels to word 1 of the measurement record (Loop state and measurement record, and the Revisions row for 1.3, in the interface specification). It is made in metal and vias alone, from release 1.2's spare cells, on run T8's routed top. The partition is release 1.2's, and its views and GDS are used as they are.

Estimate of the metal stage
---------------------------

The change reaches two registers, ``u_loop_engine.meas_write_data[2]`` and ``[3]``, whose next state in word 1 was zero. In T8's netlist the data pin of each is driven by a two-input NAND of two terms that are both high in word 1, so the patch gates one of them (``eco/release_1_3/patch.v``, bound to T8's nets by ``eco/release_1_3/binding.json``). The register's own data net, which runs up to TopMetal1 for bit 3, stays as it is. The gated terms are the NANDs' B inputs, nets ``_05153_`` and ``_05156_``, which lie on Metal1 and Metal2 only.

Synthesis maps the patch onto the spare clusters' kinds alone: eight gates (two ``nand2_2``, one ``nor2_2``, three ``o21ai_1``, two ``inv_2``). ``scripts/metal_patch.py`` gives each gate the free spare that makes the least new wire to its fan-in and fan-out, with the nearest pin of a routed net counted for a new load on it (``make eco3-connections``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Spare
     - Cluster
     - Distance (um)
   * - ``_07_``
     - nand2
     - ``spare_c98_nand0``
     - 98
     - 207.3
   * - ``_08_``
     - nor2
     - ``spare_c70_nor1``
     - 70
     - 45.9
   * - ``_09_``
     - o21ai
     - ``spare_c70_oai0``
     - 70
     - 38.2
   * - ``_10_``
     - o21ai
     - ``spare_c98_oai0``
     - 98
     - 303.0
   * - ``_11_``
     - inv
     - ``spare_c70_inv0``
     - 70
     - 27.4
   * - ``_12_``
     - nand2
     - ``spare_c75_nand1``
     - 75
     - 22.8
   * - ``_13_``
     - o21ai
     - ``spare_c75_oai0``
     - 75
     - 258.2
   * - ``_14_``
     - inv
     - ``spare_c70_inv1``
     - 70
     - 58.4

The distance is from the spare to the mean place of the pins that the gate connects to. It is long for the gates between the ``lead_latest`` sign registers (near x = 3,690 um) and the NANDs (near x = 3,180 um), which lie 500 um apart, and the cost estimates 3,880 um of new wire in all. No spare flip-flop is used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells added, removed, moved, resized
     - 0
     - 0
     - only connections change
   * - nets rerouted
     - 25
     - 25
     - seven register nets that gain a load (``record_word[0..2]``, ``contribute[0..1]``, ``lead_latest[0..1][31]``), the two gated terms, six new nets between the gates, the two new terms and the eight tie nets from which the used inputs are lifted; every other net is held
   * - layers that change
     - Metal1 to Metal4, Via1 to Via3
     - the rest frozen
     - ``contribute[0]`` and both ``lead_latest`` sign nets have Metal4 wires, which are routed again; the new routes keep to Metal2 to Metal4, with vias to the pins on Metal1

The goals in ``signoff/madoc_trk_eco3.toml`` are these figures, and ``layers`` freezes Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The estimate comes from the connection list alone. Trial runs of the stage's scripts, made while they were written, came before the commit that holds this estimate; their figures are those below.

The stage
---------

``make metal-top`` runs four sessions of the layout tool on a copy of T8's ``7_final.odb``, about one minute in all on 8 threads:

1. ``flow/metal_eco.tcl`` joins the gates to their spares (``connections.tcl`` from the step above), takes the spares' don't-touch off while it connects them and puts it back, cuts the two B pins over to the new terms, and takes the wires off the 25 changed nets. It checks that no cell was added, removed, moved or resized.
2. ``flow/metal_route.tcl`` reads that design from DEF into a scratch session and makes every other routed net special, its 37,000 wires turned into special wires, so that the router cannot move or rip up any of them. Global and detailed routing then see only the 25 changed nets, on Metal2 to Metal4. The global router put two jumpers on two nets for antenna ratio, and detailed routing ended with no violation in 6 s.
3. ``scripts/metal_routes.py`` splices the changed nets' routes into the patched DEF, and ``flow/metal_def.tcl`` reads it into a database.
4. ``flow/metal_final.tcl`` checks the wiring (no open, dead end, ring or joint), design rules (0 violations) and antenna rules (0 nets), times the layout on extracted wires and writes the final views. It reported a worst setup slack of +1.060 ns and worst hold slack of +0.074 ns at its own corners, and the slowest path through the spares has +1.69 ns of setup slack.

Fill, decap and every cell stay where T8 put them, and the used spares keep their places and orientations. No spare flip-flop is used, so no clock leaf, reset net or scan chain changed.

Result
------

``signoff/madoc_trk_eco3.toml`` takes release 1.3's netlist from the patched copy's synthesis as ``files.synth`` and the copy's description as ``design``, with ``[frozen]`` from T8's routed DEF. Its first full run (``--record``) gave SIGNOFF PASS, with every frozen item met: ports, pins, pin order, outline, placement, base layers, clock tree, and no change on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The equivalence check proves the routed netlist equal to the 1.3 RTL's synthesis at every register, so the patch is the RTL's change, and the RTL check compares it with the RTL (44 of 21,586 points, the multiplier's partial products, rest on random runs there, as in the earlier releases).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Sign-off
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 25
     - 25
     - 25
   * - masks that change (``make masks-eco3``)
     - Metal1 to Metal4, Via1 to Via3
     - 
     - Via1, Metal2, Via2, Metal3, Via3, Metal4

.. list-table:: T8 against T9, from the sign-off runs of ``madoc_trk_eco2`` and ``madoc_trk_eco3``
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - setup slack, slow corner
     - +0.958 ns
     - +0.943 ns
   * - hold slack, fast corner
     - +0.067 ns
     - +0.067 ns
   * - wire length
     - 3,180,368 um
     - 3,184,144 um
   * - vias
     - 317,222
     - 317,296
   * - DRC, LVS, antenna
     - clean
     - clean
   * - static IR drop
     - 0.097%
     - 0.097%
   * - power on the bench workload
     - 188.958 mW
     - 188.961 mW

The worst setup path is T8's, the core reset's recovery into ``u_spine.host_read_data[11]``. It lost 0.015 ns because the load of one reset buffer's net (``net5164``) rose from 71.14 to 73.71 fF at the slow corner, with its own wire unchanged: the rerouted ``record_word[0]`` and ``[1]`` nets run 0.48 um from it, one track away, on Metal4 and Metal2.

The sign-off's ``layers`` check counts a Via1 on a cell's Metal1 pin as a Metal1 change, so a trial with Metal1 frozen as well failed on 20 such vias. The GDS XOR finds no Metal1 change, because the vias' Metal1 enclosures lie inside the pins.

Checks
------

* ``make check-spares-eco3``: 8 spares used (two ``inv_2``, two ``nand2_2``, one ``nor2_2``, three ``o21ai_1``) and 1,810 left, 98 of 101 clusters complete, every unused input still on a tie of its cluster. The farthest placed cell from a complete cluster is 329.8 um (``spare_c75_nor1``, whose own cluster is no longer complete), against 194.6 um in T8; 1.3 sets no target for it.
* ``make masks-eco3``: the six layers above, with XOR areas of 1.0 (Via1), 122.8 (Metal2), 4.4 (Via2), 640.2 (Metal3), 2.2 (Via3) and 214.6 um2 (Metal4), and the check fails on any other mask (``--expect-only``).
* ``make scan-sim-eco3``: all 20 chains of the 1.3 netlist shift, with the chain lengths of T8.
* ``make mutants-eco3``: the ``late_flags`` and ``cancel`` runs pass on the 1.3 copy, and each of six mutants of the flag logic (stuck at 0, set whenever the channel contributes, comparison inverted, flags swapped, the contribute condition left out, a known epoch exactly at ``E`` counted as late) fails the ``late_flags`` run, and all but the last fail ``cancel`` too. The sixth, ``late_at_epoch``, survived both runs of the first 1.3 bench, whose cases held no strong epoch exactly at the served one; the ``late_flags`` case now has channel ``3G + 2`` with its only epoch exactly at that of the strong channel ``3G + 1`` (kind 5 of ``choices.hex``: applied, not late), which catches it. To make room for that channel's start and coefficients, the case's two slow strong epochs moved 900 samples later. That first change also moved the fast channel's record that two channels take as the earlier, nearer one from dump bank 0 to bank 1, and a partial sign-off run on it (design, bench, coverage, gate-level simulation and mutants, all passing) showed the sign-off's control mutant 102, ``state == SERVICE_LEAD`` stuck at 0 in the logic of ``u_loop_engine.lead_bank_previous``, surviving where the earlier case had caught it: the mutant's register keeps its initial value of all ones, which selects bank 1. The fast channel now starts first, which puts that record back in bank 0, and the generator fails where it is not there. No case takes an earlier, nearer record from bank 1, so a bank select of that record held at 0 would go unseen; the case cannot add one without the fast channel's next event arriving while its own waits. With the mutant alone, ``make mutants-eco3`` printed ``late_at_epoch: FAIL, survived every run`` on the copy built before that change and ``late_at_epoch: caught by late_flags`` on the new one, where all six were caught (``late_flags`` 12.4 s and ``cancel`` 12.0 s in the simulator on the unchanged copy). The sign-off's design, bench and coverage checks passed on the new copy in a partial run of ``madoc_trk_eco3``.
* The sign-off's own mutation check on the 1.3 copy caught 30 of 30 and 18 of 20 in control logic (survivors 94 and 107, those of release 1.1). Its draw held no mutant of the new flag logic.

The 1.3 bench's eleven runs take 50 s together in the sign-off's simulator, against the 40 s that its help asks for (the ten runs of release 1.1 take 45 s there), so ``eco/madoc_trk_eco3.json`` states 50 s. The ``late_flags`` run adds 5 s. Two cases of the 1.3 copy were moved so that the generator's several timings give the same flags: in ``handoff`` the strong channel's epochs lie 900 rather than 800 samples before the served epoch, so the limit comes 188 samples before its next epoch, and in ``strong_stopped`` the second strong channel's epoch and the queued channel moved by 450 and 200 samples. In the ``--release`` run of R3 the command measured 40 s for all eleven.

Runs from a clean checkout
--------------------------

Run R3: from a clean checkout of 327ebeb with an empty build folder, ``make signoff`` built releases 1.0 to 1.3, ran the six configurations in two lanes (``SIGNOFF_THREADS`` 7) and the project's checks, and passed every step in 121.1 min. Each lane's summary, as the target printed it:

.. code-block:: text

   trk_group: SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   trk_group_eco2: SIGNOFF PASS trk_group_eco2: 31 passed; not applicable: rebuilt, levels, faults
   madoc_trk: SIGNOFF PASS madoc_trk: 31 passed; not applicable: frozen, rebuilt, faults
   madoc_trk_eco2: SIGNOFF PASS madoc_trk_eco2: 32 passed; not applicable: rebuilt, faults
   madoc_trk_eco1: SIGNOFF PASS madoc_trk_eco1: 32 passed; not applicable: rebuilt, faults
   madoc_trk_eco3: SIGNOFF PASS madoc_trk_eco3: 32 passed; not applicable: rebuilt, faults

Every run's ``record`` check passed (21 of 21 figures each). ``madoc_trk_eco3`` met all 13 frozen items and all 7 goals, with setup +0.943 ns, hold +0.067 ns and 188.96 mW as in T9, and its mutation check caught 30 of 30 and 18 of 20 in control logic (survivors 94 and 107). The project's checks that followed printed, among others, PASS for clock targets, flat timing, view timing and both levels' targets on every release, RESET PASS (three runs) on each RTL, SCAN PASS on every routed netlist (20 chains and 6,486 shifts on the 1.3 top), PASS on the spare cells of both 1.2 levels and on the 1.3 spare use (8 used, 1,810 left, farthest cell 329.8 um), PASS on the masks (only Metal1 to Metal4 and Via1 to Via3 may change), and 6 of 6 late-flag mutants caught.

In the same checkout, ``signoff run signoff/madoc_trk_eco3.toml --release -j 8`` then gave SIGNOFF PASS in 25.8 min with ``record`` equal; it noted that the bench's runs took 40 s in all. ``make handoff`` passed in 8.8 min, with 36 hand-off SDC files and every pin check (0 differences). The DEF of every level and release in R3's build equals the working build's byte for byte.

Earlier runs from a clean checkout:

* At ec5da76 (110.6 min), ``trk_group``, ``madoc_trk``, ``madoc_trk_eco1``, ``trk_group_eco2`` and ``madoc_trk_eco2`` gave SIGNOFF PASS with ``record`` equal, and ``madoc_trk_eco3`` failed: the target built the 1.3 layout but not the patched copy and its synthesis, which the configuration names as ``design`` and ``files.synth``, so design, bench, equivalence and the checks that follow them had no files. ``make checks-eco3`` then failed on the level check, which reads that run's IR figure, and on the late-flag mutants, which found no copy. Its reset simulation passed, but on the released RTL, because the simulation took the released file where the case folder was missing; it now fails instead (a69e6ff). Commit 3ed42a4 puts ``synth-eco3`` into ``make signoff`` and the copy ahead of ``make checks-eco3``. The same checkout, updated to a69e6ff, then passed the ``madoc_trk_eco3`` run (26 min) and ``make checks-eco3`` (5 of 5 mutants of the time), and at ec3ac18 ``make handoff`` (9.9 min), whose DEF of the 1.3 top equals the working build's byte for byte.
* At e0a0fbe and at 19c6154, runs were started and stopped by hand before they ended, each when a change to the 1.3 bench (the sixth mutant's case, then the bank of the earlier record) made its commit stale. Neither had failed a step when stopped; the 19c6154 run had passed ``trk_group`` and ``trk_group_eco2``.

In the working build, at the state of ec5da76, ``signoff run --release`` gave SIGNOFF PASS on ``madoc_trk_eco3`` in 37.5 min with ``record`` equal, and ``make handoff`` passed in 11.7 min: 36 hand-off SDC files, every pin check, and the 1.3 LEF equal to 1.2's pin by pin with antenna values (only the order of the ``PIN`` statements differs). Release 1.1's sign-off folder was missing in that build, so its SDC files took the clock arrivals from a run of the ``slack`` check alone.

What failed on the way
----------------------

* The first ``late_flags`` case with a strong epoch exactly at ``E`` moved the earlier, nearer fast record into dump bank 1, and the sign-off's control mutant 102 then survived (17 of 20); starting the fast channel first restored the kill (18 of 20), and the generator now fails where that record leaves bank 0 (Checks, above).
* A dry run of ``make signoff`` (``make -n``) started the sign-off lanes for real, because make runs a recipe line that calls ``$(MAKE)`` even under ``-n``. It ran in the working build for 88 minutes, right after the 1.3 record run, whose output folder it emptied (the recorded figures were already in ``runs/signoff.csv``), and was stopped after four configurations had passed. It showed that the lanes run and report as intended.

* The spares are don't-touch, so the first connection attempt stopped with ODB-0370.
* ``read_def -incremental`` of the routed nets into the patched database read without an error and left the nets without wires, so the stage reads the spliced DEF instead.
* ``write_def`` of the scratch design stopped with ODB-0465 on special wires of odd width; the held wires are taken off before it.
* The first form of the patch put a 2:1 mux ahead of each register's data pin. For bit 3 that would have rerouted the register's data net, whose wire runs on Metal5 and TopMetal1, so the patch gates one NAND input instead.
