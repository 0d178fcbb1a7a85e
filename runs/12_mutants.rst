M1: tests for the surviving mutants
===================================

The sign-off mutation check of runs G6 and T6 left 6 survivors in ``trk_group`` (4 of 30 general, 2 of 20 control) and 7 in ``madoc_trk`` (4 of 30 general, 3 of 20 control). The draw is fixed by the frozen RTL, so every survivor was answered by a test written from the specification, or else by the argument below for why it stands. The RTL was not changed. The work took three rounds. The first changed only the testbench. The second added two bench runs and a bench case, after two sentences were added to the specification (see Specification). The same runs serve both levels. The third added a bench of ``trk_group`` alone, which the group's sign-off configuration runs as an extra bench. Sign-off counts an extra bench in the coverage and mutation checks but not at a release, so the release figures of the group are those of the second round.

Testbench changes
-----------------

The ``resets`` run starts the six spare channels in group 0 instead of group 3, and queues their six hand-offs together, so each hand-off waits in the link while the loop engine starts the one before it. Each spare channel must give two records before the first reset, so that both of its dump banks hold a record when the bench compares them across ``rst_n``. The two probes of each group in the bank probes (local channels 0 and 3) now share a code phase, so every epoch of one is an epoch of the other, and both records wait for the dump buffer at once.

The ``saturation`` run has two more checks after the saturation figures. Four bursts of 32 samples at 50 MHz, each followed by 101 samples at 40 MHz, start at different FIFO positions and never leave more than four samples waiting, so ``SAMPLE_COUNT`` must grow by every sample given and ``OVERFLOW`` must stay zero. Then 60 ``scan_clk`` edges are given with ``test_mode`` high and ``scan_en`` low, while ``core_clk`` and ``samp_clk`` do not reach the design, and ``SAMPLE_COUNT`` must grow by at least 16. ``test_mode`` changes only while all three clocks are low. The port monitors skip the ``s_axi_aclk`` checks while ``scan_clk`` drives it.

The second round added the following.

* A check of the event fields at the ports of every ``trk_group`` instance was written and then taken out again (see trk_group 17 and 93 below).
* The ``writes`` run stops and then starts each of the 24 channels by a hand-off, and writes a code word to the next group while each start's go is still on its way to the channel. ``cw_addr`` is common to all groups, so that write changes the pins of the started group too. The bench drives the hand-off one ``core_clk`` cycle after an ``s_axi_aclk`` edge for odd offsets, so the code writes reach the spine at eight offsets one cycle apart around the go, and channel ``n`` takes offset ``n mod 8`` at channel slot ``n mod 3``. Every channel must give a correct first record. The run takes 25,000 ``core_clk`` cycles.
* The ``strong_stop`` run plays a new case from the reference model, in which a strong channel is stopped while enabled shortly before a weak channel's epoch (Bench cases, section Cases).

The third round added the partition bench ``tb/trk_group_tb.sv``, which drives the pins of ``trk_group`` as the Partition ports section of the interface specification allows and reaches nothing inside it. Samples come every three cycles, and a reference of its own follows each channel's code phase from the writes and samples at the pins, so every event is compared with the epoch that should give it (channel, bank, generation and stamp), no event may come more than 200 samples after its epoch, and none may come without one. Between events the four fields must hold the last event's values, and from the second cycle of ``rst_n`` until the first event after it they must be zero. ``cw_addr`` and ``cw_data`` take random values between writes, and ``dr_data`` must stay zero, because the bench makes no reads. It has two runs:

* ``events`` writes a code, starts all six channels with a code rate just under one chip a sample and first windows of 40 to 155 samples, and changes the next code rate of channel 2 after 400 samples. Once every channel has given three events, ``rst_n`` is applied for five cycles right after an event of channel 5 in bank 1 with a nonzero stamp, and channel 4 is started again and must give one event. The run takes 10,088 cycles.
* ``stops`` makes 108 starts, each with a first window of 40 samples and stopped about 15 samples into it, and each stopped channel must give no event. The stop is sent 0 to 5 cycles after a sample to each of the six channels, and another slot write follows exactly three cycles later: a next to another channel of the same engine, a next to the channel in the same place of the other engine, or the start phase of the following start. All six channels are then started once more without a stop and must each give one event. The run takes 18,168 cycles.

