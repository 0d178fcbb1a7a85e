// host stops crowded by hand-offs to the same group
// The offset counts core_clk cycles from the s_axi_aclk edge after which STOP_CMD is presented
// to the edge on which the hand-off's second beat transfers. From -21 to 4 the stop waits behind
// the start, from 5 the start waits behind the stop, and from 17 also behind the second stop,
// so -22 to 21 covers every order. Each offset is taken twice, with the stop in each engine.
// The hand-offs of a round share one start sample, and a channel is stopped after its first
// record and before its second epoch, so no service runs while they meet. No channel writes dump
// bank 1 in this run, because a first window goes to bank 0, so a lost stop would show there.
localparam int STOP_ROUNDS = 11;
localparam int STOP_FIRST_OFFSET = -22;
localparam int STOP_LEAD_CYCLES = 24;
localparam int STOP_FIRST_WINDOW = 8;
localparam int STOP_START_LEAD = 380;
localparam int STOP_EPOCH_MARGIN = 60;
localparam int STOP_DRAIN_SAMPLES = 250;
localparam int STOP_CODE = 13;
localparam int STOP_SETS [0:2][0:1] = '{'{0, 3}, '{1, 4}, '{2, 5}};

logic [31:0] bank_one_word [0:CHANNELS-1];
longint stop_due [0:CHANNELS-1];
int stops_crowded = 0;

function automatic int set_channel(int group, int set, int engine);
  return GROUP_CHANNELS * group + STOP_SETS[set % 3][engine];
endfunction

