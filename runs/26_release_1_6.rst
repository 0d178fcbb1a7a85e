G17 and T16: release 1.6, the first state of a service
======================================================

Release 1.6 mends one fault of release 1.5's RTL in the loop engine, so only the top is synthesized and laid out again. The partition's RTL, netlist and layout are those of release 1.5 (run G16). Both levels are signed off with release 1.5's goals and frozen footprint.

Fault and mend
--------------

Release 1.5 kept every service in its first state (``SERVICE_LEAD``) until the strong channels' views were valid, and the lead registers load ``STRONG``, the gains and the known epochs in every cycle of that state. A ``STRONG`` write clears both views until the scan has loaded them again, which takes up to a scan round. When such a write reached the loop engine in the cycle after a take, the service stayed in its first state for up to about 27 cycles and then read the new ``STRONG``. An event that was ready while the enable was clear was then served under an enable that makes it wait, with the strong channel's older record, flagged late, long before the limit ``2E - e1 + 256``.

The wait for valid views belongs to the restart of release 1.5, in which a ``STRONG`` write since the start may have named other channels. The patch (``eco/release_1_6/rtl.patch``) keeps it there alone: a flag set in the last cycle of the correction drain, when the service starts again, and cleared when the service leaves its first state. Any other service leaves its first state after one cycle, as in release 1.4, and the lead registers then hold the settings and views under which the event was taken, because a ``STRONG`` write reaches the views one cycle after the loop engine sees it. No rule of the specification changes, and the model is unchanged.

Bench
-----

The bench patch of release 1.6 (``eco/release_1_6/bench.patch``) adds two checks to the run ``release_1_5``, after its five checks, so the design description keeps twelve runs. The first, ``strong_take``, drives the fault. Twelve channels and strong channel 16 run at a code period of 2,046 samples, channel 16's epochs 999 samples after theirs, with zero gains and coefficients. In each of four periods the host clears and sets the strong channel's enable up to six times while the events wait (24 times in all, the second entry in two periods and the first in two). The write that sets the enable again is timed from the acceptance of the one that cleared it and lands two cycles later in each turn, 106 to 126 cycles after the clearing write was accepted, across the second take after it. Every record must have the expected epoch, count, frequency and rate, and either no strong flag or that period's applied flag alone. A late flag is never legal, because channel 16's epoch at or after ``E`` is known by ``E + 1254`` and the limit is ``E + 1303``, and an applied record must not be read before that epoch. Where a service meets a write, both outcomes are legal, and the bench does not tell which value the service read.

On release 1.5's RTL the run fails in ``strong_take`` alone, with four records in the simulator (``tests/cases/strong_take_release_1_5``), and also when built by the sign-off's simulator:

.. code-block:: text

   strong_take: channel 4 epoch 7771 record 00001e5b 00010029 01634567 00200000 fcdb14ec: the second strong
     channel is late, read at T = 8290, where its epoch 8770 at or after E becomes known before the limit
     2E - e1 + 256 = 9074

On release 1.6 every check of the run and every other run passes. In the simulator, the twelve records of the first period all apply the strong channel, and 10, 11, 10 and 10 of those of the next four were served while the enable was clear. The run takes about 3 s more than before. In a scratch copy of the RTL, not committed, run through ``make top-bench-sim-eco3`` on the lp copy, the new flag held at 1, which is release 1.5's behaviour, fails the run as above. Held at 0, so that a service that starts again no longer waits for valid views, it passed all twelve runs with ``strong_take`` alone, since no run then started a service again just after a ``STRONG`` write.

The bench patch therefore adds a second check, ``strong_restart``, after ``strong_take``. Served channel 9 runs at a code period of 2,046 samples and strong channel 2 at a third of it, its epochs 100 samples before each served epoch ``E``. Strong channel 23 runs at a period of 32,736 samples and reaches no epoch before the check ends, so an event waits while it is enabled. In each of ten periods the host clears channel 23's enable and names channel 2 in its place just before channel 2's epoch ``E + 1264`` becomes known. The service takes channel 2's record of ``E - 100`` about 20 cycles before that event, which announces the bank of that record, so the service starts again about 48 cycles after its start, in all ten periods. A second write, timed from the acceptance of the first and four cycles later in each period, enables channel 23 again and crosses the restart, from about 35 cycles before it to one cycle after. A restart may read either value of ``STRONG``, and both give the same flags: channel 2 applies and is never late, and channel 23, which has no known epoch, contributes nothing. Without the restart's wait the run fails in this check alone, in the simulator and in the sign-off's, on six periods (``tests/cases/strong_restart_no_wait``):

.. code-block:: text

   strong_restart: channel 9 epoch 10846 record 00002a5e 00030031 01b34567 00200000 03950b11 applies the
     second strong channel 23, which has no known epoch