``make -f tools/checks.mk group-bench-sim`` runs both in the simulator named in ``tools/README.rst``. With ``GROUP_BENCH_CASE`` set to a folder under ``tests/cases/``, the target first spoils ``trk_group.sv`` with that folder's ``edit.py`` and must then fail. ``group_bench_stamp_follows`` (the change of mutant 93) and ``group_bench_channel_unreset`` (that of mutant 17) fail both runs, and ``group_bench_stop_lost`` (that of mutant 20) fails ``stops`` with "event with channel 3 bank 0 generation 1 stamp 135, none due for that channel".

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Outcome
   * - madoc_trk 4
     - ``drain_done`` of group 2 set for the channel last drained
     - Caught (``resets``). The record of local channel 3 is lost when channels 0 and 3 reach an epoch on the same sample after channel 3 was drained last. The bank probes now do this in every group.
   * - madoc_trk 16
     - read pointer synchronizer bit 3 inverted in the sample FIFO
     - Caught (``saturation``). The write side sees the FIFO full at some fill levels of 1 to 7, and drops samples in the 50 MHz bursts (516 of 532 samples counted, ``OVERFLOW`` 16).
   * - madoc_trk 20
     - ``scan_clk`` stuck at 1 at the sample clock mux
     - Caught (``saturation``). With ``test_mode`` high the sample side gets no clock, and 60 ``scan_clk`` edges took 1 sample instead of 26.
   * - madoc_trk 105
     - ``acq_ready`` rises one cycle after a complete hand-off even while the link still holds it
     - Caught (``resets``). The next queued hand-off overwrites the one that waits, and spare channels 1, 3 and 4 never start.
   * - madoc_trk 21
     - known-epoch count of channel 6 read with bit 1 set by the scan of the event queue (the label ``known[13]`` names bit 13 of the packed vector, which is bit 1 of channel 6)
     - Caught (``strong_stop``). After the strong channel's stop the queue still sees two known epochs, releases the weak epoch at ``T = 2E - e1 + 256`` and applies the stale strong record.
   * - madoc_trk 94
     - host register file loaded in every ``axi_clk`` cycle
     - Stands. See below.
   * - madoc_trk 107
     - ``ev_bank`` of group 1 loaded in every cycle
     - Stands at the top. See below.
   * - trk_group 22
     - ``control0`` of engine 1 without its reset
     - Stands. See below.
   * - trk_group 24
     - engine 0 asks for a refill of the word ahead at every turn
     - Stands. See below.
   * - trk_group 17
     - ``ev_chan`` without its reset
     - Caught by the partition bench (``events``), stands at a release. See below.
   * - trk_group 93
     - ``ev_stamp`` loaded while ``ev_valid`` is low
     - Caught by the partition bench (``events``), stands at a release. See below.
   * - trk_group 102
     - ``slot_go[1]`` follows the last write address in every cycle
     - Caught (``writes``). The go of channel 0 is lost when the code write to group 1 reaches the pins while the go waits in slot 1, and channel 0 gives no record.
   * - trk_group 20
     - stops of engine 1 lost on the older write slot
     - Caught by the partition bench (``stops``), stands at a release. See below.

Mutants that stand
~~~~~~~~~~~~~~~~~~

**madoc_trk 94.** The register file of the host takes ``write_address`` and ``write_data`` in every ``axi_clk`` cycle instead of only in the execute state. Both hold the last accepted write until the next one is accepted, and each register that such a load writes is a function of them and of ``code_word``, ``code_group``, ``code_broadcast`` and ``coef_low``, which only a write to another address changes. The repeated loads therefore write the values that the execute state wrote, until the next write's own execute state. The handshakes, held responses and action requests come from the write state machine, which the change does not touch. No port changes in either mode.

**trk_group 17 and 93, madoc_trk 107.** Mutant 17 keeps ``ev_chan`` through ``rst_n``, mutant 93 lets ``ev_stamp`` follow the record being drained between events, and mutant 107 does the same with ``ev_bank`` of group 1. The specification now forbids all three at the partition ports, but the top reads the event fields only with ``ev_valid``, and in the event's cycle each holds the event's value. ``ev_stamp`` and ``ev_bank`` are loaded in the cycle before the event from the same record, while its last words are written, so they already hold the event's values. No port of the top changes in functional operation, and after test mode the state is undefined until ``rst_n``.

