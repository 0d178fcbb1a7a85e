Interface and behaviour
=======================

Madoc-TRK tracks up to ``CHANNELS`` signals at once (24 with two engines a group, up to 48 with four). Each channel wipes its own carrier off a common complex baseband stream, correlates the result with a local copy of its spreading code at five code offsets, and hands the sums to a central loop engine once per code period. The loop engine closes the carrier and code loops, writes new NCO words back to the channel and leaves a measurement record for the host. This page gives every rule that is visible at the ports of ``madoc_trk`` and of the partition ``trk_group``, and the arithmetic that fixes each result to the bit. It describes release 1.6. Earlier releases differ in the rules given under Revisions. The reference model in ``model/`` implements the rules of release 1.0, and the models of releases 1.1, 1.3 and 1.5 are made from it by the patches in ``eco/``.

Numbers are two's complement where signed. Sample indices are 32 bits wide and are compared by their difference modulo 2^32, read as signed. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity. Widths wrap unless a rule says otherwise.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ENGINES``
     - 2
     - correlator engines per group (package ``trk_pkg``), set from the first synthesis count
   * - ``GROUP_CHANNELS``
     - 6
     - channels per group, ``3 * ENGINES``
   * - ``CHANNELS``
     - 24
     - channels in the bank, ``4 * GROUP_CHANNELS``
   * - ``GROUP_READ_LATENCY``
     - 4
     - core_clk cycles from ``dr_valid`` to ``dr_data`` at the partition pins
   * - ``CANCEL_WAIT_SAMPLES``
     - 24,000
     - longest cancellation wait after a served epoch
   * - ``START_DELAY_SAMPLES``
     - 4,096
     - samples from a start's tag to its first correlated sample
   * - ``START_MARGIN_SAMPLES``
     - 128
     - least lead of the start sample over the sample count when the start is sent

Channel ``n`` (0 to ``CHANNELS - 1``) is local channel ``l = n mod GROUP_CHANNELS`` of group ``g = n / GROUP_CHANNELS``. Local channel ``l`` is served by engine ``l / 3`` of its group.

Samples and the sample count
----------------------------

A sample is a pair of signed 4-bit values (``samp_i``, ``samp_q``), taken on each rising edge of ``samp_clk`` while ``samp_rst_n`` is high. Samples pass through an 8-entry FIFO to the core_clk domain. A sample that arrives while the FIFO is full is dropped and counted in ``OVERFLOW``.

After a reset the first sample taken is the one on the third rising edge of ``samp_clk`` after the later of ``rst_n`` and ``samp_rst_n`` rises, where that reset rises at least 2 ns before the next edge. Every later edge takes one sample. A sample taken on an edge is written into the FIFO on the next edge of ``samp_clk``, so the last sample before ``samp_clk`` stops stays in the input register, and a sample reaches the count ``T`` after the FIFO and the spine stations, about ten core_clk cycles after it is written when the FIFO holds no other sample.

The broadcast spine takes at most one sample from the FIFO every three core_clk cycles and sends it to all four groups in the same cycle. The sample count ``T`` is the number of samples broadcast since ``rst_n`` was released. The sample broadcast as the ``k``-th after reset has index ``k`` (the first has index 0). Every group sees every sample, so all indices are common to the whole bank. An engine therefore takes at most one sample every three cycles, which is 44.33 Msps at 133 MHz. Samples arrive faster than the spine takes them only where ``samp_clk`` runs above a third of the core_clk frequency, which is outside its rating. Each sample that then meets a full FIFO is dropped and counted.

Codes
-----

Each group holds 16 code images of 1,023 chips in its code RAM. Chip ``k`` of code ``c`` is bit ``k mod 64`` of word ``16c + k / 64``. Bit 63 of word 15 of each code is not used. A chip of 0 correlates as +1 and a chip of 1 as -1. The host writes the same image into every group with one broadcast write, or into one group.

Channel state
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - carrier phase
     - 32
     - unsigned, in units of 2^-32 cycle
   * - carrier frequency
     - 32
     - signed phase step per sample
   * - code phase
     - 32
     - unsigned, 10 integer and 22 fraction bits of a chip, always below 1023 * 2^22
   * - code rate
     - 32
     - unsigned step per sample in the same units, below 2^22
   * - next carrier frequency, next code rate
     - 32 each
     - take effect at the next code epoch
   * - code number
     - 4
     - code image in use
   * - generation
     - 2
     - counts starts and stops of the channel
   * - window start phase
     - 16
     - bits 31:16 of the carrier phase at the first sample of the current window
   * - bank
     - 1
     - dump buffer bank of the current window
   * - accumulators
     - 10 x 24
     - I and Q sums of the five taps