// the first epoch comes STOP_FIRST_WINDOW samples after a start sample one period past its tag
function automatic logic [31:0] stop_code_phase();
  longint lead;
  lead = (longint'(STOP_FIRST_WINDOW) + START_STEP_SAMPLES) * longint'(PROBE_RATE) % CODE_PHASE_LIMIT;
  return 32'((CODE_PHASE_LIMIT - lead) % CODE_PHASE_LIMIT);
endfunction

function automatic logic [31:0] stop_frequency(int channel, int round);
  return PROBE_FREQUENCY + (32'(channel) << 20) + (32'(round + 1) << 12);
endfunction

function automatic longint next_probe_epoch(int channel);
  longint samples;
  samples = (CODE_PHASE_LIMIT - probe_phase[channel] + probe_rate[channel] - 1) / probe_rate[channel];
  if (samples < 1)
    samples = 1;
  return probe_next_index[channel] + samples - 1;
endfunction

// word 7 of a record holds its window start phase
task automatic read_bank_one(input int channel, output logic [31:0] word, output bit ok);
  bit done;
  ok = 1'b0;
  word = 'x;
  take_dump_lock();
  host_write(ADDR_DUMP_ADDR, {22'd0, 2'(channel / GROUP_CHANNELS), 1'b1, 4'(channel % GROUP_CHANNELS), 3'd7}, done);
  if (done)
    host_read(ADDR_DUMP_READ, word, done);
  release_dump_lock();
  ok = done;
endtask

// record word 0 is enough to arm a channel that has never run, because polls compare it first
task automatic arm_channel(input int channel);
  logic [31:0] word;
  bit ok;
  host_read(ADDR_MEAS + 16'(20 * channel), word, ok);
  if (!ok)
    fail($sformatf("record of channel %0d could not be read", channel));
  last_record[channel] = {word, 128'd0};
  armed[channel] = 1'b1;
  read_bank_one(channel, bank_one_word[channel], ok);
  if (!ok)
    fail($sformatf("dump bank 1 of channel %0d could not be read", channel));
endtask

// both beats on consecutive core_clk edges, the second at the edge two cycles after the call
task automatic drive_handoff(input int channel, input logic [15:0] tag, input logic [31:0] frequency);
  logic [63:0] beat [0:1];
  beat[0] = handoff_first_beat(channel, PROBE_CODE, tag, stop_code_phase());
  beat[1] = handoff_second_beat(PROBE_RATE, frequency);
  for (int index = 0; index < 2; index++) begin
    #(link_delay);
    acq_data = beat[index];
    acq_valid = 1'b1;
    @(posedge core_clk);
    if (acq_ready !== 1'b1)
      fail($sformatf("stop crowding: hand-off beat %0d to channel %0d met acq_ready %b", index, channel, acq_ready));
  end
  #(link_delay);
  acq_valid = 1'b0;
  acq_data = {random_word(), random_word()};
endtask

task automatic wait_handoff_taken();
  int cycles;
  cycles = 0;
  while (acq_ready !== 1'b1 && cycles < link_timeout_cycles) begin
    @(posedge core_clk);
    cycles++;
  end
  if (acq_ready !== 1'b1)
    fail($sformatf("stop crowding: hand-off not taken after %0d core_clk cycles", cycles));
endtask

task automatic stop_now(input int channel);
  ticket_t ticket;
  bit accepted;
  bit ok;
  host_write_issue(ADDR_STOP_CMD, 32'(channel), 1'b1, ticket, accepted);
  ok = 1'b0;
  if (accepted)
    host_write_wait(ticket, ADDR_STOP_CMD, ok);
  if (!ok)
    fail($sformatf("stop crowding: stop of channel %0d did not complete", channel));
endtask

task automatic predict_round_start(input int channel, input longint count_low, input logic [15:0] tag,
                                   input logic [31:0] frequency, input longint start_index);
  channel_taken(channel);
  start_probe_prediction(channel, count_low, stream_index() + 2, tag, stop_code_phase(), frequency);
  if (probe_active[channel] && probe_next_index[channel] != start_index)
    fail($sformatf("bench: channel %0d starts at sample %0d, not at the round's start sample %0d", channel,
                   probe_next_index[channel], start_index));
  polled[channel] = 1'b1;
endtask

// the first step of a group in a round stops a channel of the set about to start straight after
// the first stop's response, and every step ends with a broadcast code write
task automatic stop_step(input int stopped, input int idle, input int started, input int offset, input int round,
                         input logic [15:0] tag, input longint start_index);
  logic [31:0] frequency;
  longint count_low;
  longint epoch;
  frequency = stop_frequency(started, round);
  if (probe_records[stopped] < 1)
    fail($sformatf("channel %0d gave no record before its stop", stopped));
  epoch = next_probe_epoch(stopped);
  polled[stopped] = 1'b0;
  if (epoch < stream_index() + STOP_EPOCH_MARGIN)
    fail($sformatf("bench: channel %0d reaches its epoch %0d before its stop near sample %0d", stopped, epoch, stream_index()));
  stop_due[stopped] = epoch + STOP_DRAIN_SAMPLES;

  count_low = stream_index() - 12;
  wait_handoff_taken();
  @(posedge s_axi_aclk);
  fork
    begin
      repeat (STOP_LEAD_CYCLES + offset - 2) @(posedge core_clk);
      drive_handoff(started, tag, frequency);
    end
    begin
      repeat (STOP_LEAD_CYCLES) @(posedge core_clk);
      #(host_delay);
      stop_now(stopped);
      if (idle >= 0) begin
        #(host_delay);
        stop_now(idle);
      end
      host_write_checked(ADDR_CODE_DATA_HI, random_word(), "stop crowding code word");
    end
  join
  channel_taken(stopped);
  if (idle >= 0)
    channel_taken(idle);
  wait_handoff_taken();
  predict_round_start(started, count_low, tag, frequency, start_index);
  stops_crowded++;
endtask

task automatic wait_first_records(input int set, input string what);
  real give_up;
  bit done;
  int channel;
  give_up = $realtime + 2.0 * samp_half * (STOP_START_LEAD + STOP_FIRST_WINDOW + 1000);
  do begin
    wait_ns(250.0);
    done = 1'b1;
    for (int group = 0; group < GROUPS; group++)
      for (int engine = 0; engine < ENGINES; engine++)
        if (probe_records[set_channel(group, set, engine)] < 1)
          done = 1'b0;
  end while (!done && $realtime < give_up);
  for (int group = 0; group < GROUPS; group++)
    for (int engine = 0; engine < ENGINES; engine++) begin
      channel = set_channel(group, set, engine);
      if (probe_records[channel] < 1)
        fail($sformatf("channel %0d gave no record after its start %s", channel, what));
    end
endtask

// a stopped channel leaves bank 1 and its record as they were
task automatic check_stopped_set(input int set);
  logic [31:0] word;
  logic [159:0] record;
  bit ok;
  bit changed;
  int channel;
  for (int group = 0; group < GROUPS; group++)
    for (int engine = 0; engine < ENGINES; engine++) begin
      channel = set_channel(group, set, engine);
      while (stream_index() < stop_due[channel])
        wait_ns(2.0 * samp_half * 8);
      read_bank_one(channel, word, ok);
      if (!ok)
        fail($sformatf("dump bank 1 of channel %0d could not be read after its stop", channel));
      else if (word !== bank_one_word[channel])
        fail($sformatf("channel %0d wrote dump bank 1 after its stop: word 7 held %08h, then %08h", channel,
                       bank_one_word[channel], word));
      read_record(channel, 1'b0, record, ok, changed);
      if (!ok)
        fail($sformatf("record of channel %0d could not be read after its stop", channel));
      else if (changed) begin
        fail($sformatf("channel %0d wrote a record for epoch %0d after its stop", channel, record[159:128]));
        last_record[channel] = record;
      end
    end
endtask

task automatic stop_crowding();
  longint count_low;
  longint start_index;
  logic [15:0] tag;
  int first;
  int second;
  int idle;
  int offset;
  write_probe_code();
  host_write_checked(ADDR_CODE_ADDR, 32'h8000 | (16 * STOP_CODE), "stop crowding code address");
  host_write_checked(ADDR_CODE_DATA_LO, random_word(), "stop crowding code word");

  // the first set runs before the first round, and the others are armed while it starts
  for (int group = 0; group < GROUPS; group++)
    for (int engine = 0; engine < ENGINES; engine++)
      arm_channel(set_channel(group, 0, engine));
  start_index = stream_index() + STOP_START_LEAD;
  tag = 16'(start_index - START_STEP_SAMPLES);
  for (int group = 0; group < GROUPS; group++)
    for (int engine = 0; engine < ENGINES; engine++) begin
      count_low = stream_index() - 12;
      wait_handoff_taken();
      @(posedge core_clk);
      drive_handoff(set_channel(group, 0, engine), tag, stop_frequency(set_channel(group, 0, engine), -1));
      wait_handoff_taken();
      predict_round_start(set_channel(group, 0, engine), count_low, tag, stop_frequency(set_channel(group, 0, engine), -1),
                          start_index);
    end
  for (int channel = 0; channel < CHANNELS; channel++)
    if (!armed[channel])
      arm_channel(channel);
  poll_gap_ns = 500.0;
  polling = 1'b1;

  for (int round = 0; round < STOP_ROUNDS; round++) begin
    wait_first_records(round, $sformatf("before round %0d", round));
    start_index = stream_index() + STOP_START_LEAD;
    tag = 16'(start_index - START_STEP_SAMPLES);

    // the engine that goes first alternates from round to round
    for (int group = 0; group < GROUPS; group++) begin
      offset = STOP_FIRST_OFFSET + GROUPS * round + group;
      first = round % 2;
      second = 1 - first;
      idle = set_channel(group, round + 1, first);
      stop_step(set_channel(group, round, first), idle, set_channel(group, round + 1, second), offset, round, tag, start_index);
      stop_step(set_channel(group, round, second), -1, idle, offset, round, tag, start_index);
    end
    if (round > 0)
      check_stopped_set(round - 1);
  end

  wait_first_records(STOP_ROUNDS, "in the last round");
  check_stopped_set(STOP_ROUNDS - 1);
  stop_polling();
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after the crowded stops");
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "OVERFLOW after the crowded stops");
  note($sformatf("%0d stops met hand-offs at offsets %0d to %0d cycles, every stopped channel stayed stopped and every started channel gave its record",
                 stops_crowded, STOP_FIRST_OFFSET, STOP_FIRST_OFFSET + GROUPS * STOP_ROUNDS - 1));
endtask
