Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown with a failing case, and the plan was corrected before the RTL was written. A second review of the plan added the findings D1 to D5, and the partition port ``ev_stamp`` and the start tag came from it. The last column names the test or run that covers each finding, and whether it has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hand-off to a channel that tracks another signal left the old loop state in ``u_loop_ram``. An epoch event of the old signal, still queued, then wrote NCO words derived from the old signal over the new ones, about 4 kHz off.
     - serious
     - Every start, from the acquisition link or the host, goes through the loop engine. It clears the loop state, discards the queued event and increments the channel's generation, which every event carries. Events of an old generation are dropped.
     - Bench run ``handoff``: a hand-off to a tracking channel with its event queued. The first next words after the start must derive from the hand-off. Passes.
   * - R2
     - The 60 um spine band carried about 240 signals on about 250 tracks at the cut beside the centre region, 126% after the usual global-route adjustments.
     - serious
     - The band is 100 um high. Sample and event index wires were removed, each half shares one dump return, and scan pins sit below their group. About 130 signals cross that cut against about 475 tracks.
     - Top-level global route with zero overflow, with the congestion map in ``runs/``. The first global route of the top on a 100 um band overflowed (85,442, about 2,085 nets into the centre), because the floorplan let the top's own logic spread into the band. The centre is now sized without the band, the band is 180 um and kept empty for the first placement, and the top routes with no DRC fault (run records T3 and T4). Since runs T5 and T6, with the larger group of run G6, the top's global route ends with zero overflow, and its congestion report names no edge in the band.
   * - R3
     - AXI4-Lite ran on the internal divided clock with no clock leaving the block, so a host on the other core_clk phase had 0.7 ns of an 8 ns budget.
     - serious
     - axi_clk is forwarded on ``s_axi_aclk``, a generated clock on that port, and every ``s_axi_*`` delay counts from its edge at the pin.
     - Sign-off timing of ``s_axi_*`` against ``s_axi_aclk`` in ``func`` at both corners (not run yet), and the bench assertion that AXI outputs change only after ``s_axi_aclk`` edges, which holds in every run.
   * - R4
     - A five-word measurement record could be read across a loop engine update, mixing two epochs. At ten fixes a second that happens about once every 14 s.
     - serious
     - A read of a record's first word copies the record into a snapshot, interlocked with the loop engine's record writes. The other four words come from the snapshot.
     - Bench runs ``workload`` and ``host``: every record read is compared whole with one epoch of the model. Both pass, and the host run saw six reads overlap a record write.
   * - R5
     - Cancellation in strict epoch order used a strong pseudolite's dump from the previous code period when its epoch fell just after the served channel's. A third of the interference stayed, or doubled at a data bit change.
     - serious
     - Each strong channel contributes its dump whose epoch is nearest the served epoch, and the service waits for it when needed. The wait depends only on dump completion and has fixed limits (D2).
     - Bench run ``cancel``: two strong channels with epochs just before and just after a weak channel's. The corrected results must equal the model's. Passes.
   * - R6
     - In ``scan_shift`` the group's registered reset input was an ordinary scan flop, so a shifted 0 reset the group and emptied chains 8 to 11.
     - serious
     - The group's ``rst_n`` enters through a ``trk_reset_sync`` that ``test_mode`` holds inactive. No reset station is on a scan chain.
     - Scan shift simulation through every chain with patterns that put a 0 and a 1 in every position, with both resets pulsed during the shift. Passes on the placed netlists (4 group chains, 20 top chains), and fails when a station is put on a chain.
   * - R7
     - Two 784 um SRAMs side by side did not fit the 1,300 um centre region.
     - serious
     - The centre SRAMs are stacked two by two with a 40 um pin channel in each stack, pins facing the loop engine.
     - Floorplan check in CI (macros inside their region, orientation, halos) and the top placement run T2. Both pass.
   * - R8
     - 17,000 cells with a third of them scan flops cannot take 0.40 mm2, so 52% utilization and the 5:1 outline could not both hold at the first group size.
     - serious
     - Group area re-estimated from Liberty areas at about 1.5 mm2 of core. The outline is derived at RTL freeze from placed areas.
     - Utilization per group on the placed design (53.9% in run G3), and the outline derivation in the plan, to be repeated at RTL freeze.
   * - R9
     - An SRAM clock offset of -0.8 ns left the macros' data-input hold at about zero at the slow corner, and negative anywhere in the allowed landing range.
     - minor
     - SRAM clocks are planned 1.0 ns early.
     - Offset table script (planned against achieved) and hold at the SRAM pins in sign-off at both corners. Not run yet.
   * - D1
     - Events stamped on arrival at the top did not carry the sample of the epoch. Nine channels of one group with epochs on one sample got stamps up to 19 samples apart (about 144 m), and a lone event jittered by one sample.
     - serious
     - Each group counts samples, and the event carries the low 8 bits of its epoch's index on the new partition output ``ev_stamp``. The top extends it to the full index.
     - Bench run ``workload``: every record's epoch index equals the model's. Passes.
   * - D2
     - A served channel waited forever for the dump of a strong channel that was stopped, restarted or never started. If epochs were served strictly in order the whole bank stopped.
     - serious
     - The wait ends when a nearer dump can no longer come (``T >= 2E - e1 + 256``) or at 24,000 samples after the served epoch, and the strong channel then contributes nothing. Waiting events never block ready ones.
     - Bench run ``cancel``: a strong channel stopped while a weak channel waits. Passes.
   * - D3
     - A hand-off carried a code phase with no sample reference. A start delayed by 36 queued services began about 41 chips away from the signal.
     - serious
     - A hand-off carries a 16-bit sample tag. The channel starts at ``S = A + 4096 m`` with its phases advanced from the tag to ``S``.
     - Bench runs ``workload`` and ``handoff``: hand-offs issued while other services run, with records equal to the model's. Both pass.
   * - D4
     - Cancellation applies the raw prompt of a strong channel without the carrier phase difference between the two channels. At a 250 Hz difference the leakage turns 90 degrees per epoch, and fixed coefficients double the interference two epochs later.
     - serious
     - The loop engine reads the window start phase of both records (dump word 7) and turns the strong prompt by their difference, rounded to 1/64 cycle, with a 64-step table and the shared multiplier before the coefficients apply (Interface and behaviour, Cancellation). The partition is unchanged. A service with one strong channel takes 9 more cycles and one with two takes 14 more.
     - Bench run ``cancel``: two strong channels 300 kHz and 520 kHz from the weak ones, and a second epoch of each weak channel, give nine corrections at nine different angles, with records equal to the model's. Passes. The same run fails with the sign of the phase difference reversed and with the angle held at zero.
   * - D5
     - Coefficient writes that follow a bank swap request could corrupt the bank in use or the finished set.
     - serious
     - The swap's write response is held until the loop engine has changed banks, and the slave takes no other write meanwhile.
     - Bench run ``host``: a swap followed at once by coefficient writes. Passes.