A check of the fields at the groups' ports catches all three. It was written as a module bound into ``trk_group`` (an earlier form named ``dut.u_group0`` to ``dut.u_group3``), which requires the fields to be zero while ``rst_n`` is low and to change only in a cycle with ``ev_valid`` high. With it, the group's mutation check caught 17 and 93 in every run (``build/signoff/mut_group2``, 27 of 30 general and 20 of 20 control). The top's mutation check simulates one flat netlist with no ``trk_group`` left, so the bound check was absent there and 107 survived (``build/signoff/mut_top2``), and the form with ``dut.u_group0`` did not build at all. The sign-off design check then failed with ``bench/inside`` ("1 places where the bench reaches inside the design: tb/group_ports.svh:63 bind trk_group", ``build/signoff/func_top2``), because a sign-off bench may not reach inside the design. The check was taken out. The third round put the same rules into the partition bench, at the group's own ports. In ``build/signoff/mut_group4`` it caught 17 in ``events`` ("ev_valid 0 and channel 15 bank 0 generation 0 stamp 0 during rst_n, expected zero", from the random start of the mutation runs; from a start of zeros the same run fails at its second reset, with channel 5) and 93 in ``events`` ("event fields changed from channel 0 bank 0 generation 0 stamp 0 to channel 0 bank 0 generation 0 stamp 255 with ev_valid low"). Sign-off does not count the partition bench at a release, so 17 and 93 stand there for the reasons above. 107 is a mutant of the top and stands.

**trk_group 22.** ``control0`` of engine 1 keeps its input ``control0_next`` but loses its asynchronous reset. ``control0_next`` is formed from ``control2`` and the two write paths, never from ``control0`` itself, and both are zero while the partition's reset station holds ``reset_n`` low. The station keeps ``reset_n`` low for at least two core_clk edges after ``rst_n`` rises, whatever the pulse length, so ``control0`` is zero at every release, as in the original. With ``test_mode`` high the station never asserts ``reset_n`` in either design. A difference needs ``reset_n`` low with no core_clk edge, which only a ``test_mode`` low pulse shorter than a core_clk period during ``rst_n`` can give. Resets does not count that as a reset.

**trk_group 24.** ``need_ahead`` is always true in engine 0, so each active or armed channel of that engine asks for the word ahead whenever it has no refill pending, at most once in six cycles per channel. The refill writes that word into the window half that already holds it, or should, so the chips are the same unless the host has rewritten that code word, where the specification leaves the channel's chips undefined for two words. Host writes and reads keep their priority over refills, so their timing does not change. Engine 0's requests fill at most three cycles in six, engine 1 is granted in the others, and a refill has at least 61 chips of slack, so no tap of engine 1 reads a stale word. The records, events and read data are unchanged.

**trk_group 20.** Engine 1 ignores a stop that arrives through the slot that the pointer names. That slot is the older of two waiting writes, so a stop is lost only if a second write that loads a slot (next, start phase, start rate, start go or stop, to the same group) reaches the pins while the stop still waits. The pins take a write at most every three cycles, and a slot write waits at most until the sweep of the current sample reaches stage 2 and the write slot counter comes round to its channel. The stop must therefore be followed by the second write exactly three cycles later, and still wait in the cycle after that write loads.

From the top this cannot happen. Host code writes are of kind 0 and load no slot, so only the loop engine sends such writes. After the stop leaves its output register the loop engine is idle. Its next write is a start phase, a next or another stop. A start phase waits for the phase advance, which takes 16 cycles or more from the take. A next waits for the twelve dump reads of a service and the discriminators. Another stop needs a new ``STOP_CMD`` handshake at the host port, whose response is held until the first stop is taken. In the spine a loop engine write is held for at most the group's three-cycle spacing and one turn of a waiting host code write, and a later loop engine write never overtakes an earlier one. Two loop engine writes to one group, the first a stop, therefore reach the pins at least 13 cycles apart, which is far more than the longest slot wait. This is an argument from the RTL and was not measured.

