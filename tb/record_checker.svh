// expected records, {channel, generation, epoch count, word 0 .. word 4}
logic [191:0] expected_line [0:EXPECTED_LINES-1];
bit expected_seen [0:EXPECTED_LINES-1] = '{default: 1'b0};
int expected_total = 0;
int expected_found = 0;
bit judge_case_records = 1'b1;

// channel state
logic [159:0] last_record [0:CHANNELS-1];
bit armed [0:CHANNELS-1] = '{default: 1'b0};
bit polled [0:CHANNELS-1] = '{default: 1'b0};
logic [1:0] generation [0:CHANNELS-1] = '{default: 2'd0};
bit fence_set [0:CHANNELS-1] = '{default: 1'b0};
logic [1:0] fence_generation [0:CHANNELS-1];
longint fence_index [0:CHANNELS-1];
int channel_records [0:CHANNELS-1] = '{default: 0};
realtime first_record_time [0:CHANNELS-1] = '{default: 0.0};

bit record_lock = 1'b0;

task automatic take_record_lock();
  while (record_lock)
    @(bench_progress);
  record_lock = 1'b1;
endtask

function automatic void release_record_lock();
  record_lock = 1'b0;
  -> bench_progress;
endfunction

bit polling = 1'b0;
int poll_sweeps = 0;
int hammer_channel = -1;
int record_overlaps = 0;

// probe channel
bit probe_active [0:CHANNELS-1] = '{default: 1'b0};
int probe_channel = CHANNELS - 1;
logic [1:0] probe_generation [0:CHANNELS-1];
longint probe_phase [0:CHANNELS-1];
longint probe_next_index [0:CHANNELS-1];
int probe_count [0:CHANNELS-1];
logic [31:0] probe_frequency [0:CHANNELS-1];
logic [31:0] probe_rate [0:CHANNELS-1];
int probe_records [0:CHANNELS-1] = '{default: 0};

function automatic void forget_channel_state();
  for (int channel = 0; channel < CHANNELS; channel++) begin
    generation[channel] = 2'd0;
    fence_set[channel] = 1'b0;
    probe_active[channel] = 1'b0;
  end
endfunction

function automatic string record_text(logic [159:0] record);
  return $sformatf("%08h %08h %08h %08h %08h", record[159:128], record[127:96], record[95:64], record[63:32], record[31:0]);
endfunction