Correlation
-----------

An active channel does the following for each sample, in this order. The cosine and sine tables hold 7 times the cosine and sine of ``2*pi*(k+0.5)/16``, rounded to the nearest integer.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1
     - 1
     - 4
     - 6
     - 7
   * - SIN
     - 1
     - 4
     - 6
     - 7
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1

1. Carrier wipe-off. With ``k`` = carrier phase bits 31:28, ``wi = I*COS[k] + Q*SIN[k]`` and ``wq = Q*COS[k] - I*SIN[k]``.
2. Taps. With ``h`` = code phase bits 31:21 (the half-chip index, 0 to 2045), tap ``t`` (0 to 4) uses chip ``((h + 2 - t) mod 2046) / 2``. Tap 0 is very early (one chip ahead of prompt), tap 1 early, tap 2 prompt, tap 3 late and tap 4 very late.
3. Accumulation. For each tap, the I accumulator adds ``wi`` and the Q accumulator adds ``wq``, each negated where the tap's chip is 1.
4. NCOs. The carrier phase adds the carrier frequency. The code phase adds the code rate, and if the sum is at least ``1023 * 2^22``, that amount is subtracted and the sample is the channel's code epoch.
5. Epoch. At a code epoch the window ends with this sample. The ten accumulators and the window start phase form the dump record of the window, the accumulators are cleared, the carrier frequency and code rate take their next values, the bank changes, and the window start phase takes bits 31:16 of the carrier phase as updated in step 4.

The index of the epoch's sample is the epoch's stamp. A window runs from the sample after the previous epoch (or from the start sample) to its epoch, both included.

Dump records and events
-----------------------

A dump record is 256 bits, sent as eight 32-bit words. Word ``w`` holds bits ``32w+31`` to ``32w`` of the vector below, in which accumulator ``2t`` is the I sum and ``2t+1`` the Q sum of tap ``t``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``24a+23 : 24a`` for ``a`` = 0 to 9
     - accumulator ``a``
   * - ``255 : 240``
     - window start phase

The record of local channel ``l`` in bank ``b`` occupies dump buffer words ``128b + 8l`` to ``128b + 8l + 7``. Once all eight words are written, the group sends one event with the local channel, the bank, the channel's generation and the low 8 bits of the epoch's stamp. The first window after a start goes to bank 0. A record stays in the buffer until the same channel writes that bank again, which is at the end of its window after next, or sooner after a start, whose first window goes to bank 0. Words that no record has written since power-up read as undefined.

Partition ports
---------------

Every input of ``trk_group`` is registered at its pin and every output comes from a register, except ``rst_n``, which enters through a reset station. Cycle numbers below count core_clk cycles at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Rule
   * - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - in
     - One cycle per sample, at least three cycles apart. The group's sample count advances with each.
   * - ``cw_valid``, ``cw_addr[11:0]``, ``cw_data[63:0]``
     - in
     - A write, at most one every three cycles. The kinds are in the table below.
   * - ``ev_valid``, ``ev_chan[3:0]``, ``ev_bank``, ``ev_gen[1:0]``, ``ev_stamp[7:0]``
     - out
     - One cycle per completed dump record. The stamp is the low 8 bits of the epoch's stamp. At most 200 samples pass between an epoch and its event. ``ev_chan``, ``ev_bank``, ``ev_gen`` and ``ev_stamp`` are zero after ``rst_n``, take an event's values in the cycle in which ``ev_valid`` is high, and hold them until the next event.
   * - ``dr_valid``, ``dr_addr[9:0]``, ``dr_data[31:0]``
     - in, out
     - A read in cycle ``c`` returns its word on ``dr_data`` in cycle ``c + 4``, at most one read a cycle. ``dr_addr[9]`` = 0 reads dump buffer word ``dr_addr[7:0]``. ``dr_addr[9]`` = 1 reads code image word ``dr_addr[8:1]``, chips 0 to 31 where ``dr_addr[0]`` = 0 and chips 32 to 63 where it is 1. ``dr_data`` is zero in every cycle that returns no word, so the top can OR the returns of two groups.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan. ``test_mode`` also holds the reset station inactive.