Review of release 1.1
---------------------

Release 1.1 was reviewed before release 1.2 was planned. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - The GDS merge followed file dates, so a date-driven step merged the partition's GDS again, and a sign-off judged bytes that no partition run had judged.
     - serious
     - Every GDS merge, extraction and view of both levels and all three releases is keyed on the content of its inputs, as the layout stages are.
     - ``make signoff`` from a clean checkout, with the ``levels`` check of each top on the GDS that the partition's run judged (run R3).
   * - E2
     - ECO 1's goals were written after its first layout runs.
     - moderate
     - For release 1.2 the estimate and the goals of each stage were committed before that stage's first layout run.
     - ``runs/22_release_1_2.rst`` and the commit history of ``signoff/trk_group_eco2.toml`` and ``signoff/madoc_trk_eco2.toml``.
   * - E3
     - Decap had taken the free sites beside the loop engine, so the placer put 240 of ECO 1's cells up to 149 um from their start.
     - serious
     - Spare clusters stand beside the loop engine, its event queue and the host registers, and decap gives way to a cluster where its rows are full (Plan, Spare cells).
     - ``make check-spares``: every placed cell of both 1.2 levels lies within 200 um of a complete cluster.
   * - E4
     - The view-against-flat tables of the integration notes were release 1.0's.
     - minor
     - The integration notes give release 1.2's tables.
     - ``make checks-eco2`` (``check-views`` on runs G8 and T8).