The partition bench drives the pins directly and sends exactly that sequence (its ``stops`` run). In ``build/signoff/mut_group4`` it caught 20 with "event with channel 3 bank 0 generation 1 stamp 135, none due for that channel", followed by further events of stopped channels 3 and 4. At a release the argument above is the answer.

A fourth round added the top's run ``stop_crowding``, written from the host stop, the acquisition hand-off, the spine's alternation of its two write sources and the rule that a stopped channel gives no further record or event. In each group and round it stops a running channel of each engine with ``STOP_CMD`` and starts two others of the group by hand-offs, whose second beat transfers from 22 cycles before to 21 cycles after the ``s_axi_aclk`` edge after which the stop is presented, one offset for each group and round. Over that range the start first holds back the stop and then waits behind it, and from offset 17 also behind a second host stop, which the first step of each group sends straight after the first stop's response. A broadcast code write follows every stop. Each of the 44 offsets is taken with the stop in both engines, 88 stops of running channels and 44 second stops in all. A stopped channel must leave its record and dump bank 1 unchanged (no channel writes bank 1 in this run), and every started channel must give its first record as predicted. The run takes 30,530 core_clk cycles (230 us simulated, 0.45 s in Verilator). It passes in ``build/signoff/stop_top`` and ``build/signoff/stop_group`` (``--only lock,design,bench``) and in the simulator (``make -f tools/checks.mk top-bench-sim``), and fails on ``tests/cases/top_bench_stop_ignored``, where engine 1 ignores every stop, with "channel 3 wrote dump bank 1 after its stop: word 7 held xxxxxxxx, then 3ef0fffe".

It does not catch 20: with ``TOP_BENCH_CASE=tests/cases/group_bench_stop_lost`` all nine runs pass in the simulator. The monitor ``tests/stop_window/stop_window.sv``, bound into every ``trk_group`` through ``BENCH_EXTRA`` and kept out of the sign-off bench, measured the argument above. Over the nine runs 175 stops reached the groups' pins. The closest slot write followed 9 cycles after a stop (the second host stop, closer than the 13 cycles of the argument but still well past the longest slot wait), a hand-off's start phase came 19 cycles or more after one, no slot write loaded while a stop waited and every stop reached its engine through the newer slot. In the partition bench's ``stops`` run the same monitor counts 107 slot writes exactly 3 cycles after a stop and 36 stops through the older slot. ``--only design,bench,mutants -j 4 --out build/signoff/stop_mut_group`` again caught 20 only in ``stops`` and left 22 and 24 (28 of 30 general, 20 of 20 control), with "all: 86.7% by the design's own bench alone, which is what binds at a release" and the same note of 95.0% for control. ``--only design,bench,coverage,mutants -j 4 --out build/signoff/stop_mut_top`` caught 30 of 30 general and 19 of 20 control, with 107 the only survivor, and coverage stayed at 99.408% of lines and 97.724% of branches. That run proved 94 equivalent, with 99 and 103, and counted 20 other control mutants, where 94 had survived in ``mut_top2``. At a release the argument above remains the answer for 20. A whole ``make signoff`` with the new run then passed at both levels on the layouts of G7 and T7 (SIGNOFF PASS, ``record`` equal, ``gatesim`` now 18 items at the group), and there the top's mutation check counted 94 and 107 as survivors again, as at the release, so 94 keeps its argument. CI passed in a fresh clone at the same commit.

Specification
-------------

Two sentences were added to the interface specification. The row of the event ports in the Partition ports table now says that ``ev_chan``, ``ev_bank``, ``ev_gen`` and ``ev_stamp`` are zero after ``rst_n``, take an event's values in the cycle in which ``ev_valid`` is high, and hold them until the next event. Resets now says that with ``test_mode`` high and ``scan_en`` low every register takes its functional input at each rising edge of ``scan_clk`` with every clock gate open, and that the state of every register is undefined after test mode until ``rst_n`` has been applied. No check in the top's bench can follow the first sentence, for the reason given under trk_group 17 and 93, but the partition bench does. The test-mode capture check follows the second.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before (G6, T6)
     - First round
     - Second round
     - Third round, with the partition bench
   * - trk_group, general
     - 26 of 30
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - trk_group, control
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 20 of 20
   * - madoc_trk, general
     - 26 of 30
     - 29 of 30
     - 30 of 30
     - not run
   * - madoc_trk, control
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - not run