.. list-table:: Channel writes (``cw_addr[11:8]`` is the kind, ``cw_addr[7:0]`` the local channel or code word)
   :header-rows: 1

   * - Kind
     - Name
     - ``cw_data``
     - Effect
   * - 0
     - code
     - 64 chips
     - Writes code RAM word ``cw_addr[7:0]``.
   * - 1
     - next
     - [63:32] code rate, [31:0] carrier frequency
     - Sets the channel's next words. They take effect at its next epoch.
   * - 2
     - start phase
     - [63:32] code phase, [31:0] carrier phase
     - Stages the phases of a start. One staging register serves the group.
   * - 3
     - start rate
     - [63:32] code rate, [31:0] carrier frequency
     - Stages the rates of a start.
   * - 4
     - start go
     - [21:20] generation, [19:16] code number, [15:0] start sample (low 16 bits)
     - Starts the channel with the staged values, which apply at the first sample whose index has these low 16 bits. From that sample on the channel is active. Its accumulators are cleared, its bank is 0, and its next words equal the staged rates. A start replaces any earlier state of the channel, and an earlier window in progress ends without a record.
   * - 5
     - stop
     - [21:20] generation
     - Stops the channel at once. No record or event follows for its window in progress.

A channel write at the pins in cycle ``c`` takes effect after every sample at the pins before cycle ``c`` and before every sample at the pins in cycle ``c`` or later. Other kinds, and writes to a local channel above ``GROUP_CHANNELS - 1``, are ignored. From a start go on, the channel is inactive until its start sample, and a window in progress ends at the go without a record. An event carries the channel's generation at its epoch. The group keeps each channel's generation from its last start go or stop, and a record of any other generation is written to the dump buffer but sends no event.

A group accepts a start go only after a start phase and a start rate. The top sends the three writes of a start in that order, to one group, with no other start to that group in between. The top never sends a code image read and a code image write to one group in the same cycle. Host writes to the code RAM have priority over window refills, which use the remaining cycles. A refill has at least 61 chips of slack, so a code rate below 2^22 never lets a tap read a stale word, provided that code image reads to a group come at most once every eight cycles. Rewriting the image of a code that a channel is using leaves the chips of the two code words that the channel holds or is loading when the write lands from the old or the new image. Its later words come from the new image.

The dump buffer has separate write and read ports. A read and a write of the same word in one cycle cannot occur, because the drain waits one cycle for each cycle in which the read port addresses the word it would write. Such a read returns the word's old contents.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Rule
   * - ``core_clk``, ``rst_n``
     - in
     -
     - 133 MHz reference clock, and the reset of the core_clk and axi_clk domains (low active).
   * - ``samp_clk``, ``samp_rst_n``, ``samp_i[3:0]``, ``samp_q[3:0]``
     - in
     - samp_clk
     - One sample on every rising edge of ``samp_clk`` while ``samp_rst_n`` is high. Valid from 2 ns to 11 ns after the edge at the pin.
   * - ``s_axi_aclk``
     - out
     -
     - axi_clk (core_clk divided by two), forwarded to the host. It stops low while ``rst_n`` is low and runs again within 8 core_clk cycles after ``rst_n`` rises.
   * - ``s_axi_*``
     - in, out
     - s_axi_aclk
     - AXI4-Lite slave, 16-bit byte address, 32-bit data. Every input is sampled and every output changes on a rising edge of ``s_axi_aclk``. ``awprot`` and ``arprot`` are ignored. ``wstrb`` is ignored: every write writes the whole register.
   * - ``acq_valid``, ``acq_ready``, ``acq_data[63:0]``
     - in, out
     - core_clk
     - Hand-off link. A beat transfers on a rising edge where both ``acq_valid`` and ``acq_ready`` are high.
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan_clk
     - Scan. ``test_mode`` is low in functional operation. Chains ``4g`` to ``4g+3`` run through group ``g``, chains 16 to 19 through the top.

Host transfers
--------------