The check adds about 2.5 s to the run. Its records do not show a restart at the ports, since the coefficients are zero, so only the failing copy shows that the sweep still reaches the restarts. A change of the service's length or of the scan's timing could move them out of its reach.

Layout and sign-off
-------------------

``make final-lp-top views-lp-top`` synthesized the top from the 1.6 copy and laid it out with the settings of run T15, with no change to the flow (eight threads a stage, about four minutes). The partition's synthesis inputs are unchanged, so its netlist, layout and views are G16's. In order:

* A partial sign-off of the new top (timing, layout, decks and logic) passed every check but two. The level check failed, since the partition's last whole run had been on release 1.5's loop engine, which its bench reads (``changed since: build/lp/tree/rtl/trk_loop_engine.sv``). The goal check had no bench figure, since the bench was left out.
* The first whole run of the partition with the new bench failed: the sign-off's simulator does not assign a fixed array of channel numbers to a queue argument, so the bench did not build. The check now builds its queue channel by channel.
* Run G17 (the partition of G16 with release 1.6's bench) gave SIGNOFF PASS with G16's figures. Its mutation check leaves 12, 17, 27 and 29 as before.
* Run T16 (the new top, ``--record``) gave SIGNOFF PASS. Its mutation check leaves 20 of all the mutants and 90 of the control mutants, as in T15, and drew none in the new flag. ``26_release_1_6_signoff.txt`` holds excerpts of the output of both runs and of the release runs below.
* After ``strong_restart`` was added, both levels were signed off again on the same layouts by ``signoff run --release``, the partition first, since the top's level check reads its run. Both gave SIGNOFF PASS with the same figures and survivors (``trk_group_lp`` 31 passed, ``madoc_trk_lp`` 32 passed, ``record`` equal in both).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G16 (1.5)
     - G17 (1.6)
     - T15 (1.5)
     - T16 (1.6)
   * - Verdict
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - Power (mW)
     - 35.626
     - 35.626
     - 161.07
     - 161.16
   * - Cell area (um2)
     - 521,130
     - 521,130
     - 656,410
     - 654,507
   * - Placed cells
     - 20,433
     - 20,433
     - 31,564
     - 31,299
   * - Synthesized cells
     - 15,668
     - 15,668
     - 22,143
     - 22,073
   * - Setup slack (ns)
     - +1.174
     - +1.174
     - +0.297
     - +0.262
   * - Hold slack (ns)
     - +0.089
     - +0.089
     - +0.090
     - +0.056
   * - Mutants caught (all, control)
     - 26/30, 20/20
     - 26/30, 20/20
     - 29/30, 18/20
     - 29/30, 19/20

The top keeps 82 spare clusters where T15 had 86. Setup binds in the loop engine, from ``u_loop_engine.step[1]`` to ``u_multiplier.operand_a[15]``.

Checks
------

On G17 and T16 in the working build, ``make checks-lp`` passed: flat timing of both levels (hold +0.057 ns in func and +0.045 ns in scan_shift at the fast corner), clocks (insertion at most 3.164 ns against 5.1 ns, registers within 0.548 ns against 0.7 ns, SRAM offsets within 0.25 ns of plan), views against flat timing, levels (partition 51.00% against 52%, hold cells 0.02% and 1.18% of standard-cell area against 8%), the reset simulation of the 1.6 copy (3 runs), the scan-loaded run, the scan shift simulation of both routed levels (4 chains, 4,659 shifts, and 20 chains, 6,549 shifts), both spare checks (farthest cell 192.6 um and 190.6 um from a complete cluster), the chain links (the top's chain 16 at 2,436.2 um against its bound of 2,609.8 um, chain 17 at 2,631.1 um against 3,160.8 um) and the power tables (``doc/power/trk_group_g17.rst``, ``doc/power/madoc_trk_t16.rst``). ``make masks-lp`` finds every layer but TopVia2 and TopMetal2 changed against release 1.3, as for release 1.5.

CI from a fresh clone of d35791c with an empty HOME passed 20 of 20 steps in 21.2 min on four cores beside a sign-off run on ten threads (``bench_top_lp`` 800 s), and from c26c64d, with ``strong_restart``, in 23.3 min beside sign-off runs on ten and eleven threads (``bench_top_lp`` 942 s). The release runs on the final bench are in ``build/signoff/trk_group_lp_release`` and ``build/signoff/madoc_trk_lp_release``. ``make handoff`` and ``make signoff`` from a clean checkout were not run, for the reasons given for release 1.5.

Open
----

* A service that starts again reads ``STRONG`` of that moment, as the specification's restart rule says. Where a ``STRONG`` write between its start and the restart has enabled a strong channel with no known epoch at or after ``E``, the restart takes that channel's nearest known record at once, where the order of service would hold a waiting event. The specification does not say which rule governs such a restart, and release 1.6 does not change it.
* ``strong_restart`` judges a restart only where the newly enabled channel has no known epoch. A channel whose known epochs all lie before ``E`` (the case above) is not judged.