function automatic int find_expected(int channel, logic [1:0] record_generation, logic [15:0] count);
  int seen_match;
  seen_match = -1;
  for (int index = 0; index < expected_total; index++) begin
    if (expected_line[index][191:184] == channel && expected_line[index][183:176] == {6'd0, record_generation}
        && expected_line[index][175:160] == count) begin
      if (!expected_seen[index])
        return index;
      seen_match = index;
    end
  end
  return seen_match;
endfunction

// probe epochs
function automatic longint probe_advance(int channel);
  longint samples;
  samples = (CODE_PHASE_LIMIT - probe_phase[channel] + probe_rate[channel] - 1) / probe_rate[channel];
  if (samples < 1)
    samples = 1;
  probe_phase[channel] = probe_phase[channel] + samples * probe_rate[channel] - CODE_PHASE_LIMIT;
  probe_next_index[channel] = probe_next_index[channel] + samples;
  return probe_next_index[channel] - 1;
endfunction

function automatic void check_probe_record(int channel, logic [159:0] record);
  longint epoch;
  logic [15:0] count;
  logic [31:0] status;
  logic signed [15:0] code_error;
  count = record[127:112];
  if (count < probe_count[channel]) begin
    fail($sformatf("channel %0d record went back to epoch count %0d after %0d: %s", channel, count, probe_count[channel], record_text(record)));
    return;
  end
  while (probe_count[channel] < count) begin
    void'(probe_advance(channel));
    probe_count[channel]++;
  end
  epoch = probe_advance(channel);
  status = {count, 14'd0, probe_generation[channel]};
  if (record[159:128] !== epoch[31:0] || record[127:96] !== status || record[95:64] !== probe_frequency[channel]
      || record[63:32] !== probe_rate[channel])
    fail($sformatf("channel %0d record %s, expected %08h %08h %08h %08h (epoch count %0d)", channel, record_text(record),
                   epoch[31:0], status, probe_frequency[channel], probe_rate[channel], count));
  code_error = record[15:0];
  if (code_error > 16384 || code_error < -16384)
    fail($sformatf("channel %0d code error %0d is outside plus or minus 16384", channel, code_error));
  probe_count[channel]++;
  probe_records[channel]++;
endfunction

function automatic void check_record(int channel, logic [159:0] record);
  logic [159:0] previous;
  logic [1:0] record_generation;
  logic [15:0] count;
  int index;
  if (record === last_record[channel])
    return;
  previous = last_record[channel];
  last_record[channel] = record;
  record_generation = record[97:96];
  count = record[127:112];
  channel_records[channel]++;
  if (channel_records[channel] == 1)
    first_record_time[channel] = $realtime;

  if (probe_active[channel]) begin
    check_probe_record(channel, record);
    return;
  end

  // without a model, two contents under one generation and epoch count mean that two epochs were mixed
  if (!judge_case_records) begin
    if (channel_records[channel] > 1 && record[127:96] === previous[127:96])
      fail($sformatf("channel %0d read as %s and as %s for one epoch", channel, record_text(previous), record_text(record)));
    return;
  end

  if (record[111:102] !== 10'd0 || record[99:98] !== 2'd0)
    fail($sformatf("channel %0d record word 1 has reserved bits set: %08h", channel, record[127:96]));
  if (fence_set[channel] && record_generation !== generation[channel]
      && !(record_generation === fence_generation[channel] && record[159:128] <= fence_index[channel]))
    fail($sformatf("channel %0d record of generation %0d for epoch %0d after its start or stop was taken near sample %0d (generation now %0d)",
                   channel, record_generation, record[159:128], fence_index[channel], generation[channel]));

  index = find_expected(channel, record_generation, count);
  if (index < 0) begin
    fail($sformatf("unexpected record of channel %0d, generation %0d, epoch count %0d: %s", channel, record_generation, count, record_text(record)));
    return;
  end
  if (record !== expected_line[index][159:0]) begin
    fail($sformatf("channel %0d generation %0d epoch count %0d read %s, expected %s", channel, record_generation, count,
                   record_text(record), record_text(expected_line[index][159:0])));
    return;
  end
  if (!expected_seen[index]) begin
    expected_seen[index] = 1'b1;
    expected_found++;
    request_dump_check(channel, record_generation, record[159:128]);
  end
endfunction

// word 0 loads the snapshot, words 1 to 4 are requested while it is still being answered
task automatic fetch_record(input int channel, input bit whole, output logic [159:0] record, output bit ok, output bit changed);
  ticket_t ticket [0:5];
  logic [31:0] word [0:5];
  logic [15:0] base;
  bit accepted;
  bit done;
  int last;
  ok = 1'b0;
  changed = 1'b0;
  record = 'x;
  take_record_lock();
  base = ADDR_MEAS + 16'(20 * channel);
  last = (whole && channel == hammer_channel) ? 5 : 4;
  host_read_issue(base, 1'b0, ticket[0], accepted);
  if (!accepted) begin
    release_record_lock();
    return;
  end
  if (!whole) begin
    host_read_wait(ticket[0], base, word[0], done);
    if (!done) begin
      release_record_lock();
      return;
    end
    if (word[0] === last_record[channel][159:128]) begin
      record = last_record[channel];
      ok = 1'b1;
      release_record_lock();
      return;
    end
  end
  for (int index = 1; index <= last; index++) begin
    host_read_issue(base + 16'(4 * (index % 5)), 1'b0, ticket[index], accepted);
    if (!accepted) begin
      release_record_lock();
      return;
    end
  end
  for (int index = whole ? 0 : 1; index <= last; index++) begin
    host_read_wait(ticket[index], base + 16'(4 * (index % 5)), word[index], done);
    if (!done) begin
      release_record_lock();
      return;
    end
  end
  release_record_lock();
  record = {word[0], word[1], word[2], word[3], word[4]};
  if (last == 5 && word[5] !== word[0])
    record_overlaps++;
  changed = (record !== last_record[channel]);
  ok = 1'b1;
endtask

// record queues
int record_requests = 0;
int records_served = 0;
int record_queue_channel [$];
bit record_queue_whole [$];
logic [159:0] record_result [int];
bit record_result_ok [int];
bit record_result_changed [int];
int checks_posted = 0;
int checks_done = 0;
int check_queue_channel [$];
logic [159:0] check_queue_record [$];

task automatic record_server();
  logic [159:0] record;
  bit ok;
  bit changed;
  forever begin
    while (record_requests <= records_served)
      @(bench_progress);
    fetch_record(record_queue_channel.pop_front(), record_queue_whole.pop_front(), record, ok, changed);
    record_result[records_served] = record;
    record_result_ok[records_served] = ok;
    record_result_changed[records_served] = changed;
    records_served++;
    -> bench_progress;
  end
endtask

task automatic record_check_server();
  forever begin
    while (checks_posted <= checks_done)
      @(bench_progress);
    check_record(check_queue_channel.pop_front(), check_queue_record.pop_front());
    checks_done++;
    -> bench_progress;
  end
endtask

task automatic read_record(input int channel, input bit whole, output logic [159:0] record, output bit ok, output bit changed);
  int request;
  request = record_requests;
  record_queue_channel.push_back(channel);
  record_queue_whole.push_back(whole);
  record_requests++;
  -> bench_progress;
  while (records_served <= request)
    @(bench_progress);
  record = record_result[request];
  ok = record_result_ok[request];
  changed = record_result_changed[request];
  record_result.delete(request);
  record_result_ok.delete(request);
  record_result_changed.delete(request);
endtask

task automatic post_record(input int channel, input logic [159:0] record);
  int check;
  check = checks_posted;
  check_queue_channel.push_back(channel);
  check_queue_record.push_back(record);
  checks_posted++;
  -> bench_progress;
  while (checks_done <= check)
    @(bench_progress);
endtask

task automatic poll_channel(input int channel, input bit whole);
  logic [159:0] record;
  bit ok;
  bit changed;
  read_record(channel, whole, record, ok, changed);
  if (ok && changed)
    post_record(channel, record);
endtask

task automatic poll_loop();
  forever begin
    while (!polling)
      wait_ns(500.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (polling && armed[channel] && polled[channel])
        poll_channel(channel, channel == hammer_channel);
      if (polling && hammer_channel >= 0 && armed[hammer_channel])
        poll_channel(hammer_channel, 1'b1);
    end
    poll_sweeps++;
    if (hammer_channel < 0)
      wait_ns(poll_gap_ns);
  end
endtask

task automatic stop_polling();
  polling = 1'b0;
  while (record_lock)
    @(bench_progress);
endtask

task automatic final_sweep();
  for (int channel = 0; channel < CHANNELS; channel++)
    if (armed[channel])
      poll_channel(channel, 1'b1);
endtask

// fence after a start or stop
task automatic fence_channel(input int channel);
  logic [159:0] record;
  bit ok;
  bit changed;
  read_record(channel, 1'b1, record, ok, changed);
  if (!ok)
    return;
  if (!armed[channel]) begin
    last_record[channel] = record;
    armed[channel] = 1'b1;
  end else if (changed) begin
    post_record(channel, record);
  end
  fence_generation[channel] = generation[channel] - 2'd1;
  fence_index[channel] = stream_index();
  fence_set[channel] = 1'b1;
endtask

function automatic void check_all_expected_seen();
  int missing;
  missing = 0;
  for (int index = 0; index < expected_total; index++) begin
    if (!expected_seen[index]) begin
      missing++;
      if (missing <= 5)
        fail($sformatf("expected record never seen: channel %0d generation %0d epoch count %0d, %s", expected_line[index][191:184],
                       expected_line[index][183:176], expected_line[index][175:160], record_text(expected_line[index][159:0])));
    end
  end
  if (missing > 5)
    fail($sformatf("%0d expected records never seen in all", missing));
endfunction

function automatic void channel_taken(int channel);
  if (channel < CHANNELS)
    generation[channel] = generation[channel] + 2'd1;
endfunction