The slave takes one write and one read at a time. A write completes when both the address and data channels have been valid. ``awready`` and ``wready`` then rise together for one cycle, and ``bvalid`` follows with response OKAY. ``arready`` is high while no read is in progress, and ``rvalid`` follows with response OKAY. A write and a read may be in progress at once. A read of an address that is not mapped returns zero, and a write to it is ignored. Some writes hold their response until an action has completed, as the register table says. The slave accepts no other write meanwhile.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D540000 + 256 * ``ENGINES`` + ``CHANNELS``
   * - 0x0004
     - ``SAMPLE_COUNT``
     - RO
     - ``T``, the sample count
   * - 0x0008
     - ``OVERFLOW``
     - RO, write clears
     - [15:0] samples dropped at the full FIFO, saturating at 65,535
   * - 0x000C
     - ``OVERRUN``
     - RO, write clears
     - [15:0] events that replaced a queued event of the same channel, saturating
   * - 0x0010
     - ``STRONG``
     - RW
     - [5:0] first strong channel, [7] its enable, [13:8] second strong channel, [15] its enable (an enabled strong channel takes part only while it runs)
   * - 0x0014
     - ``PLL_GAIN``
     - RW
     - [15:0] ``KP``, [31:16] ``KI``, unsigned
   * - 0x0018
     - ``DLL_GAIN``
     - RW
     - [15:0] ``KC``, unsigned
   * - 0x001C
     - ``COEF_BANK``
     - RW
     - Read: [0] coefficient bank in use. Write with [0] = 1: swap the banks. The write response is held until the loop engine uses the other bank.
   * - 0x0020
     - ``START_CODE_PHASE``
     - RW
     - code phase of the next host start
   * - 0x0024
     - ``START_CARR_FREQ``
     - RW
     - carrier frequency of the next host start
   * - 0x0028
     - ``START_CODE_RATE``
     - RW
     - code rate of the next host start
   * - 0x002C
     - ``START_CMD``
     - WO
     - [5:0] channel, [11:8] code number, [31:16] tag. Starts the channel with the three values above. The write response is held until the loop engine has taken the start.
   * - 0x0030
     - ``STOP_CMD``
     - WO
     - [5:0] channel. Stops the channel. The write response is held until the loop engine has taken the stop.
   * - 0x0040
     - ``CODE_ADDR``
     - RW
     - [7:0] code RAM word, [9:8] group, [15] broadcast to all four groups
   * - 0x0044
     - ``CODE_DATA_LO``
     - RW
     - chips 0 to 31 of the word to write
   * - 0x0048
     - ``CODE_DATA_HI``
     - RW
     - chips 32 to 63. A write also writes the 64-bit word to the addressed group, or to every group where [15] of ``CODE_ADDR`` is set. The write response is held until the word is written.
   * - 0x004C
     - ``CODE_READ_LO``
     - RO
     - chips 0 to 31 of the addressed word, read from the addressed group
   * - 0x0050
     - ``CODE_READ_HI``
     - RO
     - chips 32 to 63, as above
   * - 0x0054
     - ``DUMP_ADDR``
     - RW
     - [7:0] dump buffer word, [9:8] group
   * - 0x0058
     - ``DUMP_READ``
     - RO
     - the dump buffer word in ``DUMP_ADDR`` when the read is accepted, read from that group. The records hold all five taps, of which only three reach the measurement records, so firmware reads the very early and very late taps here (for multipath monitoring).
   * - 0x1000 to 0x17FC
     - ``COEF``
     - WO
     - Coefficient word ``w`` (0 to 255): low half at ``0x1000 + 8w``, high half at ``0x1004 + 8w``. A write of the high half writes the 64-bit word into the bank that is not in use. Reads return zero.
   * - 0x4000 to 0x4000 + 20 * ``CHANNELS`` - 4
     - ``MEAS``
     - RO
     - Measurement record word ``m`` (0 to 4) of channel ``n`` at ``0x4000 + 4 * (5n + m)``

Registers reset to zero. Bits that the table does not name read as zero and ignore writes, and address bits 1:0 are ignored. Write-only registers read as zero, and writes to read-only registers are ignored, except that a write of any value clears ``OVERFLOW`` or ``OVERRUN``. ``MEAS`` addresses above the last channel read as zero. The low half of a ``COEF`` word is held in one staging register until a high half is written. A high-half write of word ``w`` takes the low half last written at any ``COEF`` address, and the staging register keeps that value. A ``COEF_BANK`` write with [0] = 0 does nothing and answers at once. The response of a clear or of a ``COEF`` high-half write comes once the clear or the write is done. ``CODE_READ_LO`` and ``CODE_READ_HI`` read from the group in ``CODE_ADDR`` [9:8], whatever [15] holds. A start, stop or code write that arrives while another one is still in progress waits, so these commands keep their order.

