G18 and T17: release 1.7, STRONG held while the loop engine is busy
===================================================================

Release 1.7 mends one fault of release 1.6's RTL in the loop engine, so only the top is synthesized and laid out again. The partition's RTL, netlist and layout are those of release 1.5 (run G16). Both levels are signed off with release 1.6's goals and frozen footprint.

Fault and mend
--------------

In release 1.6 a service that started again waited in its first state until the strong channels' views were valid and then loaded ``STRONG``, the gains and the known epochs of that moment. A ``STRONG`` write between the start and the restart that enabled a strong channel whose known epochs all lay before ``E`` therefore reached the restart, whose choice took that channel's nearest record at once, flagged late. The event queue already marked such an event as not ready, but the restart does not look at readiness, and its event had left the queue. Under either value of ``STRONG`` no service may apply that older record before the limit ``2E - e1 + 256``: under the old value the channel is disabled, and under the new one the event waits for it until one of its epochs at or after ``E`` is known or the limit is reached.

The patch (``eco/release_1_7/rtl.patch``) makes the event queue take a ``STRONG`` write into its copy only while the loop engine is idle. The scan, the views and every read of the loop engine use that copy, so a write that lands during a service, a start or a stop waits until the loop engine is idle, then restarts the scan and reloads the views as any write does, and no event is taken before the scan has judged it under the new value. A service and its restart both read the ``STRONG`` under which the event was found ready. The views cannot lose their validity while the copy is held, so the restart's wait for them and its flag ``lead_again`` are removed, and ``views_ready`` goes with them. The top has one register fewer than release 1.6. The specification's restart sentence in Cancellation now reads "with the ``STRONG`` of its start and the gains and the known epochs of that moment", and the integration notes' line that a ``STRONG`` write takes effect from the next service the loop engine takes stays true. The model has no restart and serves an event in one step under one value of ``STRONG``, so it is unchanged.

Bench
-----

The bench patch of release 1.7 (``eco/release_1_7/bench.patch``) adds the check ``strong_restart_late`` to the run ``release_1_5``, after its seven checks, so the design description keeps twelve runs. Served channel 19 runs at a code period of 4,092 samples (rate 2^20), strong channel 14 at a third of it (3 * 2^20), its epochs 100 samples before each served epoch ``E``, swept channel 2 at 16,368 samples (2^18) and waiting channel 13 at 261,888 samples (2^14), which has no epoch in the check. Gains and the coefficients of the three active channels are zero. In each of 14 periods ``STRONG`` = 0x8d8e holds the event for channel 13, and 0x0e8e, written just before channel 14's epoch ``E + 2628`` becomes known, makes it ready. The service chooses channel 14's record of ``E - 100``, whose bank that epoch's window rewrites, so it starts again about 45 cycles after its start. In 11 periods 0x828e, which enables channel 2 in the second entry, lands 0 to 120 cycles after the ready write in steps of 12, and 0x0e8e returns 100 cycles later. Channel 2's known epochs then lie at least 2,900 samples before ``E``, and the limit ``2E - e1 + 256`` and its next epoch both come after the third write. In every fourth period channel 2 has an epoch at or after ``E`` known by then, so applying it would be legal, and those periods have no sweep write. Every record must have the expected epoch, count, frequency and rate and flags 0100: channel 14 applied, never late, and channel 2 never applied.

On release 1.6's RTL the run fails in ``strong_restart_late`` alone, on the trials at 24, 36, 48 and 60 cycles, in the simulator (``tests/cases/strong_restart_late_release_1_6``) and when built by the sign-off's simulator:

.. code-block:: text

   strong_restart_late: channel 19 epoch 16078 record 00003ece 00020039 02534567 00100000 cfa5ee6c: word 1 flags
     1110 apply the swept channel 2, whose latest epoch 4894 lies before E, released near T = 18706, before
     the limit 2E - e1 + 256 = 27518

The check ``strong_restart`` of release 1.6 ran its first strong channel at 0x00600000, above the register table's limit of 2^22. The same patch moves its served channel to 2^20 and its strong channel to 3 * 2^20, doubles its times, and states the 1.7 rule in its messages. With the hold of ``STRONG`` removed from the 1.7 RTL (``tests/cases/strong_restart_no_hold``) the run fails in both restart checks, ``strong_restart`` on six periods and ``strong_restart_late`` on the same four trials as release 1.6, so both sweeps still reach restarts. Every other check of the run and every other run passes on release 1.7 in the simulator. The run took 80 to 94 s in the simulator on a loaded machine against 74 to 81 s before, and the twelve runs took 60 to 67 s in all in the sign-off's simulator in the runs below, against 50 s for release 1.6.

Layout and sign-off
-------------------

