G12 to G16 and T13 to T15: release 1.5, mends of release 1.4's RTL
======================================================================

Release 1.5 mends five faults of release 1.4's RTL, found by driving ``madoc_trk`` at its ports and comparing every measurement record with the specification: a replaced event served on channels 0 to 2, gains read late in a service, an event of an ended run served after four starts or stops, a strong record rewritten under a service, and the RTL's assertions stopping a simulation after scan. The mends are one patch (``eco/release_1_5/rtl.patch``) after release 1.4's, described with their costs in the plan (Release 1.5 mends). They keep the partition's ports and add one rule at them: a record of another generation than its channel's last start go or stop sends no event. Both levels are laid out again by release 1.4's flow and signed off with release 1.4's goals and frozen footprint.

Faults and mends
----------------

Each fault was first reproduced on release 1.4's RTL by a bench run of its own, and each of those runs passes on release 1.5 (Bench below). The causes were those that the fault reports gave:

* The event queue's ``touched`` flag was cleared by the next scan round's visit of channels 0 to 2 before the round that had read them published its candidate. Each round now ends with three empty slots, one for each stage behind the read.
* The loop engine read ``KI``, ``KP`` and ``KC`` from the host's registers in the filter cycles. They are now taken with ``STRONG`` when a service starts.
* The generation is two bits wide at the partition, and four commands within about 50 cycles brought it back to that of an event still in the partition's drain or on its way. The partition now marks a staged or draining record old when a start go or stop of its channel arrives, and sends no event for it, and the loop engine takes a start or stop only ten cycles after the spine has granted the last write of the one before, when every event that the group sent before it has arrived.
* A service chose a strong record from the known epochs and read its bank up to about 20 cycles later, after a later window of that strong channel could have rewritten it. The loop engine now watches that channel's events for 32 cycles from the start of a service and starts the service again where one announces the chosen bank.
* The two immediate assertions judged state that scan shift had left. They now rest from ``test_mode`` until the next reset.

The model follows: it drops an event by its run, and its loop engine reads a dump record as it stood when the record's event arrived. It flags as a timing hazard a service whose chosen strong record's event arrives within 24 samples after the service starts, where the RTL may start the service again. Every case that it generated for release 1.4 comes out byte for byte the same.

Review
------

A review of the first version of the patch (``doc/design_review.rst``, Review of the release 1.5 mends) broke three of the mends with simulations of its own: four stops while a record waited behind five others in the drain still served that record, a start followed by three stops did so because the wait between commands had run out during the start, and a service that started again just after a ``STRONG`` write read another channel's record with the old channel's epochs. All three were fixed in the same patch, and the review's cases pass on the patch as committed (offsets 6 to 16 and 9 to 32, and the ``STRONG`` write swept over 30 cycles).

Bench
-----

The bench patch of release 1.5 (``eco/release_1_5/bench.patch``, applied to the lp copy after the released bench) adds one run, ``release_1_5``, so that the design description keeps the sign-off's twelve runs. It checks the five mends in turn in one simulation, with ``rst_n`` between them: ``strong_rewrite`` (a generated case with two legal records for every service that meets a rewrite of a strong record, those of e0 and e1), ``event_replace`` (channels 0 to 2 against a strong channel, so that an early event replaces a late one that waits), ``gain_moment`` (``STRONG``, ``PLL_GAIN`` and ``DLL_GAIN`` written over and over between two sets while services run), ``stop_burst`` (three stops and a hand-off, and later four stops, to a channel whose record drains last in its group) and ``scan_assertions`` (scan episodes with random data while channels run, then zeros, ``rst_n`` and a working bank). On release 1.4's RTL the run fails on the first four checks:

.. code-block:: text

   strong_rewrite: channel 16 generation 1 epoch count 0 read 0000d068 00000031 fffbbd7b 00100000 e06de0d8,
     expected ... f13bfa5e with e0's strong record or ... edddee64 with e1's
   event_replace: channel 0: early epoch 6938 has no record, and the late epoch 5913 before it was served
   gain_moment: channel 10 record ... takes STRONG and DLL_GAIN of one set and PLL_GAIN of the other
   stop_burst: channel 5 round 0: record 000032bd 00020021 ... is of epoch 12989, whose event was in flight
     when the commands came

The fifth check passes on release 1.4 too, because the RTL's scan ports reach no register before the chains are stitched. ``tb/madoc_trk_scan_tb.sv`` sets the state that scan shift can leave from the testbench (group 2's dump stages all full while an engine ends a window, and group 0's write slots both taken while a start word arrives), and on release 1.4 the simulation stops on ``trk_dump_store.sv:94`` (``+scan_state=slots``: ``trk_group.sv:246``). It is an extra bench of ``trk_group_lp``, whose bench holds the partition's RTL; the sign-off does not let the design's own bench reach inside the design, and at the top the partitions are macros. An extra bench counts for coverage and mutants but not at a release.