Measurement reads
~~~~~~~~~~~~~~~~~

A read of word 0 of a record copies all five words of that record into a snapshot, and the loop engine does not write any record while the copy is made. It returns word 0. A read of word 1 to 4 of the same channel returns the word from the snapshot, so the five words always come from one epoch. A read of word 1 to 4 of another channel reads the memory directly. Until the first read of a word 0 after ``rst_n``, a read of word 1 to 4 reads the memory. A record that has never been written reads as whatever the memory holds after power-up.

Coefficient banks
~~~~~~~~~~~~~~~~~

The loop engine reads coefficients from the bank in use and the host writes the other bank. A swap takes effect between two services, or at once while the loop engine is idle. Because the swap's write response is held until then, a coefficient write that follows a swap always goes to the bank that has just gone out of use.

Starts and stops
----------------

A start names a channel, a code number, a code phase, a carrier frequency, a code rate and a 16-bit tag. The phase and frequencies hold at the sample whose index has the tag as its low 16 bits, and which is the latest such index at or below ``T - 1``, with ``T`` read when the loop engine takes the start. That index is ``A``. The carrier phase at ``A`` is zero.

The loop engine takes starts and stops before queued epochs, and a host start or stop before a hand-off that waits at the same time. Each is a start or stop of its own, so the one taken last stands. A start or stop is taken only once ten core_clk cycles have passed since the spine sent the last write of the start or stop before it, and queued epochs wait meanwhile. For a start of channel ``n`` it:

1. increments the channel's generation and discards its queued event and its known epochs;
2. writes the channel's loop state (integrator = carrier frequency, base rate = code rate, epoch count = 0);
3. chooses the start sample ``S = A + 4096 * m`` for the smallest ``m`` from 1 that gives ``S >= T + 128``;
4. advances the phases to ``S``: carrier phase ``= (4096 * m * F) mod 2^32``, and code phase ``= (P + 4096 * m * R) mod (1023 * 2^22)``;
5. sends start phase, start rate and start go to the channel's group, with the new generation and the low 16 bits of ``S``.

A stop increments the generation, discards the queued event and known epochs, and sends a stop to the group. A start or stop of a channel number above ``CHANNELS - 1`` is taken and then ignored, so its write response returns.

A start or stop reaches its group within 128 samples of being taken. A window of the old run that has ended by then still writes its record to the dump buffer, and its event is dropped: the group sends none once the start or stop has arrived, and the loop engine drops by generation any that the group sent before. Because the next start or stop of any channel waits until those have arrived, an event of a run that a later start or stop has ended is never served, however many starts and stops follow.

Acquisition hand-off
~~~~~~~~~~~~~~~~~~~~

A hand-off is two beats. The first beat is [63:58] channel, [57:54] code number, [47:32] tag, [31:0] code phase, with the other bits zero. The second beat is [63:32] code rate, [31:0] carrier frequency. The link holds one hand-off. ``acq_ready`` is low while it holds a complete hand-off that the loop engine has not taken, and while ``rst_n`` or its synchronized release holds the core_clk domain in reset, and it is high at every other time.

Loop engine
-----------

Events
~~~~~~

The top extends each event's 8-bit stamp to the full epoch index ``E``. It is the latest index at or below ``T - 1`` whose low 8 bits equal the stamp, with ``T`` read when the event reaches the loop engine. An event whose generation differs from the channel's is dropped. For each channel the loop engine keeps the last two epochs (index and bank) of the current generation, as known epochs, and a queue of one event. An event that arrives while the channel's previous event is still queued replaces it and counts in ``OVERRUN``.

Order of service
~~~~~~~~~~~~~~~~

A queued event is ready unless it waits for a strong channel, as below. The loop engine serves the ready event with the lowest ``E``, and the lowest channel number among equal ``E``. Events that become ready in the same sample are served in the order in which the loop engine's scan over the channels finds them ready, so a higher channel number can come first. The results do not depend on this order, except where a start or stop is taken between two such services (see Cancellation). Every write-back must reach its group before the channel's next epoch. The service bound that makes this hold is given in the plan.

