`timescale 1ns/1ps

module trk_group_tb;
  import trk_pkg::*;

  localparam longint CODE_LIMIT = 64'd1023 << 22;
  localparam logic [31:0] FAST_RATE = 32'h003F_FFFF;
  localparam int SAMPLE_GAP = 3;
  localparam int WRITE_GAP = 3;
  localparam int EVENT_LAG_SAMPLES = 200;
  localparam int START_LEAD_SAMPLES = 6;
  localparam int CODE_NUMBER = 5;
  localparam real DRIVE_DELAY = 1.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [3:0] smp_i = 4'd0;
  logic [3:0] smp_q = 4'd0;
  logic cw_valid = 1'b0;
  logic [11:0] cw_addr = 12'd0;
  logic [63:0] cw_data = 64'd0;
  wire ev_valid;
  wire [3:0] ev_chan;
  wire ev_bank;
  wire [1:0] ev_gen;
  wire [7:0] ev_stamp;
  logic dr_valid = 1'b0;
  logic [9:0] dr_addr = 10'd0;
  wire [31:0] dr_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  trk_group dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .cw_valid(cw_valid),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .ev_valid(ev_valid),
    .ev_chan(ev_chan),
    .ev_bank(ev_bank),
    .ev_gen(ev_gen),
    .ev_stamp(ev_stamp),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .dr_data(dr_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "events";
  real core_period = 7.518;
  real watchdog_ns = 2.0e6;

  // verdict
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string what);
    error_count++;
    if (error_count == 1)
      first_error = what;
    if (error_count <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("%0.3f ns: %s", $realtime, what);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // own generators, so every simulator draws the same values
  bit [31:0] drive_state = 32'h2545_F491;
  bit [31:0] sample_state = 32'h9E37_79B9;

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [63:0] random_data();
    return {next_random(drive_state), next_random(drive_state)};
  endfunction

  // clock and drive slots
  // Inputs change DRIVE_DELAY after a rising edge and are taken at the next one, which is cycle
  // number cycle + 1. The monitor reads them at the falling edge in between.
  longint cycle = 0;

  task automatic clock_loop();
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  endtask

  // samples
  // A drive slot carries a sample when it is sample_from or a multiple of SAMPLE_GAP after it, so
  // other threads can tell the sample slots without reading smp_valid.
  longint sample_from = -1;

  function automatic bit sample_slot(longint slot);
    return sample_from >= 0 && slot >= sample_from && (slot - sample_from) % SAMPLE_GAP == 0;
  endfunction

  task automatic sample_loop();
    bit [31:0] value;
    forever begin
      next_cycle();
      value = next_random(sample_state);
      smp_valid = sample_slot(cycle + 1);
      smp_i = value[3:0];
      smp_q = value[7:4];
    end
  endtask

  // channel writes
  longint last_write = -WRITE_GAP;

  task automatic channel_write(input logic [3:0] kind, input int index, input logic [63:0] data);
    while (cycle + 1 - last_write < WRITE_GAP)
      next_cycle();
    cw_valid = 1'b1;
    cw_addr = {kind, 8'(index)};
    cw_data = data;
    last_write = cycle + 1;
    next_cycle();
    cw_valid = 1'b0;
    cw_addr = 12'(next_random(drive_state));
    cw_data = random_data();
  endtask

  // reference state
  typedef struct {
    int channel;
    longint epoch;
    bit bank;
    logic [1:0] generation;
  } event_t;

  longint samples_seen = 0;
  bit armed [GROUP_CHANNELS];
  bit active [GROUP_CHANNELS];
  longint start_sample [GROUP_CHANNELS];
  longint code_phase [GROUP_CHANNELS];
  longint code_rate [GROUP_CHANNELS];
  longint next_rate [GROUP_CHANNELS];
  logic [1:0] generation [GROUP_CHANNELS];
  bit bank [GROUP_CHANNELS];
  int events_seen [GROUP_CHANNELS];
  longint staged_phase = 0;
  longint staged_rate = 0;
  event_t expected [$];

  function automatic void clear_reference();
    samples_seen = 0;
    expected.delete();
    for (int l = 0; l < GROUP_CHANNELS; l++) begin
      armed[l] = 1'b0;
      active[l] = 1'b0;
      bank[l] = 1'b0;
      generation[l] = 2'd0;
      events_seen[l] = 0;
    end
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [63:0] data);
    int l;
    l = address[7:0];
    if (address[11:8] == CW_START_PHASE) begin
      staged_phase = data[63:32];
    end else if (address[11:8] == CW_START_RATE) begin
      staged_rate = data[63:32];
    end else if (l < GROUP_CHANNELS) begin
      if (address[11:8] == CW_NEXT) begin
        next_rate[l] = data[63:32];
      end else if (address[11:8] == CW_START_GO) begin
        armed[l] = 1'b1;
        active[l] = 1'b0;
        start_sample[l] = samples_seen + ((longint'(data[15:0]) - samples_seen) & 64'hFFFF);
        code_phase[l] = staged_phase;
        code_rate[l] = staged_rate;
        next_rate[l] = staged_rate;
        generation[l] = data[21:20];
        bank[l] = 1'b0;
      end else if (address[11:8] == CW_STOP) begin
        armed[l] = 1'b0;
        active[l] = 1'b0;
        generation[l] = data[21:20];
      end
    end
  endfunction

  function automatic void apply_sample();
    for (int l = 0; l < GROUP_CHANNELS; l++) begin
      if (armed[l] && samples_seen == start_sample[l]) begin
        armed[l] = 1'b0;
        active[l] = 1'b1;
      end
      if (active[l]) begin
        code_phase[l] += code_rate[l];
        if (code_phase[l] >= CODE_LIMIT) begin
          code_phase[l] -= CODE_LIMIT;
          expected.push_back('{l, samples_seen, bank[l], generation[l]});
          bank[l] = ~bank[l];
          code_rate[l] = next_rate[l];
        end
      end
    end
    samples_seen++;
  endfunction

  // port checks
  int reset_edges = 0;
  bit defined = 1'b0;
  logic [14:0] held = 15'd0;
  event_t last_event;
  int events_total = 0;
  int dr_faults = 0;

  function automatic string fields_text(logic [14:0] value);
    return $sformatf("channel %0d bank %0d generation %0d stamp %0d", value[14:11], value[10], value[9:8], value[7:0]);
  endfunction

  function automatic void take_event(logic [14:0] fields);
    int found;
    found = -1;
    for (int index = 0; index < expected.size() && found < 0; index++)
      if (expected[index].channel == fields[14:11])
        found = index;
    if (fields[14:11] >= GROUP_CHANNELS || found < 0) begin
      fail($sformatf("event with %s, none due for that channel", fields_text(fields)));
      return;
    end
    if (fields[10] !== expected[found].bank || fields[9:8] !== expected[found].generation
        || fields[7:0] !== expected[found].epoch[7:0])
      fail($sformatf("event with %s, expected bank %0d generation %0d stamp %0d (epoch at sample %0d)", fields_text(fields),
                     expected[found].bank, expected[found].generation, expected[found].epoch[7:0], expected[found].epoch));
    last_event = expected[found];
    events_seen[fields[14:11]]++;
    events_total++;
    expected.delete(found);
  endfunction

  function automatic void check_outputs();
    logic [14:0] fields;
    fields = {ev_chan, ev_bank, ev_gen, ev_stamp};
    if (rst_n !== 1'b1) begin
      reset_edges++;
      held = 15'd0;
      if (reset_edges >= 2) begin
        defined = 1'b1;
        if (ev_valid !== 1'b0 || fields !== 15'd0)
          fail($sformatf("ev_valid %b and %s during rst_n, expected zero", ev_valid, fields_text(fields)));
      end
      return;
    end
    reset_edges = 0;
    if (!defined)
      return;

    if ($isunknown({ev_valid, fields}))
      fail($sformatf("ev_valid %b with %s", ev_valid, fields_text(fields)));
    else if (ev_valid) begin
      take_event(fields);
      held = fields;
    end else if (fields !== held) begin
      fail($sformatf("event fields changed from %s to %s with ev_valid low", fields_text(held), fields_text(fields)));
      held = fields;
    end

    // no reads are made, so dr_data never returns a word
    if (dr_data !== 32'd0) begin
      dr_faults++;
      if (dr_faults <= 3)
        fail($sformatf("dr_data %h with no read", dr_data));
    end

    for (int index = 0; index < expected.size(); index++)
      if (samples_seen - expected[index].epoch - 1 > EVENT_LAG_SAMPLES) begin
        fail($sformatf("no event for the epoch of channel %0d at sample %0d after %0d samples", expected[index].channel,
                       expected[index].epoch, EVENT_LAG_SAMPLES));
        expected.delete(index);
        break;
      end
  endfunction

  always @(negedge core_clk) begin
    check_outputs();
    if (rst_n !== 1'b1) begin
      clear_reference();
    end else begin
      if (cw_valid)
        apply_write(cw_addr, cw_data);
      if (smp_valid)
        apply_sample();
    end
  end

  // steps
  task automatic reset_group(input int cycles);
    #(0.2 * core_period);
    rst_n = 1'b0;
    sample_from = -1;
    repeat (cycles) next_cycle();
    #(0.25 * core_period);
    rst_n = 1'b1;
    repeat (8) next_cycle();
    sample_from = cycle + SAMPLE_GAP;
    last_write = -WRITE_GAP;
  endtask

  task automatic load_code();
    logic [63:0] word;
    for (int index = 0; index < 16; index++) begin
      word = random_data();
      if (index == 15)
        word[63] = 1'b0;
      channel_write(CW_CODE, 16 * CODE_NUMBER + index, word);
    end
  endtask

  task automatic wait_samples(input longint count);
    longint last_sample;
    last_sample = samples_seen + count;
    while (samples_seen < last_sample)
      next_cycle();
  endtask

  // the first epoch falls on the start sample plus first_epoch - 1
  function automatic logic [63:0] phase_for(input longint first_epoch, input logic [31:0] rate);
    return {32'(CODE_LIMIT - first_epoch * rate), next_random(drive_state)};
  endfunction

  task automatic start_phase(input int channel, input longint first_epoch, input logic [31:0] rate);
    channel_write(CW_START_PHASE, channel, phase_for(first_epoch, rate));
  endtask

  task automatic start_rest(input int channel, input logic [1:0] start_generation, input logic [31:0] rate);
    logic [15:0] start;
    channel_write(CW_START_RATE, channel, {rate, next_random(drive_state)});
    start = 16'(samples_seen + START_LEAD_SAMPLES);
    channel_write(CW_START_GO, channel, {42'd0, start_generation, 4'(CODE_NUMBER), start});
  endtask

  task automatic start_channel(input int channel, input logic [1:0] start_generation, input longint first_epoch,
                               input logic [31:0] rate);
    start_phase(channel, first_epoch, rate);
    start_rest(channel, start_generation, rate);
  endtask

  task automatic drain(input longint limit);
    longint last_sample;
    last_sample = samples_seen + limit;
    while (expected.size() > 0 && samples_seen < last_sample)
      next_cycle();
  endtask

  // events run: fields across events, a rate change and two resets
  task automatic event_run();
    bit done;
    load_code();
    for (int l = 0; l < GROUP_CHANNELS; l++)
      start_channel(l, 2'(l + 1), 40 + 23 * l, FAST_RATE - 32'(4096 * l));

    wait_samples(400);
    channel_write(CW_NEXT, 2, {FAST_RATE - 32'd50_000, next_random(drive_state)});
    do begin
      wait_samples(50);
      done = 1'b1;
      for (int l = 0; l < GROUP_CHANNELS; l++)
        if (events_seen[l] < 3)
          done = 1'b0;
    end while (!done);
    note($sformatf("%0d events of six channels", events_total));

    // reset right after an event whose fields are all nonzero
    do
      next_cycle();
    while (!(events_total > 0 && last_event.channel == 5 && last_event.bank && last_event.epoch[7:0] != 0));
    reset_group(5);

    // after the reset, one channel again
    wait_samples(30);
    start_channel(4, 2'd3, 25, FAST_RATE);
    wait_samples(25 + 2 * START_LEAD_SAMPLES);
    drain(EVENT_LAG_SAMPLES + 10);
    if (events_seen[4] != 1)
      fail($sformatf("channel 4 gave %0d events after its start behind rst_n, expected 1", events_seen[4]));
    note("one event after rst_n");
  endtask

  // stop runs: a stop followed exactly WRITE_GAP cycles later by another slot write, at each offset
  // from a sample, to every channel, the second write being a next to a channel of the same
  // engine, a next to a channel of the other engine, or the phase of the following start
  localparam int STOP_OFFSETS = 6;
  localparam int STOP_FIRST_EPOCH = 40;
  localparam int STOP_AFTER = 15;

  task automatic stop_run();
    int trials;
    int channel;
    int offset;
    int form;
    int neighbour;
    bit phase_sent;
    trials = 3 * STOP_OFFSETS * GROUP_CHANNELS;
    load_code();
    phase_sent = 1'b0;
    for (int trial = 0; trial < trials; trial++) begin
      channel = trial % GROUP_CHANNELS;
      offset = (trial / GROUP_CHANNELS) % STOP_OFFSETS;
      form = trial / (GROUP_CHANNELS * STOP_OFFSETS);
      if (!phase_sent)
        start_phase(channel, STOP_FIRST_EPOCH, FAST_RATE);
      start_rest(channel, 2'(trial), FAST_RATE);
      wait_samples(START_LEAD_SAMPLES + STOP_AFTER);

      while (!sample_slot(cycle + 1))
        next_cycle();
      repeat (offset) next_cycle();
      channel_write(CW_STOP, channel, {42'd0, 2'(trial + 1), 20'd0});
      phase_sent = 1'b0;
      if (form == 0) begin
        neighbour = 3 * (channel / 3) + (channel + 1) % 3;
        channel_write(CW_NEXT, neighbour, {FAST_RATE, next_random(drive_state)});
      end else if (form == 1) begin
        neighbour = (channel + 3) % GROUP_CHANNELS;
        channel_write(CW_NEXT, neighbour, {FAST_RATE, next_random(drive_state)});
      end else if (trial + 1 < trials) begin
        start_phase((trial + 1) % GROUP_CHANNELS, STOP_FIRST_EPOCH, FAST_RATE);
        phase_sent = 1'b1;
      end
      if (!phase_sent)
        wait_samples(STOP_FIRST_EPOCH);
    end
    wait_samples(STOP_FIRST_EPOCH + EVENT_LAG_SAMPLES + 10);
    if (events_total != 0)
      fail($sformatf("%0d events after %0d stopped starts", events_total, trials));
    note($sformatf("%0d starts stopped before their first epoch, no event", trials));

    // every channel still gives its event without a stop
    for (int l = 0; l < GROUP_CHANNELS; l++)
      start_channel(l, 2'(l), STOP_FIRST_EPOCH + 7 * l, FAST_RATE);
    wait_samples(STOP_FIRST_EPOCH + 7 * GROUP_CHANNELS + 2 * START_LEAD_SAMPLES);
    drain(EVENT_LAG_SAMPLES + 10);
    for (int l = 0; l < GROUP_CHANNELS; l++)
      if (events_seen[l] != 1)
        fail($sformatf("channel %0d gave %0d events after a start without a stop, expected 1", l, events_seen[l]));
  endtask

  initial begin
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_ns = 1000.0 * watchdog_us;
    fork
      clock_loop();
      sample_loop();
      watchdog();
    join_none

    cw_addr = 12'(next_random(drive_state));
    cw_data = random_data();
    reset_group(10);
    if (test_name == "events")
      event_run();
    else if (test_name == "stops")
      stop_run();
    else
      fail($sformatf("unknown test %s", test_name));
    drain(EVENT_LAG_SAMPLES + 10);
    if (expected.size() != 0)
      fail($sformatf("%0d events still due at the end", expected.size()));
    note($sformatf("%0d cycles", cycle));
    finish_run();
  end

endmodule
