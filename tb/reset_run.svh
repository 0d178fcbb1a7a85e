// the probe's code rate gives an epoch about every 1,039 samples
localparam logic [31:0] PROBE_RATE = 32'h003F_0000;
localparam int PROBE_WINDOW_SAMPLES = (CODE_PHASE_LIMIT + PROBE_RATE - 1) / PROBE_RATE;
localparam logic [31:0] PROBE_CODE_PHASE = 32'd500 << 22;
localparam logic [31:0] PROBE_FREQUENCY = 32'h0123_4567;
localparam int PROBE_CODE = 15;
localparam int SPARE_GROUP = 0;
localparam int TRAFFIC_CHANNEL = CHANNELS - 3;
localparam logic [15:0] SPARE_CODE_ADDR = 16'h03EF;

localparam int CORE_ONLY = 0;
localparam int SAMPLE_ONLY = 1;
localparam int BOTH = 2;

int scenario = 0;
bit first_access_done;
bit first_access_write_ok;
bit first_access_read_ok;
bit first_access_taken;
logic [31:0] first_access_id;
logic [31:0] first_access_pattern;
bit traffic_done;
bit traffic_write_ok;
bit traffic_read_ok;
bit traffic_taken;
logic [31:0] traffic_read_data;
logic [31:0] traffic_frequency;
logic [31:0] kept_code_phase;
logic [31:0] kept_code_low;
bit hold_reads_done;
logic [31:0] hold_count;
logic [31:0] hold_count_again;
realtime hold_read_time;
logic [159:0] probe_record_before;
bit memory_check_ready = 1'b0;
logic [159:0] stopped_record [0:CHANNELS-1];
bit stopped_snapshot_taken = 1'b0;
logic [255:0] stopped_dump [0:GROUP_CHANNELS-1][0:1];
logic [31:0] registers_before [0:RW_COUNT-1];

function automatic string kind_name(int kind);
  return (kind == CORE_ONLY) ? "rst_n" : (kind == SAMPLE_ONLY) ? "samp_rst_n" : "rst_n with samp_rst_n";
endfunction

// start sample and tag index
function automatic longint start_sample(logic [15:0] tag, longint count, output longint tag_index);
  longint behind;
  longint steps;
  behind = (count - 1 - tag) % 65536;
  if (behind < 0)
    behind += 65536;
  tag_index = count - 1 - behind;
  steps = (count + START_MARGIN_SAMPLES - tag_index + START_STEP_SAMPLES - 1) / START_STEP_SAMPLES;
  if (steps < 1)
    steps = 1;
  return tag_index + steps * START_STEP_SAMPLES;
endfunction

function automatic void start_probe_prediction(int channel, longint count_low, longint count_high, logic [15:0] tag,
                                               logic [31:0] code_phase, logic [31:0] frequency,
                                               logic [31:0] rate = PROBE_RATE);
  longint tag_index;
  longint late_index;
  longint early;
  longint late;
  early = start_sample(tag, count_low, tag_index);
  late = start_sample(tag, count_high, late_index);
  if (early != late || tag_index != late_index) begin
    fail($sformatf("bench cannot tell channel %0d's start sample: %0d or %0d", channel, early, late));
    return;
  end
  probe_generation[channel] = generation[channel];
  probe_phase[channel] = (longint'(code_phase) + (early - tag_index) * longint'(rate)) % CODE_PHASE_LIMIT;
  probe_next_index[channel] = early;
  probe_count[channel] = 0;
  probe_frequency[channel] = frequency;
  probe_rate[channel] = rate;
  probe_records[channel] = 0;
  probe_active[channel] = 1'b1;
endfunction