Cancellation
~~~~~~~~~~~~

For the served channel ``c`` with epoch ``E``, each enabled strong channel ``s`` other than ``c`` contributes the prompt of one of its dump records. That record is the one whose epoch ``Es`` is nearest to ``E`` among the known epochs of ``s`` when the service starts, the earlier one on a tie, found as follows, with ``e1`` the latest known epoch of ``s``:

* If some known epoch of ``s`` is at or after ``E``, the nearest known epoch is taken.
* Otherwise the event waits. It stops waiting when an epoch of ``s`` at or after ``E`` becomes known, and the nearest known epoch is then taken. Where ``s`` has a known epoch, it also stops when ``T >= 2E - e1 + 256``, and ``e1`` is then taken. In any case it stops when ``T >= E + 24000 + 256``, and ``s`` then contributes the nearest of its known epochs that lie within 24,000 samples of ``E``, or nothing where none does.

An epoch becomes known when its event reaches the loop engine and is not dropped. At most 255 samples pass between an epoch and that moment. A start or stop of ``s`` discards its known epochs. A strong channel number above ``CHANNELS - 1`` counts as disabled. ``STRONG``, the gains and the bank in use are read when a service starts.

A strong channel takes part only while it runs. It runs from the cycle in which the loop engine takes its start until the cycle in which the loop engine takes its stop, and it does not run from reset until its first start. A strong channel that does not run counts as disabled in every rule of this section, whatever its enable bit holds, so no event waits for it and it contributes nothing. The host can therefore stop a strong channel without first clearing its enable, and the channel contributes again from its next start.

The record of each strong channel is chosen when the service starts, from the known epochs of that moment, by the rules above. A later window of ``s`` can rewrite the bank that holds the chosen record before its event is known. Where the event of ``s`` for that bank becomes known within 32 core_clk cycles of the service's start, the service starts again, with the ``STRONG`` of its start and the gains and the known epochs of that moment, so no service uses a record that a later window has replaced. A ``STRONG`` write that lands while a service runs, or between its start and its restart, takes effect from the next service. A service that has started keeps the records it has chosen otherwise, because the loop engine takes no start or stop until that service ends. A waiting event holds no record. Where a start or stop of ``s`` meets a service of another channel ``c``, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The event of ``c`` waits for ``s`` when the stop of ``s`` is taken
     - From that cycle the event no longer waits for ``s``. It is served once no other strong channel holds it, and ``s`` contributes nothing to it.
   * - A stop of ``s`` and the start of a service of ``c`` are due in the same cycle
     - The stop is taken first, and the service starts afterwards with ``s`` disabled, so ``s`` contributes nothing to it.
   * - ``s`` is started again while the event of ``c`` is queued or waits
     - The start is taken first and discards the known epochs of ``s``. From that cycle the event follows the rules above with the epochs of the new start only, as for any strong channel that has just started, and waits for an epoch of ``s`` at or after ``E`` or for the limit. The first epoch of ``s`` ends a code period after its start sample ``S``, and ``S`` lies at least 128 samples after the start is taken, so an event of ``c`` that waits for it can miss the next epoch of ``c``. The host avoids that by choosing the start's tag so that the first epoch of ``s`` follows an epoch of ``c`` closely.

The prompt of ``s`` is its accumulators 4 and 5 (``PI``, ``PQ``). Because the wipe-off multiplies each sample by ``exp(-j*theta)``, the signal of ``s`` reaches the correlators of ``c`` turned by ``exp(j*(theta_s - theta_c))``, so the prompt is turned by the difference of the two records' window start phases before it is applied. With ``ps`` the window start phase of the strong record and ``pc`` that of the served record:

* ``d = (ps - pc) mod 2^16``
* ``m = ((d + 512) >> 10) mod 64``
* ``PI_r = (PI*RC[m] - PQ*RS[m]) >>> 15``
* ``PQ_r = (PQ*RC[m] + PI*RS[m]) >>> 15``