Review of release 1.2
---------------------

Release 1.2 was reviewed before release 1.3 was planned. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The estimates of release 1.2 landed in the stages' own commits, three minutes apart, and the top's estimate cited a figure of the group stage's second layout run, so the history did not show that the goals came first.
     - moderate
     - For release 1.3 the estimate and the goals are a commit of their own (02ce132), made from the connection list before the stage's make target existed. Trial runs of the stage's scripts came before that commit, and the run record says so.
     - ``runs/23_release_1_3.rst`` and the commit history of ``signoff/madoc_trk_eco3.toml``.
   * - F2
     - The goals on cells removed (850 and 400) were set for decap, which the sign-off does not count as cells, so they judged nothing.
     - minor
     - Every goal of release 1.3 names a figure that the sign-off measures: cells added, removed, moved and resized at 0, and nets rerouted at the estimate of 25.
     - The ``goals`` and ``frozen`` checks of ``madoc_trk_eco3``.
   * - F3
     - Release 1.2's top LEF has new antenna values on ``acq_data[25]``.
     - minor
     - The pin check compares release 1.3's LEF with release 1.2's pin by pin and lists every change of antenna values.
     - ``make check-pins`` in ``make handoff``.
   * - F4
     - Chains 17 and 19 carry links of up to 931 um to the registers that they took in release 1.2.
     - minor
     - The links stay as they are until the next change that opens every layer, since release 1.3 may change metal only. The integration notes say so.
     - ``doc/integration.rst``, Release 1.3.

Review of release 1.3
---------------------

Release 1.3 was reviewed before release 1.4 was planned. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The estimate of release 1.3 landed after trial runs of the stage's scripts, so the history did not show that the goals came before the layout.
     - minor
     - The estimate and goals of release 1.4 are commit 2b5e71a, before any layout run with the 1.4 settings. The two analysis runs behind it built a clock tree and a placement on release 1.0's placed partition.
     - ``runs/24_release_1_4.rst`` and the commit history of ``signoff/trk_group_lp.toml``.
   * - G2
     - ``make -n signoff`` started real sign-off runs, because make runs a recipe line that names ``$(MAKE)`` even under ``-n``.
     - moderate
     - The lanes' line names its sub-makes through ``SUBMAKE``, so a dry run only prints it (a8da511).
     - ``make -n signoff`` in the working build started no sign-off run.
   * - G3
     - The ``late_flags`` case takes its earlier record from dump bank 0 only, and the 1.3 bench's runs take 40 to 50 s against the 40 s that the sign-off's help asks for.
     - minor
     - None: the bench is locked. Both stay listed in the README. Release 1.4's gated clocks make the bench's runs slower still (64 s at the top).
     - The sign-off's bench check, which notes the time.
   * - G4
     - CI took 27.0 min against an aim of about 20 min.
     - moderate
     - CI runs its layout steps beside the sign-off runs and drops steps that others repeat. The README names what it leaves out.
     - CI on four cores from a fresh clone of a9ebd06, 20.6 min, 17 of 17 steps.

Review of the release 1.4 change
--------------------------------

