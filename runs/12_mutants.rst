M1: tests for the surviving mutants
===================================

The sign-off mutation check of runs G6 and T6 left 6 survivors in ``trk_group`` (4 of 30 general, 2 of 20 control) and 7 in ``madoc_trk`` (4 of 30 general, 3 of 20 control). The draw is fixed by the frozen RTL, so every survivor was answered by a test written from the specification, or else by the argument below for why it stands. The RTL and the bench cases were not changed. Every new check is in the testbench, and the same runs now serve both levels.

Testbench changes
-----------------

The ``resets`` run starts the six spare channels in group 0 instead of group 3, and queues their six hand-offs together, so each hand-off waits in the link while the loop engine starts the one before it. Each spare channel must give two records before the first reset, so that both of its dump banks hold a record when the bench compares them across ``rst_n``. The two probes of each group in the bank probes (local channels 0 and 3) now share a code phase, so every epoch of one is an epoch of the other, and both records wait for the dump buffer at once.

The ``saturation`` run has two more checks after the saturation figures. Four bursts of 32 samples at 50 MHz, each followed by 101 samples at 40 MHz, start at different FIFO positions and never leave more than four samples waiting, so ``SAMPLE_COUNT`` must grow by every sample given and ``OVERFLOW`` must stay zero. Then 60 ``scan_clk`` edges are given with ``test_mode`` high and ``scan_en`` low, while ``core_clk`` and ``samp_clk`` do not reach the design, and ``SAMPLE_COUNT`` must grow by at least 16. ``test_mode`` changes only while all three clocks are low. The port monitors skip the ``s_axi_aclk`` checks while ``scan_clk`` drives it.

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
     - known-epoch count of channel 13 read with bit 1 set when channel 13 is a strong channel
     - Not answered yet. See below.
   * - madoc_trk 94
     - host register file loaded in every ``axi_clk`` cycle
     - Stands. See below.
   * - madoc_trk 107
     - ``ev_bank`` of group 1 loaded in every cycle
     - Stands in functional operation. See below.
   * - trk_group 22
     - ``control0`` of engine 1 without its reset
     - Stands. See below.
   * - trk_group 24
     - engine 0 asks for a refill of the word ahead at every turn
     - Stands. See below.
   * - trk_group 17, 20, 93
     - ``ev_chan`` without its reset, stops of engine 1 lost on the older write slot, and ``ev_stamp`` loaded while ``ev_valid`` is low
     - Not answered yet. Each changes only the partition's own pins in a way that the top never drives or never reads. See below.
   * - trk_group 102
     - ``slot_go[1]`` follows the last write address in every cycle
     - Not answered yet. See below.

Mutants that stand
~~~~~~~~~~~~~~~~~~

**madoc_trk 94.** The register file of the host takes ``write_address`` and ``write_data`` in every ``axi_clk`` cycle instead of only in the execute state. Both hold the last accepted write until the next one is accepted, and each register that such a load writes is a function of them and of ``code_word``, ``code_group``, ``code_broadcast`` and ``coef_low``, which only a write to another address changes. The repeated loads therefore write the values that the execute state wrote, until the next write's own execute state. The handshakes, held responses and action requests come from the write state machine, which the change does not touch. No port changes in either mode.