The rotation table holds ``RC[m] = round(16384 * cos(2*pi*m/64))`` and ``RS[m] = round(16384 * sin(2*pi*m/64))``, and ``RS[m] = RC[(m - 16) mod 64]``. The turned prompt ``(PI_r, PQ_r)`` is half the prompt turned by ``2*pi*m/64``. Each part lies within plus or minus 6,000,000, so it fits in 24 bits.

The served channel's coefficients are words ``5c`` to ``5c + 4`` of the bank in use. Word ``5c + t`` holds [15:0] ``ki0``, [31:16] ``kq0``, [47:32] ``ki1``, [63:48] ``kq1``, signed, for the first and second strong channel and tap ``t``. Each tap's I and Q sums ``(XI, XQ)`` are corrected, for each contributing strong channel ``j``, in the order first then second:

* ``XI = XI - ((ki*PI_r - kq*PQ_r) >>> 14)``
* ``XQ = XQ - ((ki*PQ_r + kq*PI_r) >>> 14)``

The shift of 14 makes up for the halved prompt, so a coefficient keeps the scale of 2^-15 of the raw prompt. Products and sums are exact, and the corrected sums wrap to 26 bits.

Discriminators
~~~~~~~~~~~~~~

The discriminators use a CORDIC in vectoring mode with 14 iterations on 28-bit signed ``x`` and ``y`` and a 16-bit angle ``z`` in units of 2^-16 cycle. The angle table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Iteration ``i`` (0 to 13) does: if ``y >= 0``, ``x = x + (y >>> i)``, ``y = y - (x_old >>> i)``, ``z = z + A[i]``, else ``x = x - (y >>> i)``, ``y = y + (x_old >>> i)``, ``z = z - A[i]``.

* Carrier phase error ``ep``. From the corrected prompt ``(PI', PQ')``, with both negated where ``PI' < 0``, the CORDIC starts at ``x = PI'``, ``y = PQ'``, ``z = 0`` and ``ep = z``. Where ``PI' = PQ' = 0``, ``ep = 0``.
* Magnitudes. ``ME`` and ``ML`` are the final ``x`` of the CORDIC started at ``x = |XI|``, ``y = XQ`` for the corrected early tap (tap 1) and late tap (tap 3).
* Code error ``ec``. With ``D = ME - ML`` and ``SUM = ME + ML``, ``ec = 0`` where ``SUM = 0``, and otherwise ``ec = sign(D) * ((|D| << 14) / SUM)``, the division truncating. ``ec`` lies within plus or minus 16,384.

Loop filters
~~~~~~~~~~~~

The carrier loop is second order and the code loop first order. With ``integ`` and ``base`` from the channel's loop state, in 32-bit wrapping arithmetic:

* ``integ' = integ + ((ep * KI) >>> 8)``
* ``freq = integ' + ((ep * KP) >>> 8)``
* ``rate = base + ((ec * KC) >>> 8)``

The loop engine writes ``integ'`` back to the loop state, increments the epoch count, sends ``freq`` and ``rate`` to the channel as its next words, and writes the measurement record.

Loop state and measurement record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loop state word ``4n`` holds [31:0] ``integ`` and [63:32] ``base``, and word ``4n + 1`` holds [15:0] the epoch count. Words ``4n + 2`` and ``4n + 3`` are not used.

.. list-table:: Measurement record of channel ``n``
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``E``, the epoch index
   * - 1
     - [31:16] epoch count before this epoch (0 for the first epoch after a start), [5] second strong channel applied, [4] first strong channel applied, [3] second strong channel late, [2] first strong channel late, [1:0] generation, other bits zero
   * - 2
     - ``freq``
   * - 3
     - ``rate``
   * - 4
     - [31:16] ``ep``, [15:0] ``ec``

A strong channel is late when it contributed (bit 4 or 5 set) and none of its known epochs lay at or after ``E`` when the service started. Its record then comes from a wait that ended at one of the two limits of Cancellation, and is older than the served epoch. Bit 2 or 3 is 0 in every other case, including a strong channel that contributes nothing after the 24,000-sample limit and one whose chosen record lies before ``E`` while a later known epoch lies at or after it. Firmware can weight such a measurement by the age of the cancellation.

Resets
------