Every earlier run passes on release 1.5, and the model's cases of those runs are byte for byte those of release 1.4's model. The twelve runs take about 50 s in all against the 40 s that the sign-off's help asks for.

Layout runs
-----------

Both levels were laid out from synthesis of the 1.5 copy (``make final-lp-top views-lp-top``, eight threads a stage, about five minutes in all). In order:

* The first placement of the partition stopped in the chain walk: repair had put a pair of inverters between the last register of chain 0 (``u_code_store.ram_data_q[4]``) and its scan_out buffer, and the walk back from the port passed only buffers. It now passes a pair of inverters too.
* The review's findings changed the RTL before any sign-off run of the first layout was complete; that run was stopped.
* Run G12 (the partition after the review's fixes) gave SIGNOFF FAIL on the power goal alone: 36.792 mW against 36.3 mW. The clock tree drew 7.46 mW against 6.37 mW in G11, with 1,021 cells against 977. Release 1.4's partition, rebuilt from f543370 in a folder of its own, had a tree of 973 buffers with 7 ``sg13g2_buf_16`` and 29 ``sg13g2_buf_8`` and 170 ps of skew; the new one had 1,017 with 28 and 80 and 75 ps. The builder reported that no tree with skew on purpose fitted the limit of 0.1 ns (it had fitted one in release 1.4's placement), so it balanced the tree with larger cells. On the same placement, by the timer at the slow corner, the tree drew 4.66 mW within 0.1 ns, 4.64 mW within 0.25 ns (where the builder's trial repair rejected the skewed trees) and 3.79 mW within 0.3 ns, against 3.86 mW for release 1.4's tree; leaving out the two largest cells gave 4.84 mW. The partition's tree may now keep 0.3 ns (run G13: 35.626 mW, every goal met).
* The top's first routes with the new partition left 347 routing faults, 215 of them over ``u_coef_ram1`` and most on TopMetal1, after repair aiming at +0.3 ns had put 1,418 buffers in after the tree. Repair aiming at +0.2 ns put in 1,331, and the top routed clean.
* Run T13 (the top on G13) gave SIGNOFF FAIL on the cell-area goal (662,170 against 660,000 um2) and on slew (``_26302_/Y`` and ``_26303_/A`` at 2.514 ns against 2.507 ns: an ``sg13g2_a22oi_1`` north of the loop state SRAM drives an inverter south of it, and the wire goes round the macro). With +0.946 ns of setup at sign-off, the top now gives the slack above +0.4 ns back as smaller cells on the global routes, where recovery after the tree was undone by the next repair (615 cells sized up again), and it repairs slew and load on the extracted routes before the scan shift hold repair.


* Run G14 (the partition of G13 with the ``release_1_5`` run) gave SIGNOFF PASS. Run G15 added the scan-loaded bench as an extra bench and failed the mutation check: that check flattens the partition and keeps no name inside it, so the bench's assignments did not build. The bench now runs as ``make scan-state-sim-lp``, in ``make checks-lp`` and in CI. Run T14 (the top with recovery on the global routes above +0.4 ns) failed the clock slew check: one leaf drove a register on either side of ``u_coef_ram1``, and the routed wire round the macro gave 174 ps at the typical corner against 150 ps. Such a leaf now takes a larger cell on the extracted routes.
* The next run of the top, stopped at its electrical check, found that recovery with +0.4 ns kept had left four SRAM data inputs (``A_DIN[23]`` of both coefficient SRAMs) at 0.79 ns against their limit of 0.595 ns; a design repair after the recovery crowded the wires over the SRAMs again (188 routing faults), so the drivers of macro pins now keep their size instead. The loop engine then ended the flow at +0.17 ns (``u_loop_engine.step[0]`` to ``u_multiplier.operand_a[15]``, through an ``sg13g2_inv_1`` driving 0.12 pF and an ``sg13g2_a22oi_1`` driving 0.09 pF with a 1.25 ns edge), so recovery keeps +0.6 ns. That build routed clean with +0.42 ns at the end of the flow.
* Run G16 (the partition of G13, ``--record``) and run T15 (the last top, ``--record``) are the release's sign-off runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G11 (1.4)
     - G16 (1.5)
     - T12 (1.4)
     - T15 (1.5)
   * - Verdict
     - PASS
     - PASS, 30 checks
     - PASS
     - PASS, 31 checks
   * - Power (mW)
     - 35.556
     - 35.626
     - 160.76
     - 161.07
   * - Cell area (um2)
     - 516,981
     - 521,130
     - 652,279
     - 656,410
   * - Placed cells
     - 20,104
     - 20,433
     - 31,254
     - 31,564
   * - Synthesized cells
     - 15,514
     - 15,668
     - 21,916
     - 22,143
   * - Setup slack (ns)
     - +0.866
     - +1.174
     - +0.596
     - +0.297
   * - Hold slack (ns)
     - +0.095
     - +0.089
     - +0.063
     - +0.090
   * - Mutants caught (all, control)
     - 28/30, 19/20
     - 26/30, 20/20
     - 29/30, 19/20
     - 29/30, 18/20

The partition's survivors are 12 and 17, in the new logic, and 27 and 29, which G11 also left (numbered 22 and 24 there). Mutant 12 (``write_old`` held at 0) is caught by the ``release_1_5`` run when the line is changed by hand in every partition, but not in the sign-off's draw; the cause was not analysed. Mutant 17 (the generation compare of ``stage_old`` held at 0) cannot change an event with legal inputs: a command after the record is staged marks it old either way, and without one the channel's generation still differs from the record's when it drains, unless three commands arrive between the last word and its write, which the wait between commands of about 15 cycles rules out. The top's survivors are 20 (the scan clock held high at ``u_samp_clock_mux``'s scan input, as in T12), control 95 (``u_host.write_execute`` held at 1, 94 in T12) and control 90, in the new logic: ``stage_old[5]`` of group 1 held at 0 where the drain reads it, which no bench run reaches, since ``stop_burst`` sends its commands to channels 5 and 23 in groups 0 and 3.