**madoc_trk 107.** ``ev_bank`` of group 1 is loaded in every cycle, so it differs only while ``ev_valid`` is low. In the cycle after an event the original and the mutant load the same ``event_bank``. The spine carries ``ev_bank`` to the event queue, where it is used only for an accepted event (``latest_bank`` on a clock that ``accept`` enables, and the strong channel's view on ``view_accept``), and ``accept`` needs the event's valid bit. No port changes in functional operation. With ``test_mode`` high the clock gates are open, so ``latest_bank`` takes the idle value on every capture edge, and a port could differ only if functional operation then resumed without ``rst_n``. The specification does not say what state test mode leaves, and the sentence proposed below would close that.

**trk_group 22.** ``control0`` of engine 1 keeps its input ``control0_next`` but loses its asynchronous reset. ``control0_next`` is formed from ``control2`` and the two write paths, never from ``control0`` itself, and both are zero while the partition's reset station holds ``reset_n`` low. The station keeps ``reset_n`` low for at least two core_clk edges after ``rst_n`` rises, whatever the pulse length, so ``control0`` is zero at every release, as in the original. With ``test_mode`` high the station never asserts ``reset_n`` in either design. A difference needs ``reset_n`` low with no core_clk edge, which only a ``test_mode`` low pulse shorter than a core_clk period during ``rst_n`` can give. Resets does not count that as a reset.

**trk_group 24.** ``need_ahead`` is always true in engine 0, so each active or armed channel of that engine asks for the word ahead whenever it has no refill pending, at most once in six cycles per channel. The refill writes that word into the window half that already holds it, or should, so the chips are the same unless the host has rewritten that code word, where the specification leaves the channel's chips undefined for two words. Host writes and reads keep their priority over refills, so their timing does not change. Engine 0's requests fill at most three cycles in six, engine 1 is granted in the others, and a refill has at least 61 chips of slack, so no tap of engine 1 reads a stale word. The records, events and read data are unchanged.

Mutants not answered yet
~~~~~~~~~~~~~~~~~~~~~~~~

**trk_group 17, 20 and 93** can only be caught by a bench of ``trk_group`` itself, which this run did not add. The top reads ``ev_chan``, ``ev_bank``, ``ev_stamp`` and ``ev_gen`` only with ``ev_valid``, so mutant 17 (``ev_chan`` keeps its value across ``rst_n``) and mutant 93 (``ev_stamp`` follows the record being drained between events) change nothing at the top's ports. The specification does require mutant 17's value: ``rst_n`` clears every register of the groups, and ``ev_chan`` comes from a register. It says nothing of the event fields between events, so mutant 93 needs the sentence proposed below. Mutant 20 loses a stop of engine 1 that is still waiting in the older write slot when the next channel write arrives three cycles later. The loop engine never sends a channel write within about 18 cycles after a stop, so the top cannot show it, but the partition's port rule (one write every three cycles) allows it. A partition bench would send a stop followed by another channel write three cycles later, and check that the stopped channel gives no event, that the event fields are zero through a reset and until the first event, and that they hold between events.

**trk_group 102.** ``slot_go[1]`` follows the kind of the last write at the partition pins while slot 1 waits. A start whose go write waits in slot 1 is lost when any other write reaches the group's half of the spine before the go reaches its channel, and a waiting next or stop becomes a start. From the top this needs a write to any group within three to six cycles after a go. The loop engine's own writes never come that close, but host code writes, which alternate with the loop engine's writes in the spine, can. A run that starts channels by hand-off while the host writes code words to an unused code number would catch it, but the bench does not yet do this deterministically.

**madoc_trk 21.** Channel 13 is a strong channel in the ``cancel`` case, and the mutant makes the event queue see two known epochs of it after its stop. The waiting epoch then ends at ``T >= 2E - e1 + 256`` and uses the stale epoch ``e1`` when it lies within 24,000 samples of ``E``. In ``cancel`` the stop comes more than 24,000 samples before that epoch, so the result is the same. A case generated by the model, with a strong channel restarted or stopped within a few thousand samples before a weak channel's epoch, would catch it. It has not been written.

Proposed specification sentences
--------------------------------

* Partition ports, the row of ``ev_valid``: "``ev_chan``, ``ev_bank``, ``ev_gen`` and ``ev_stamp`` change only in a cycle in which ``ev_valid`` is high, and are zero from ``rst_n`` until the first event."
* Resets, after the paragraph on ``scan_shift`` mode: "With ``test_mode`` high and ``scan_en`` low, every register takes its functional input on each rising edge of ``scan_clk``, with every clock gate open, so samples are taken and counted with ``scan_clk`` in place of ``samp_clk`` and ``core_clk``. After ``test_mode`` has been high, the state of every register is undefined until ``rst_n`` is applied."

The new test-mode check relies on the first of these two Resets sentences, which the present text (every register is clocked by ``scan_clk``) implies but does not state.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before (G6, T6)
     - After
     - Run
   * - trk_group, general
     - 26 of 30
     - 26 of 30
     - ``--only mutants --out build/signoff/mut_group``
   * - trk_group, control
     - 18 of 20
     - 18 of 20
     - ``--only mutants --out build/signoff/mut_group``
   * - madoc_trk, general
     - 26 of 30
     - 29 of 30
     - ``--only mutants --out build/signoff/mut_top``
   * - madoc_trk, control
     - 17 of 20
     - 18 of 20
     - ``--only mutants --out build/signoff/mut_top``

The top's count rose from 87% to 97% general and from 85% to 90% control. The group's stayed at 87% and 90%, because its four remaining answers need a bench of the partition itself. ``--only lock,design,bench,coverage`` then passed at both levels (``--out build/signoff/func_group`` and ``build/signoff/func_top``), with ``lock`` not applicable outside the main checkout. Coverage did not change: ``trk_group`` 100% of lines and 99.123% of branches, ``madoc_trk`` 99.408% and 97.724%, as in G6 and T6. The top's ``bench`` check first failed on the new ``scan_clk`` edges, because ``design.json`` gave ``scan_clk`` no period. It now gives 40.0 ns, the period that the test-mode run applies. The mutants runs came before that edit, which changes no run.

.. list-table:: Bench runs, Verilator through the sign-off command
   :header-rows: 1

   * - Run
     - Simulated, before (us)
     - Simulated, after (us)
     - Wall, before (s)
     - Wall, after (s)
   * - workload
     - 2,000
     - 2,000
     - 6.18
     - 3.74
   * - saturation
     - 137
     - 155
     - 0.47
     - 0.35
   * - resets
     - 727
     - 765
     - 2.28
     - 1.55
   * - host
     - 597
     - 597
     - 2.35
     - 1.39
   * - handoff
     - 1,000
     - 1,000
     - 3.79
     - 2.44
   * - cancel
     - 2,000
     - 2,000
     - 4.97
     - 3.92
   * - total
     -
     -
     - 20.03
     - 13.39

Before is the bench check of run G6, and after is the top's bench check in ``build/signoff/func_top``. Verilator prints whole milliseconds above 1 ms. The wall times were taken on a machine loaded differently, so only the simulated times compare: the new checks add 18 us to ``saturation`` and 38 us to ``resets``. All six runs also pass in the simulator named in ``tools/README.rst`` (seed 1), and ``python3 model/gen_cases.py --check`` passes.

Not checked: gate-level simulation of the new runs (the sign-off ``gatesim`` check) was not run, nor any other check of a full sign-off run. The record check compares the workload's figures, which did not change.