// host-run probe
task automatic host_probe_start();
  longint count;
  logic [15:0] tag;
  while (!commands_done)
    @(bench_progress);
  host_write_checked(ADDR_PLL_GAIN, 32'd0, "probe setup");
  host_write_checked(ADDR_DLL_GAIN, 32'd0, "probe setup");
  host_write_checked(ADDR_STRONG, 32'd0, "probe setup");
  write_probe_code();
  host_write_checked(ADDR_START_CODE_PHASE, PROBE_CODE_PHASE, "probe setup");
  host_write_checked(ADDR_START_CARR_FREQ, PROBE_FREQUENCY, "probe setup");
  host_write_checked(ADDR_START_CODE_RATE, PROBE_RATE, "probe setup");
  count = stream_index();
  tag = 16'(count - 16);
  host_write_checked(ADDR_START_CMD, {tag, 4'd0, 4'(PROBE_CODE), 2'd0, 6'(probe_channel)}, "probe start");
  channel_taken(probe_channel);
  start_probe_prediction(probe_channel, count - 12, stream_index(), tag, PROBE_CODE_PHASE, PROBE_FREQUENCY);
  fence_channel(probe_channel);
  polled[probe_channel] = 1'b1;
  hammer_channel = probe_channel;
endtask

// probe code
task automatic write_probe_code();
  logic [31:0] chips;
  chips = 32'h1D87_2B41;
  for (int word = 0; word < 16; word++) begin
    host_write_checked(ADDR_CODE_ADDR, 32'h8000 | (16 * PROBE_CODE + word), "probe code");
    chips = {chips[30:0], chips[31] ^ chips[21] ^ chips[1] ^ chips[0]};
    host_write_checked(ADDR_CODE_DATA_LO, chips, "probe code");
    chips = ~{chips[15:0], chips[31:16]};
    host_write_checked(ADDR_CODE_DATA_HI, chips, "probe code");
  end
  host_write_checked(ADDR_CODE_ADDR, 32'd0, "probe code");
endtask

function automatic logic [63:0] spare_first_beat(int channel);
  return handoff_first_beat(channel, PROBE_CODE, 16'(stream_index() - 16), PROBE_CODE_PHASE);
endfunction

// transfers in flight
task automatic traffic_transfers();
  ticket_t write_ticket;
  ticket_t read_ticket;
  bit write_accepted;
  bit read_accepted;
  traffic_write_ok = 1'b0;
  traffic_read_ok = 1'b0;
  traffic_taken = 1'b0;
  traffic_frequency = random_word();
  fork
    begin
      host_write_issue(ADDR_START_CARR_FREQ, traffic_frequency, 1'b1, write_ticket, write_accepted);
      if (write_accepted)
        host_write_wait(write_ticket, ADDR_START_CARR_FREQ, traffic_write_ok);
    end
    begin
      host_read_issue(ADDR_START_CODE_PHASE, 1'b1, read_ticket, read_accepted);
      if (read_accepted)
        host_read_wait(read_ticket, ADDR_START_CODE_PHASE, traffic_read_data, traffic_read_ok);
    end
    send_handoff(spare_first_beat(TRAFFIC_CHANNEL), handoff_second_beat(PROBE_RATE, PROBE_FREQUENCY + 32'h0020_0000), 1'b1,
                 traffic_taken);
  join
  traffic_done = 1'b1;
  -> bench_progress;
endtask

// first-cycle accesses
task automatic first_access();
  ticket_t write_ticket;
  ticket_t read_ticket;
  bit write_accepted;
  bit read_accepted;
  longint count;
  first_access_write_ok = 1'b0;
  first_access_read_ok = 1'b0;
  first_access_taken = 1'b0;
  first_access_pattern = random_word();
  fork
    begin
      host_write_issue(ADDR_START_CODE_PHASE, first_access_pattern, 1'b1, write_ticket, write_accepted);
      if (write_accepted)
        host_write_wait(write_ticket, ADDR_START_CODE_PHASE, first_access_write_ok);
    end
    begin
      host_read_issue(ADDR_ID, 1'b1, read_ticket, read_accepted);
      if (read_accepted)
        host_read_wait(read_ticket, ADDR_ID, first_access_id, first_access_read_ok);
    end
    begin
      send_handoff(handoff_first_beat(probe_channel, PROBE_CODE, 16'hFFFF, PROBE_CODE_PHASE),
                   handoff_second_beat(PROBE_RATE, PROBE_FREQUENCY), 1'b1, first_access_taken);
      if (first_access_taken) begin
        count = stream_index();
        channel_taken(probe_channel);
        start_probe_prediction(probe_channel, (count > 12) ? count - 12 : 0, count, 16'hFFFF, PROBE_CODE_PHASE,
                               PROBE_FREQUENCY);
        fence_channel(probe_channel);
      end
    end
  join
  first_access_done = 1'b1;
  -> bench_progress;
endtask

// count held during samp_rst_n
task automatic hold_reads();
  ticket_t first;
  ticket_t second;
  bit accepted;
  bit ok;
  wait_ns(40.0);
  hold_count = 'x;
  hold_count_again = 'x;
  host_read_issue(ADDR_SAMPLE_COUNT, 1'b0, first, accepted);
  if (accepted) begin
    host_read_issue(ADDR_SAMPLE_COUNT, 1'b0, second, accepted);
    hold_read_time = $realtime;
    host_read_wait(first, ADDR_SAMPLE_COUNT, hold_count, ok);
    if (accepted)
      host_read_wait(second, ADDR_SAMPLE_COUNT, hold_count_again, ok);
  end
  hold_reads_done = 1'b1;
  -> bench_progress;
endtask

task automatic prepare_core_reset(input string label);
  bit ok;
  bit changed;
  if (memory_check_ready)
    read_record(probe_channel, 1'b1, probe_record_before, ok, changed);

  // values to clear and keep
  for (int index = 0; index < RW_COUNT; index++) begin
    registers_before[index] = random_word() | 32'h0000_0101;
    if (RW_ADDRESS[index] == ADDR_CODE_ADDR)
      registers_before[index] = {16'd0, SPARE_CODE_ADDR};
    host_write_checked(RW_ADDRESS[index], registers_before[index], label);
  end
  for (int index = 0; index < RW_COUNT; index++)
    host_expect(RW_ADDRESS[index], registers_before[index] & RW_MASK[index], 32'hFFFF_FFFF, {label, ": register before the reset"});
  host_write_checked(ADDR_COEF_BANK, 32'd1, label);
  coef_bank_expected = ~coef_bank_expected;
  host_expect(ADDR_COEF_BANK, {31'd0, coef_bank_expected}, 32'hFFFF_FFFF, {label, ": COEF_BANK after a swap"});
endtask

task automatic prepare_sample_reset(input string label);
  kept_code_phase = random_word();
  kept_code_low = random_word();
  host_write_checked(ADDR_START_CODE_PHASE, kept_code_phase, label);
  host_write_checked(ADDR_CODE_DATA_LO, kept_code_low, label);
endtask

task automatic check_after_core_reset(input string label);
  logic [159:0] record;
  bit ok;
  bit changed;
  if (!first_access_read_ok || first_access_id !== ID_VALUE)
    fail($sformatf("%s: read of ID presented at the release returned 0x%08h (completed %0d)", label, first_access_id, first_access_read_ok));
  if (!first_access_write_ok)
    fail($sformatf("%s: write presented at the release did not complete", label));
  if (!first_access_taken)
    fail($sformatf("%s: hand-off offered at the release was not taken", label));

  // registers cleared, memories kept
  for (int index = 0; index < RW_COUNT; index++)
    host_expect(RW_ADDRESS[index], (RW_ADDRESS[index] == ADDR_START_CODE_PHASE) ? first_access_pattern : 32'd0,
                32'hFFFF_FFFF, {label, ": register after rst_n"});
  host_expect(ADDR_COEF_BANK, 32'd0, 32'hFFFF_FFFF, {label, ": COEF_BANK after rst_n"});
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, {label, ": OVERFLOW after rst_n"});
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, {label, ": OVERRUN after rst_n"});
  host_write_checked(ADDR_CODE_ADDR, {16'd0, SPARE_CODE_ADDR}, label);
  host_expect(ADDR_CODE_READ_LO, registers_before[RW_COUNT - 2], 32'hFFFF_FFFF, {label, ": code word written before rst_n"});
  host_expect(ADDR_CODE_READ_HI, registers_before[RW_COUNT - 1], 32'hFFFF_FFFF, {label, ": code word written before rst_n"});
  if (memory_check_ready) begin
    read_record(probe_channel, 1'b1, record, ok, changed);
    if (ok && record !== probe_record_before)
      fail($sformatf("%s: channel %0d record changed across rst_n: %s, then %s", label, probe_channel,
                     record_text(probe_record_before), record_text(record)));
  end
  memory_check_ready = 1'b1;

  // records and spare dumps after the first reset
  if (!stopped_snapshot_taken) begin
    for (int channel = 0; channel < CHANNELS; channel++)
      if (armed[channel])
        read_record(channel, 1'b1, stopped_record[channel], ok, changed);
    stopped_snapshot_taken = 1'b1;
    read_spare_dumps(stopped_dump);
  end
endtask

// every channel of the spare group except the probe, which restarts at each release
task automatic read_spare_dumps(output logic [255:0] dump [0:GROUP_CHANNELS-1][0:1]);
  bit ok;
  for (int local_channel = 0; local_channel < GROUP_CHANNELS; local_channel++)
    for (int bank = 0; bank < 2; bank++) begin
      dump[local_channel][bank] = 'x;
      if (GROUP_CHANNELS * SPARE_GROUP + local_channel != probe_channel) begin
        read_dump_record(SPARE_GROUP, bank, local_channel, dump[local_channel][bank], ok);
        if (!ok)
          fail($sformatf("dump record of group %0d channel %0d bank %0d could not be read", SPARE_GROUP, local_channel, bank));
      end
    end
endtask

// the spares ran into the first rst_n, and one that kept running would rewrite a bank within
// two of its windows
task automatic check_stopped_dumps();
  logic [255:0] dump [0:GROUP_CHANNELS-1][0:1];
  logic [31:0] count;
  realtime moment;
  do begin
    wait_ns(2000.0);
    read_sample_count(count, moment);
  end while (!$isunknown(count) && count < 2 * PROBE_WINDOW_SAMPLES + 64);
  read_spare_dumps(dump);
  for (int local_channel = 0; local_channel < GROUP_CHANNELS; local_channel++)
    for (int bank = 0; bank < 2; bank++)
      if (dump[local_channel][bank] !== stopped_dump[local_channel][bank])
        fail($sformatf("group %0d channel %0d wrote dump bank %0d after rst_n stopped every channel: %s, then %s", SPARE_GROUP,
                       local_channel, bank, dump_text(stopped_dump[local_channel][bank]), dump_text(dump[local_channel][bank])));
endtask

task automatic check_after_sample_reset(input string label, input bit host_reference);
  if (host_reference) begin
    if (!traffic_read_ok || traffic_read_data !== kept_code_phase)
      fail($sformatf("%s: read in flight across samp_rst_n returned 0x%08h, expected 0x%08h (completed %0d)", label,
                     traffic_read_data, kept_code_phase, traffic_read_ok));
    if (!traffic_write_ok)
      fail($sformatf("%s: write in flight across samp_rst_n did not complete", label));
    if (!traffic_taken)
      fail($sformatf("%s: hand-off in flight across samp_rst_n was not taken", label));
    host_expect(ADDR_START_CARR_FREQ, traffic_frequency, 32'hFFFF_FFFF, {label, ": write in flight across samp_rst_n"});
  end
  host_expect(ADDR_START_CODE_PHASE, kept_code_phase, 32'hFFFF_FFFF, {label, ": register across samp_rst_n"});
  host_expect(ADDR_CODE_DATA_LO, kept_code_low, 32'hFFFF_FFFF, {label, ": register across samp_rst_n"});
  host_expect(ADDR_PLL_GAIN, 32'd0, 32'hFFFF_FFFF, {label, ": register across samp_rst_n"});
  host_expect(ADDR_DLL_GAIN, 32'd0, 32'h0000_FFFF, {label, ": register across samp_rst_n"});
endtask

// one reset scenario
task automatic reset_scenario(input int kind, input bit host_reference, input int offset);
  bit core;
  bit sample;
  string label;
  bit polled_before;
  real reference_time;
  real assert_time;
  real release_time;
  logic [31:0] count_before;
  logic [31:0] count_after;
  logic [31:0] count_expected;
  realtime moment;
  core = (kind != SAMPLE_ONLY);
  sample = (kind != CORE_ONLY);
  scenario++;
  label = $sformatf("reset %0d (%s, %0d core_clk cycles into a %s transfer)", scenario, kind_name(kind), offset,
                    host_reference ? "host" : "sample");

  if (core)
    prepare_core_reset(label);
  else
    prepare_sample_reset(label);
  read_sample_count(count_before, moment);

  // record polling waits, so the reads during the reset are not held up behind it
  polled_before = polling;
  stop_polling();

  // reference edge
  traffic_done = 1'b0;
  if (host_reference) begin
    @(posedge s_axi_aclk);
    #(host_delay);
    reference_time = $realtime;
    fork
      traffic_transfers();
    join_none
  end else begin
    while (!samp_run)
      wait_ns(samp_half);
    @(posedge samp_clk);
    reference_time = $realtime;
  end
  assert_time = clear_of_core_edges(reference_time + offset * core_period + 0.3);
  wait_until(assert_time);

  // reset pulse
  if (core)
    begin_core_reset();
  if (sample)
    samp_rst_n = 1'b0;
  release_time = clear_of_core_edges(legal_release(assert_time + RESET_LENGTH_NS));
  hold_reads_done = 1'b0;
  if (!core)
    fork
      hold_reads();
    join_none
  wait_until(release_time);
  if (core)
    end_core_reset();
  if (sample)
    samp_rst_n = 1'b1;
  note_sample_release(core ? 0 : count_before);
  samp_edge_limit = 12;
  first_access_done = 1'b0;
  if (core)
    fork
      first_access();
    join_none

  // twelve edges from the release take ten samples, and the last of them waits in the input register
  while (samp_run)
    wait_ns(samp_half);
  wait_core_cycles(80);
  if (!core) begin
    while (!hold_reads_done)
      @(bench_progress);
    if (hold_read_time > next_samp_slot(release_time) + 6.0 * samp_half + 10.0)
      fail($sformatf("%s: bench read SAMPLE_COUNT %0.1f ns after the release, too late to see it held", label,
                     hold_read_time - release_time));
    if (hold_count !== hold_count_again)
      fail($sformatf("%s: SAMPLE_COUNT moved from %0d to %0d while samp_rst_n held the FIFO empty", label, hold_count, hold_count_again));
    if (hold_count < count_before)
      fail($sformatf("%s: SAMPLE_COUNT fell from %0d to %0d at samp_rst_n, which must keep it", label, count_before, hold_count));
    stream_base = hold_count;
  end
  read_sample_count(count_after, moment);
  count_expected = (core ? 32'd0 : hold_count) + 32'd9;
  if (count_after !== count_expected)
    fail($sformatf("%s: SAMPLE_COUNT %0d after 12 samp_clk edges from the release, expected %0d", label, count_after, count_expected));
  samp_edge_limit = 0;
  samp_run = 1'b1;
  polling = polled_before;

  if (host_reference)
    while (!traffic_done)
      @(bench_progress);
  if (core) begin
    while (!first_access_done)
      @(bench_progress);
    check_after_core_reset(label);
  end else begin
    check_after_sample_reset(label, host_reference);
  end
endtask

task automatic wait_probe_records(input int count, input real limit_ns, input string what);
  real give_up;
  give_up = $realtime + limit_ns;
  while (probe_records[probe_channel] < count && $realtime < give_up)
    wait_ns(1000.0);
  if (probe_records[probe_channel] < count)
    fail($sformatf("%s: channel %0d gave %0d records, expected %0d", what, probe_channel, probe_records[probe_channel], count));
endtask

// stopped channels
task automatic check_stopped_channels();
  logic [159:0] record;
  bit ok;
  bit changed;
  for (int channel = 0; channel < CHANNELS; channel++)
    polled[channel] = (channel == probe_channel);
  poll_gap_ns = 2000.0;
  polling = 1'b1;
  wait_probe_records(1, 2.0 * samp_half * 6000.0, "first record after the last rst_n");
  stop_polling();
  for (int channel = 0; channel < CHANNELS; channel++)
    if (armed[channel] && channel != probe_channel && stopped_snapshot_taken) begin
      read_record(channel, 1'b1, record, ok, changed);
      if (ok && record !== stopped_record[channel])
        fail($sformatf("channel %0d wrote a record after rst_n stopped every channel: %s, then %s", channel,
                       record_text(stopped_record[channel]), record_text(record)));
    end
  polling = 1'b1;
endtask

// reset sweep
task automatic reset_sweep();
  bit taken;
  bit done;
  int channel;
  int kind;
  int reference;
  int offset;
  int spare_request [0:GROUP_CHANNELS-1];
  real give_up;
  stop_polling();
  judge_case_records = 1'b0;
  samp_edge_limit = 0;
  samp_run = 1'b1;

  // every channel of the spare group runs
  // The hand-offs are queued together, so each one waits in the link while the loop engine
  // starts the one before it.
  write_probe_code();
  for (int local_channel = 0; local_channel < GROUP_CHANNELS; local_channel++) begin
    channel = GROUP_CHANNELS * SPARE_GROUP + local_channel;
    spare_request[local_channel] = queue_handoff(spare_first_beat(channel),
                                                 handoff_second_beat(PROBE_RATE, PROBE_FREQUENCY + (32'(local_channel + 1) << 20)), 1'b0);
  end
  for (int local_channel = 0; local_channel < GROUP_CHANNELS; local_channel++) begin
    channel = GROUP_CHANNELS * SPARE_GROUP + local_channel;
    wait_handoff(spare_request[local_channel], taken);
    if (!taken)
      fail($sformatf("hand-off to spare channel %0d was not taken", channel));
    channel_taken(channel);
  end
  for (int local_channel = 0; local_channel < GROUP_CHANNELS; local_channel++)
    fence_channel(GROUP_CHANNELS * SPARE_GROUP + local_channel);
  for (int number = 0; number < CHANNELS; number++)
    polled[number] = (number / GROUP_CHANNELS == SPARE_GROUP);
  poll_gap_ns = 2000.0;
  polling = 1'b1;
  give_up = $realtime + 2.0 * samp_half * 6000.0;
  do begin
    wait_ns(1000.0);
    done = 1'b1;
    for (int number = GROUP_CHANNELS * SPARE_GROUP; number < GROUP_CHANNELS * (SPARE_GROUP + 1); number++)
      if (channel_records[number] < 2)
        done = 1'b0;
  end while (!done && $realtime < give_up);

  // two records each, so both dump banks hold a record before the first reset
  for (int number = GROUP_CHANNELS * SPARE_GROUP; number < GROUP_CHANNELS * (SPARE_GROUP + 1); number++)
    if (channel_records[number] < 2)
      fail($sformatf("spare channel %0d gave %0d records after its hand-off, expected 2", number, channel_records[number]));
  stop_polling();

  for (int index = 0; index < 48; index++) begin
    if (index < 32) begin
      kind = (index % 2 != 0) ? BOTH : CORE_ONLY;
      reference = (index / 2) % 2;
      offset = index / 4;
    end else begin
      kind = SAMPLE_ONLY;
      reference = (index - 32) % 2;
      offset = (index - 32) / 2;
    end
    if (index == 32)
      check_stopped_channels();
    reset_scenario(kind, reference, offset);
    if (index == 0)
      check_stopped_dumps();
  end

  wait_probe_records(probe_records[probe_channel] + 2, 2.0 * samp_half * 3000.0, "records after the samp_rst_n resets");
  stop_polling();
  note($sformatf("%0d resets, channel %0d gave %0d records after the last rst_n", scenario, probe_channel,
                 probe_records[probe_channel]));
  bank_probes();
endtask

// probes in every group
// The sample clock is held while they start, so the two starts of a group reach it back to
// back with no sample in between, and the start samples are known exactly. The two probes of a
// group share a code phase and a slot, one in each engine, so every epoch of one is also an
// epoch of the other and both records wait for the dump buffer at once.
localparam int BANK_PROBE_LOCALS [0:1] = '{0, 3};

task automatic bank_probes();
  logic [31:0] count;
  logic [31:0] count_again;
  realtime moment;
  logic [15:0] tag;
  logic [31:0] code_phase;
  logic [31:0] frequency;
  int channel;
  bit done;
  real give_up;
  samp_run = 1'b0;
  wait_ns(4.0 * samp_half);
  wait_core_cycles(60);
  read_sample_count(count, moment);
  tag = 16'(count - 16);

  for (int group = 0; group < 4; group++)
    for (int index = 0; index < 2; index++) begin
      channel = GROUP_CHANNELS * group + BANK_PROBE_LOCALS[index];
      code_phase = 32'(100 + 37 * group) << 22;
      frequency = PROBE_FREQUENCY + (32'(channel) << 20);
      host_write_checked(ADDR_START_CODE_PHASE, code_phase, "bank probe setup");
      host_write_checked(ADDR_START_CARR_FREQ, frequency, "bank probe setup");
      host_write_checked(ADDR_START_CODE_RATE, PROBE_RATE, "bank probe setup");
      host_write_checked(ADDR_START_CMD, {tag, 4'd0, 4'(PROBE_CODE), 2'd0, 6'(channel)}, "bank probe start");
      channel_taken(channel);
      start_probe_prediction(channel, count, count, tag, code_phase, frequency);
      fence_channel(channel);
    end
  read_sample_count(count_again, moment);
  if (count_again !== count)
    fail($sformatf("SAMPLE_COUNT moved from %0d to %0d while samp_clk was stopped", count, count_again));

  // records of every probe
  samp_run = 1'b1;
  for (int number = 0; number < CHANNELS; number++)
    polled[number] = probe_active[number];
  polling = 1'b1;
  give_up = $realtime + 2.0 * samp_half * 9000.0;
  do begin
    wait_ns(1000.0);
    done = 1'b1;
    for (int number = 0; number < CHANNELS; number++)
      if (probe_active[number] && number != probe_channel && probe_records[number] < 2)
        done = 1'b0;
  end while (!done && $realtime < give_up);
  stop_polling();
  for (int number = 0; number < CHANNELS; number++)
    if (probe_active[number] && number != probe_channel && probe_records[number] < 2)
      fail($sformatf("channel %0d gave %0d records after its start with samp_clk held, expected 2", number, probe_records[number]));
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after the probes");
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "OVERFLOW after the probes");
endtask