Each reset is asserted asynchronously and released through a reset station in each domain that it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 100 ns
     - Every register of the core_clk and axi_clk domains, including the groups, the FIFO's read side and, through its station, the FIFO's write side. Every channel stops, every count and register returns to zero, and ``s_axi_aclk`` stops. Memory contents are kept.
   * - ``samp_rst_n``
     - 100 ns
     - The sample input register and the FIFO's write side and, through its station, its read side, so the FIFO is empty. Channels keep their state and idle until samples arrive again. ``T`` and ``OVERFLOW`` keep their values.

100 ns covers four ``samp_clk`` periods and thirteen core_clk periods, enough for each station to see the reset. While ``rst_n`` or its release holds a domain in reset, ``acq_ready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. While ``samp_rst_n`` or its release holds the write side in reset, no sample is taken. Each station releases two to three cycles of its own clock after its reset input rises.

In ``scan_shift`` mode (``test_mode`` high), every reset station is held inactive and every register is clocked by ``scan_clk``. With ``test_mode`` high and ``scan_en`` low, every register takes its functional input at each rising edge of ``scan_clk`` with every clock gate open, so samples are taken and counted on ``scan_clk`` in place of ``samp_clk`` and ``core_clk``. After ``test_mode`` has been high, the state of every register is undefined until ``rst_n`` has been applied.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Start of a channel whose event is queued or being served
     - A service in progress completes first, and its write-back reaches the group before the start writes. The queued event is discarded. Events of the old generation still in flight are dropped. The first next words after the start come from the first service of the new generation.
   * - Host reads a record that the loop engine is writing
     - Word 0 waits for the record write to complete, and the snapshot holds the whole new record. A record write waits while a snapshot is copied.
   * - Write and read of one measurement word in one cycle
     - Cannot occur, because record writes and every host read of the measurement memory exclude each other.
   * - Dump buffer word written and read in one cycle
     - The drain waits one cycle.
   * - Host code write and loop engine write-back to one group
     - The spine sends one write per group every three cycles, alternating between the two sources while both wait.
   * - Host code read and loop engine dump read
     - The loop engine's read goes first. Each group returns one read a cycle. ``DUMP_READ`` is served the same way.
   * - Coefficient write after a swap
     - Goes to the bank that has left use (see Coefficient banks).
   * - Sample arriving at a full FIFO
     - Dropped and counted in ``OVERFLOW``.
   * - Event arriving while the channel's previous event is queued
     - Replaces it and counts in ``OVERRUN``.
   * - Two events in one cycle
     - Both are queued. Events from different groups never concern the same channel.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Difference from the one before
   * - 1.7
     - A service that starts again keeps the ``STRONG`` of its start. Release 1.6 read the ``STRONG`` of the restart, so a write between start and restart that enabled a strong channel whose known epochs all lay before ``E`` gave that channel's older record at once, flagged late, where its event should have waited.
   * - 1.6
     - A service reads ``STRONG``, the gains and the known epochs under which its event was found ready. Release 1.5 could read a ``STRONG`` written in the cycles after its event was taken, and then serve an event that waited under the new value with a strong channel's older record. The rules are those of release 1.5.
   * - 1.5
     - An event whose channel has accepted a newer one since the scan read it is never served, on any channel. ``STRONG``, the gains and the bank in use are all read when a service starts, where release 1.4 read the gains in the filter cycles. The group sends no event for a record of another generation than its channel's last start go or stop, and a start or stop waits ten cycles after the last write of the one before, so an event of an ended run is never served, where release 1.4 served one after four starts or stops of a channel within about 50 cycles. A service whose chosen strong record is rewritten under it starts again. Release 1.4 changes the layout and the clocking of holding registers alone and has the function of release 1.3.
   * - 1.3
     - Word 1 of the measurement record carries the late flags of both strong channels in bits 3 and 2, which earlier releases hold at zero. Release 1.2 changes the layout alone and has the function of release 1.1.
   * - 1.1
     - A strong channel that does not run counts as disabled (see Cancellation). The record of a strong channel is chosen when the service starts.
   * - 1.0
     - First release. A strong channel counts as disabled only where its enable bit is clear or its number is above ``CHANNELS - 1``. A strong channel that is enabled but not running makes every other channel's event wait the full limit, so services fall behind and events replace each other (``OVERRUN``), and the host must clear a strong channel's enable before it stops that channel. The rule for a start or stop of ``s`` reads: a start or stop of ``s`` discards its known epochs, but a record already chosen for a waiting service is kept.