``make final-lp-top views-lp-top`` synthesized the top from the 1.7 copy and laid it out with the settings of run T15, with no change to the flow (eight threads a stage, about eight minutes). The partition's synthesis inputs are unchanged, so its netlist, layout and views are G16's. In order:

* A partial sign-off of the new top (timing, layout, decks and logic) passed all 23 checks that it ran, with setup +0.413 ns and hold +0.076 ns.
* Run G18 (the partition of G16 with release 1.7's bench), with ``--release``, gave SIGNOFF PASS, 31 passed, with G16's figures and ``record`` equal. Its mutation check leaves 12, 17, 27 and 29 as before.
* Run T17 (the new top, ``--record``) gave SIGNOFF PASS, 31 passed. Its mutation check leaves 20 of all the mutants, as in T16, and 90 and 95 of the control mutants. T16's run set 95 aside by the sign-off's rule and redrew it.
* T17 signed off again on the same layout by ``signoff run --release`` (``build/signoff/madoc_trk_lp_release``) gave SIGNOFF PASS, 32 passed, with ``record`` equal and the same survivors.

``27_release_1_7_signoff.txt`` holds excerpts of the output of these runs.

Control mutant 95 holds ``u_host.write_execute`` at 1, so every register of the host's register file whose address the last write named loads that write's data in every cycle. ``write_address`` and ``write_data`` load together, in the one state that accepts a write, so the register loads the value it already holds. By this reading no run at the ports can catch it, and only scan capture sees a difference. The sign-off did not prove it equivalent, so it stands as a survivor with this argument.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G17 (1.6)
     - G18 (1.7)
     - T16 (1.6)
     - T17 (1.7)
   * - Verdict
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - Power (mW)
     - 35.626
     - 35.626
     - 161.16
     - 160.99
   * - Cell area (um2)
     - 521,130
     - 521,130
     - 654,507
     - 655,944
   * - Placed cells
     - 20,433
     - 20,433
     - 31,299
     - 31,505
   * - Synthesized cells
     - 15,668
     - 15,668
     - 22,073
     - 22,138
   * - Setup slack (ns)
     - +1.174
     - +1.174
     - +0.262
     - +0.413
   * - Hold slack (ns)
     - +0.089
     - +0.089
     - +0.056
     - +0.076
   * - Mutants caught (all, control)
     - 26/30, 20/20
     - 26/30, 20/20
     - 29/30, 19/20
     - 29/30, 18/20

The top keeps 87 spare clusters where T16 had 82. Setup binds in the loop engine, from ``u_loop_engine.step[1]`` to ``u_multiplier.operand_a[15]``, as in T16.

Checks
------

On G18 and T17 in the working build, ``make checks-lp`` passed: flat timing of both levels (setup +0.412 ns, hold +0.078 ns in func and +0.059 ns in scan_shift at the fast corner), clocks (insertion at most 2.973 ns against 5.1 ns, registers within 0.561 ns against 0.7 ns, SRAM offsets within 0.25 ns of plan), views against flat timing, levels (partition 51.00% against 52%, hold cells 0.02% and 1.61% of standard-cell area against 8%), the reset simulation of the 1.7 copy (3 runs), the scan-loaded run, the scan shift simulation of both routed levels (4 chains, 4,659 shifts, and 20 chains, 6,549 shifts), both spare checks (farthest cell 192.6 um and 188.7 um from a complete cluster), the chain links (the top's chain 16 at 2,712.7 um against its bound of 2,771.0 um, chain 17 at 2,665.9 um against 3,111.8 um) and the power tables (``doc/power/trk_group_g18.rst``, ``doc/power/madoc_trk_t17.rst``). ``make masks-lp`` finds every layer but TopVia2 and TopMetal2 changed against release 1.3, as for release 1.6.

CI from a fresh clone of d55f339 with an empty HOME passed 20 of 20 steps in 25.9 min on four cores beside a sign-off run on ten threads (``bench_top_lp`` 903 s, ``place_top_lp`` 460 s), and from 92fcb7a, whose later commits change documents alone, in 27.5 min on four otherwise idle cores (``bench_top_lp`` 962 s, ``bench_group_lp`` 609 s, ``place_top_lp`` 518 s). ``make handoff`` and ``make signoff`` from a clean checkout were not run, for the reasons given for release 1.5.

Open
----

* Both restart checks judge only what reaches the records. Their trials reach the cycles between a start and its restart with the RTL's present timing, as the failing copies show, and a change of the service's length or of the scan's timing could move them out of reach.
* The bench runs take 60 to 67 s in the sign-off's simulator against 40 s, and CI took 25.9 and 27.5 min against about 20.
* Control mutant 95 at the top survives, with the argument above.
