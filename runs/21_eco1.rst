E1: functional ECO 1 and release 1.1
====================================

Release 1.1 changes one rule of the loop engine: a strong channel that does not run counts as disabled (Interface and behaviour, Cancellation, and its Revisions table). In release 1.0 a strong channel that was stopped with its enable still set made every other channel's event wait the full limit of 24,256 samples. The change is made as an ECO on the routed top of release 1.0 (run T7, rebuilt as R1 and R2). ``trk_group`` does not change, and the released RTL, scripts and configurations are untouched. The patches in ``eco/`` are applied to a copy in ``build/eco/tree`` by ``make eco-tree``.

Specification, model and testbench
----------------------------------

The specification was changed first, then the model and the testbench (``eco/model.patch``, ``eco/bench.patch``), written from the specification and not from the RTL patch. The model keeps a running flag for each channel, leaves a strong channel that does not run out of every cancellation rule, and chooses the strong records when a service starts, so a waiting event holds no record. The cases ``cancel`` and ``strong_stop`` kept their scenarios and now check the 1.1 outcome. In ``cancel`` the late epoch was moved 900 samples later, because in 1.1 it is released at ``T = 2E - e1 + 256`` instead of at the limit, and with the slowest host timing it was otherwise served before its coefficients were written.

The new run ``strong_stopped`` runs 13 channels at one code rate (code period 4,092 samples) through 40 frames. Each frame begins at an epoch ``f`` of strong channel 6. Channels 2 and 14 have their epochs at ``E = f + 1,000`` and wait for channel 6 until ``T = 2E - f + 256``. In each frame channel 6 is stopped with its enable left set, presented 8 to 47 core_clk cycles after the samp_clk edge that takes the sample before that meeting sample, one offset a frame. The bench accepts for each service either the model's record (stop first) or the record of a service that started first, which the model writes into ``alternatives.hex``. Channel 6 is then started again by hand-off while channel 22's epoch waits for strong channel 13, with a tag that puts its start sample 1,092 samples before its next epoch. ``OVERRUN`` is read five times and is zero each time, all 549 records and their dump records match the model, and each restart brings channel 6 back into the weak channels' records. In the simulator every stop came before both services at offsets 8 to 19 and a service came first at every offset from 33. The monitor ``tests/strong_window/strong_window.sv`` (in the patched copy, bound in by hand and kept out of the sign-off bench) counted 25 of the 40 stops taken in the cycle in which a service was due, and 24 in Verilator.

On release 1.0's RTL the run fails with the bench's limit of 30 errors, in every round in which the stop came first:

::

    ERROR at 1720302.591 ns: channel 2 generation 1 epoch count 1 read 0000ffec 00010031 0001f751 00100000 175f0e83,
      expected 0000ffec 00010021 0001f751 00100000 11091023 or 0000ffec 00010031 0001f751 00100000 f6df172f
    BENCH FAIL (30 errors)

On the patched RTL with ``running[n]`` never cleared it fails with the same lines, while ``cancel`` and ``strong_stop`` pass, because their records do not change. All ten runs pass on the patched RTL, in the simulator (61 s) and in the sign-off bench (``--only lock,design,bench``, 28 s).

RTL patch and cones
-------------------