The RTL change of release 1.4 (plan, Clock gating of holding registers) was reviewed against the requirements and the plan. The review ran release 1.3 and 1.4 in lockstep in the same testbench, comparing 193 register banks and the ports every cycle over all eleven runs of the top and both runs of the partition, with no difference while ``test_mode`` is low, and it caught a planted fault. It found no fault of function. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - Seven gates take their enable partly from registers of the other core clock: the spine's ``u_write_issue_gate`` and ``u_read_issue_gate`` and the four gates of ``trk_phase_advance`` read the host's axi_clk registers, and the host's ``u_rdata_gate`` reads ``u_spine.host_read_done`` on core_clk.
     - minor
     - None in the RTL. core_clk and axi_clk are synchronous and timed both ways (Clocks), and these enables were multiplexer selects on the same paths in release 1.3. The plan now names them.
     - The sign-off's slack check of ``madoc_trk_lp`` (run T10), which passes. The review's own timing of the routed top read gate setup of 1.83 to 5.16 ns at the slow corner and hold of 0.47 to 1.00 ns at the fast one.
   * - P2
     - Six enables are deeper than the plan's few levels of logic, up to 15 levels (``u_return_high_gate``, 1.73 ns of slack), and the event queue's ``candidate_*`` keeps its multiplexer for an enable of the same depth.
     - minor
     - The plan now gives the deepest enables and their slack. They are the block's worst gate checks, and the review's timing of the routed top read 1.73 ns of slack on the deepest.
     - The sign-off's slack check of ``madoc_trk_lp`` (run T10).
   * - P3
     - The top's hold cells rose from 1,074 (1.35% of its standard-cell area) to 1,623 (2.58%), on scan data pins between gated and free-running neighbours and on some functional data pins.
     - minor
     - None against the limit of 8%. The run record gives the figure.
     - ``make targets-lp`` (levels), ``runs/24_release_1_4.rst``.

Review of the release 1.5 mends
-------------------------------

The mends of release 1.5 (plan, Release 1.5 mends) were reviewed against the requirements, the plan and the specification, with the RTL of releases 1.4 and 1.5 in a testbench of the review's own that drives ``madoc_trk`` at its ports. Each finding below came with a simulation that fails. The fixes went into the same RTL patch before any layout run was signed off, and the failing cases of R1 to R3 pass on the patch as committed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four stops of a channel whose record waited behind five others in the drain still served that record, because the partition compared the two-bit generation only when the drain ended, and the generation had come round again by then. Release 1.4 fails the same input.
     - major
     - The partition marks a staged or draining record as old when a start go or stop of its channel arrives, or when it is staged with another generation than the channel's, and sends no event for an old record.
     - The review's case at offsets 6 to 16, and the bench run for the generation fault.
   * - R2
     - A start followed by three stops served a record of the run that the start ended. The wait between commands was loaded only when the start was taken, and it had run out before the start's last write was granted.
     - major
     - The wait is loaded in every state of a start or stop and while its last write has not been granted.
     - The review's case with four and six channels at offsets 9 to 32.
   * - R3
     - A service that started again just after a ``STRONG`` write named another channel read that channel's record with the old channel's epochs, from a bank never written.
     - major
     - The event queue takes a ``STRONG`` write only while the loop engine is idle, so a service that starts again reads the ``STRONG`` of its start, whose views stay valid (release 1.7, plan, Release 1.6 and 1.7 mends).
     - The review's case with the ``STRONG`` write swept over 30 cycles, and the checks ``strong_restart`` and ``strong_restart_late`` of the bench run ``release_1_5``.
   * - R4
     - The rules did not say what a restart takes again, and the reference model has no restart, so a restart where nothing was overwritten gives another record than the model.
     - moderate
     - The specification states that a restart keeps the ``STRONG`` of its start and takes the gains and the known epochs again. The model stops with a timing hazard where a chosen strong record's event arrives within 24 samples after a service starts, and the bench run for the fault accepts either record.
     - The case generator over all its timings, and the bench run for the strong record fault.
   * - R5
     - A burst of eight host stops holds a waiting hand-off for 119 cycles, where release 1.4 took it after 5, and holds the services for the burst.
     - minor
     - None. Host starts and stops go before a waiting hand-off by the specification, and each waits about 11 cycles after the one before. The plan gives the cost.
     - The review's timing case.
   * - R6
     - The plan's costs missed a restart of 67 cycles with two strong channels, the wait after a start and 14 control registers at the top.
     - minor
     - The plan gives the costs as measured and counted.
     - None needed.