Checks
------

On G16 and T15 in the working build, ``make checks-lp`` passed (2.3 min): flat timing of both levels, clocks (insertion at most 2.945 ns against 5.1 ns, registers within 0.490 ns against 0.7 ns, SRAM offsets within 0.25 ns of plan), views against flat timing, levels (partition 51.00% with its spares against 52%, hold cells 0.02% and 1.50% of standard-cell area against 8%), the reset simulation of the 1.5 copy (3 runs), the scan-loaded run (``make scan-state-sim-lp``), the scan shift simulation of both routed levels (4 chains, 4,659 shifts, and 20 chains, 6,549 shifts), both spare checks (farthest cell 192.6 um and 189.4 um from a complete cluster, 86 clusters at the top), the chain links (the top's chain 16 at 2,689.1 um against its bound of 2,742.2 um, chain 17 at 2,345.7 um against 3,006.7 um) and the power tables (``doc/power/trk_group_g16.rst``, ``doc/power/madoc_trk_t15.rst``). ``make masks-lp`` finds the same layers changed against release 1.3 as for release 1.4: every layer but TopVia2 and TopMetal2.

The sign-off's own notes: the twelve bench runs take 45 to 51 s against 40 s, which slows the gate-level and mutation checks. The bench's ``strong_rewrite`` check saw only e1's record taken (64 of 64 services), so the outcome with e0's record is not exercised; ``gain_moment`` checks that one service's values come from one moment, not that the moment is its start, and not the coefficient bank; ``stop_burst`` targets channels 5 and 23 only.

CI from a fresh clone of e2b476d with an empty HOME passed 20 of 20 steps in 31.0 min on three cores beside sign-off runs on eleven threads (``bench_top_lp`` 1,216 s, ``bench_group_lp`` 551 s, ``place_top_lp`` 620 s). From a fresh clone of 793f759 on four otherwise idle cores it passed 20 of 20 in 21.2 min (``bench_top_lp`` 776 s, ``bench_group_lp`` 442 s, ``place_top_lp`` 418 s). After G16, ``signoff run signoff/trk_group_lp.toml --release`` gave SIGNOFF PASS (31 passed, ``record`` equal, folder ``build/signoff/trk_group_lp_release``); it was not run on ``madoc_trk_lp``. ``make handoff`` stopped at its first step, because it needs the sign-off runs of every release (``missing: one sign-off timing folder of scan_shift at typ under build/signoff/trk_group/timing``), which only ``make signoff`` makes on this machine. Not run: ``make signoff`` from a clean checkout. A fresh clone of 43c8301 failed ``make lp-tree``, because the added notes in ``tests/cases/README.rst`` broke the context of ``eco/model.patch``, which patches that file in the copy; the notes moved to ``tests/cases/scan_state_release_1_4/README.rst`` (793f759), and the copy built from the committed patches equals the working build's RTL and bench.