``eco/rtl.patch`` gives the event queue one flip-flop a channel, ``running``, which a start's discard sets and a stop's discard clears, and makes the strong channel's enable the ``STRONG`` bit and the running flag of the channel that it names. The patched RTL was synthesized with the release's script and settings (28,285 cells against 27,573). Four released registers read the changed enable, ``scan2_excluded[0..1]`` in the event queue and ``lead_enable[0..1]`` in the loop engine, and the 24 ``running`` registers are new. ``scripts/eco_cones.py`` traces their fan-in cones in the patched netlist back to registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - registers added
     - 24
   * - registers whose data pin takes a new cone
     - 4
   * - cone cells (logic and the netlist's own buffers)
     - 329
   * - cone inputs, all released registers (``config_q``, ``channel``, ``state``, ``scan1_channel``, ``lead_enable``)
     - 33

Estimate and result
-------------------

Release 1.0 has no spare cells, so every cone cell is new and placed in free sites, and its wires may use every routing layer. The estimate came from the cone report: 329 cone cells, 24 registers and one buffer for each cone input, through which the input takes a single load on its released net, so 386 added. The removed cells are the old cones of the four changed data pins, less what other logic still reads; 20 to 50 were expected. The rerouted nets are the new cells' nets, the cone inputs' released nets, the clock leaves and reset nets of the added registers and the nets of the removed cells, about 550, and the router moves some neighbours too. The goals in ``signoff/madoc_trk_eco1.toml`` allow 425 added, 50 removed, 0 moved and 700 rerouted. The goals were written after the first ECO layout runs of this record, which came before the estimate was put down, and the estimate rests on the cone report alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Result (sign-off's ``frozen``)
   * - cells added
     - 386
     - at most 425
     - 386
   * - cells removed
     - 20 to 50
     - at most 50
     - 34
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - about 550
     - at most 700
     - 600 (the ECO stage itself destroyed the wires of 482)

The ECO stage
-------------

``flow/eco.tcl`` runs on a copy of the released ``7_final.odb`` of the top. It removes the fill and keeps the planned decap, creates the cone cells and nets, connects the cone inputs through their own buffers, moves the data pins of the four changed registers to their new cones and sweeps the gates that then drive nothing. New cells start at the centre of the cells they connect to, and every released cell is locked while the detailed placer legalizes them. The added registers then join the nearest clock leaf and reset net of their peers that has a load to spare under the fanout limit of 8. Only nets whose pins changed lose their wires. The router's incremental global route and detailed route follow, then the antenna check (with repair rounds if needed), the timing of the touched endpoints, repair only where one of them misses, and fill. The whole stage took 10 s on 8 threads.

::

    eco: 96304 fill cells removed
    eco: 386 cells added, 34 removed
    eco: 516 nets routed again
    eco: antenna round 1, 0 nets
    eco: touched endpoints, worst setup 1.422, worst hold 0.202

No repair was needed. The decap fills the free sites near the loop engine, so the detailed placer put 240 new cells up to 149 um from their starting places, which timing then showed to be harmless.

What failed on the way
----------------------

* The first run connected the cone inputs straight to their released nets and passed through the patched netlist's buffers. Six nets then broke the fanout limit of 8 (``u_loop_engine.channel[0]`` Q with 18 loads). The cone keeps the netlist's buffers now, and each cone input has buffers of its own.
* With the added registers' clock and reset pins joined before placement, to the nets nearest their peers' clock leaf, the reset recovery of ``u_loop_engine.coef_capture[0]`` fell from +1.06 to +0.02 ns, because a long reset wire slowed a whole chain of reset buffers. They are now joined after placement to the nearest net with a load to spare, and the worst setup slack of the layout is again +1.06 ns in the layout tool.
* The tap buffers and their nets first had the same names, which the sign-off's netlist reader refused. Names with brackets were first created unescaped, so the new registers' Q nets were written as bus bits and sign-off's power and IR checks could not fit the parasitics. Both were fixed in the stage.

Sign-off
--------

The first whole run of ``madoc_trk_eco1`` in the working build failed ``drc``, ``lvs`` and ``levels`` on ``trk_group`` alone: its GDS had been merged again by a make step that goes by file dates, so no run of the group's own had judged those bytes, and the decks then looked inside it and flagged the SRAM bit-line drivers' off-grid Metal1 pins. A run of the group's own on that GDS passed, and the ECO's figures were then recorded with ``--record`` (all groups but the decks). From a clean checkout of commit 16a5d29 with an empty build folder, ``make signoff`` then passed every step in 51.1 min on 12 cores:

::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS madoc_trk: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS madoc_trk_eco1: 32 passed; not applicable: rebuilt, faults
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 34 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  goals        6 of 6 items passed
    PASS  record       21 of 21 items passed
    PASS clock targets (slow, func)            (ECO layout: insertion 2.701 ns, skew 0.453 ns)
    PASS flat timing                           (ECO layout: setup +0.985 ns, hold +0.070 ns func)
    PASS view timing
    PASS level targets of madoc_trk            (hold buffers 1.35%, 1,074 hold cells)
    RESET PASS: 3 runs                         (patched RTL)
    SCAN PASS: 20 chains, 6462 shifts: build/eco/top/final/madoc_trk.v

.. list-table:: Release 1.0 (T7) against release 1.1 (E1)
   :header-rows: 1

   * - Figure
     - T7
     - E1
   * - setup slack, slow corner
     - +1.036 ns
     - +1.002 ns
   * - hold slack, fast corner
     - +0.069 ns
     - +0.069 ns
   * - hold buffers
     - 1.35%
     - 1.35%
   * - DRC, LVS
     - clean
     - clean
   * - static IR drop
     - 0.097%
     - 0.097%
   * - power, bench workload
     - 188.77 mW
     - 189.00 mW
   * - placed cells (top)
     - 36,022
     - 36,374
   * - wire length
     - 3.112 m
     - 3.150 m
   * - lines and branches covered
     - 99.41%, 97.72%
     - 99.41%, 97.74%
   * - mutants caught (general, control)
     - 100%, 90%
     - 100%, 90%

The worst setup path is the one of T7, from ``u_loop_engine.state[1]`` to ``u_multiplier.operand_b[13]``, 0.034 ns slower because the state register also feeds a cone buffer now. The worst ECO path, into ``lead_enable[0]``, has +1.051 ns. The mutation check counted 94 and 107 as survivors, as at the release of 1.0 (one earlier run of this record caught 94), so their written arguments in ``12_mutants.rst`` stand for release 1.1.

In the same checkout ``signoff run signoff/madoc_trk_eco1.toml --release -j 8`` gave ``SIGNOFF PASS madoc_trk_eco1: 32 passed; not applicable: rebuilt, faults`` in 14.3 min, with the same two survivors, and ``make handoff`` passed in 2.4 min. CI in a fresh clone with an empty HOME passed 14 steps in 10.3 min, with the ECO's ``lock,design,bench`` among them (29 s).

Hand-off
--------

``make handoff`` writes release 1.1's top into ``build/handoff/madoc_trk_eco1``, with views written from the ECO's layout as for release 1.0, beside the views of both levels of release 1.0. The scan description equals release 1.0's, because the added registers are on no chain. ``make check-pins`` now also compares each pin of the ECO's LEF with release 1.0's LEF, text and all, and found no difference (244 pins). It was seen to fail on release 1.0's LEF with ``acq_ready`` moved one track by ``tests/cases/check_pins/moved_pin.py``: ``pin acq_ready differs from the released LEF``.

Two faults of release 1.0's hand-off are mended in both releases' views. The SDC files sourced the sign-off helper by an absolute path. ``scripts/handoff_sdc.tcl`` now writes one file for each level, mode and corner, with every budget that counts from a reference register given as a plain port delay from that register's clock arrival as the level's sign-off run recorded it (late arrival for a maximum, early for a minimum). ``make check-handoff-sdc`` reads each file alone in a clean timing session with the hand-off netlist and SPEF of its corner, the top with the partition's view, and all 18 passed. It fails on ``tests/cases/check_handoff_sdc``, whose port name is misspelt (``Warning 366: ... port 'smp_vaild' not found``). The top's func views tied the ``s_axi_*`` arcs to core_clk, because the view writer relates an arc only to a clock at a port and ``axi_clk`` is defined on a clock gate inside the block. ``flow/block_view.tcl`` now removes those 204 arcs from each func view and keeps the two of ``s_axi_aclk``, which give the forwarded clock's delay from core_clk. The host port is then left to the netlist and SPEF, as the integration notes say.

Not checked
-----------

The 24 added registers are on no scan chain, so scan does not cover them. The strong record of a service that starts after the wait limit with a known epoch at or after ``E`` more than 24,000 samples away follows the RTL's single rule, which no case exercises. Two events released in the same sample were served in the scan's order (channel 14 before channel 2 in ``strong_stopped``), which the specification now states. The view-against-flat tables of ``doc/integration.rst`` are those of release 1.0; ``make checks-eco`` runs the same check on the ECO's layout.