The first round is ``--only mutants --out build/signoff/mut_group`` and ``build/signoff/mut_top``. The second is ``--only mutants -j 4 --out build/signoff/mut_group3`` and ``build/signoff/mut_top2``, run one at a time. ``mut_top2`` ran while the bound port check was still in the testbench, where it had nothing to bind to in the flat netlist, and was not repeated after the check was taken out. In the second round ``trk_group`` 102 was caught by ``writes`` and ``madoc_trk`` 21 by ``strong_stop``. The survivors are ``trk_group`` 17, 20, 22, 24 and 93 and ``madoc_trk`` 94 and 107, each argued above. The group stands at 87% general and 95% control, and the top at 100% and 90%.

The third round is ``--only design,bench,mutants -j 4 --out build/signoff/mut_group4`` on the group, with the partition bench as an extra bench. The design and bench checks passed. The mutation check caught 17 and 93 in ``events`` and 20 in ``stops``, and left 22 and 24, which are argued above: 93.3% general and 100% control. Sign-off notes that the group's own bench alone gives 86.7% and 95.0%, "which is what binds at a release", so the release figures stay at 87% and 95%. The top does not use the partition bench, and its mutation check was not run again.

.. list-table:: Bench runs, Verilator through the sign-off command
   :header-rows: 1

   * - Run
     - Simulated, G6 (us)
     - Simulated, now (us)
     - Wall, G6 (s)
     - Wall, first round (s)
     - Wall, second round (s)
   * - workload
     - 2,000
     - 2,000
     - 6.18
     - 3.74
     - 4.21
   * - saturation
     - 137
     - 155
     - 0.47
     - 0.35
     - 0.34
   * - resets
     - 727
     - 765
     - 2.28
     - 1.55
     - 1.94
   * - host
     - 597
     - 597
     - 2.35
     - 1.39
     - 1.50
   * - handoff
     - 1,000
     - 1,000
     - 3.79
     - 2.44
     - 3.16
   * - cancel
     - 2,000
     - 2,000
     - 4.97
     - 3.92
     - 4.57
   * - strong_stop
     -
     - 982
     -
     -
     - 2.35
   * - writes
     -
     - 187
     -
     -
     - 0.55
   * - total
     -
     -
     - 20.03
     - 13.39
     - 18.61

G6 is the bench check of run G6, the first round is the top's bench check in ``build/signoff/func_top``, and the second is the one in ``build/signoff/func_top3``. Verilator prints whole milliseconds above 1 ms. The wall times were taken on machines loaded differently (another sign-off ran beside the second round), so only the simulated times compare. The first round's checks added 18 us to ``saturation`` and 38 us to ``resets``, and the second round adds two runs of 982 us and 187 us. All eight runs stay well under the 40 s that the bench allows together.

.. list-table:: Partition bench runs, third round
   :header-rows: 1

   * - Run
     - Cycles
     - Simulated (us)
     - Wall, Verilator (s)
   * - events
     - 10,088
     - 76
     - 0.044
   * - stops
     - 18,168
     - 137
     - 0.107

The wall times are the simulation times that Verilator printed in the mutation check's run without a mutant (``build/signoff/mut_group4``), without the build. The sign-off bench check does not run an extra bench, and its design check listed only the top's eight runs, so neither check judged the partition bench itself. Both runs also pass in the simulator named in ``tools/README.rst`` (``make -f tools/checks.mk group-bench-sim``, seed 1), at the same simulated times, where the kit's dual-port RAM model prints hold warnings that do not end a run.

The second round's ``--only design,bench,coverage`` passed at both levels (``--out build/signoff/func_top3`` and ``build/signoff/func_group3``). Coverage did not change: ``madoc_trk`` 99.408% of lines and 97.724% of branches. ``python3 model/gen_cases.py --check`` passes with the new case, and all eight runs also pass in the simulator named in ``tools/README.rst`` (seed 1).

Not checked: gate-level simulation of the new runs (the sign-off ``gatesim`` check) was not run, nor any other check of a full sign-off run. The coverage check was not run with the partition bench. The top's mutation check was not repeated after the port check was taken out. The argument that ``trk_group`` 20 cannot occur from the top was not tested by simulation. The record check compares the workload's figures, which did not change.
