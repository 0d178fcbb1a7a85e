module trk_engine
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sample_live,
  input  logic [3:0]   sample_i,
  input  logic [3:0]   sample_q,
  input  logic [15:0]  sample_index,

  output logic         fill_request,
  output logic [7:0]   fill_address,
  input  logic         fill_grant,
  input  logic [63:0]  fill_data,

  input  logic         first_next,
  input  logic         first_go,
  input  logic         first_stop,
  input  logic [63:0]  first_data,
  input  logic         second_next,
  input  logic         second_go,
  input  logic         second_stop,
  input  logic [63:0]  second_data,
  input  logic [63:0]  staged_phase,
  input  logic [63:0]  staged_rate,

  output logic         record_valid,
  output logic [255:0] record_data,
  output logic [1:0]   record_gen,
  output logic         record_bank
);

  typedef struct packed {
    logic [31:0]      carrier_phase;
    logic [31:0]      carrier_freq;
    logic [31:0]      code_phase;
    logic [31:0]      code_rate;
    logic [31:0]      next_freq;
    logic [31:0]      next_rate;
    logic [3:0]       code_number;
    logic [1:0]       generation;
    logic [15:0]      window_phase;
    logic             bank;
    logic [15:0]      start_sample;
    logic [9:0][23:0] accumulator;
    logic [1:0][63:0] window;
    logic [1:0][2:0]  window_tag;
    logic [3:0]       fill_word;
  } channel_t;

  typedef struct packed {
    logic       active;
    logic       armed;
    logic       fill_pending;
    logic [1:0] window_loaded;
  } control_t;

  // ring registers: stage 0 read, stage 1 update, stage 2 write-back
  channel_t state0;
  channel_t state1;
  channel_t state2;
  control_t control0;
  control_t control1;
  control_t control2;

  logic        step1;
  logic [7:0]  wipe_i1;
  logic [7:0]  wipe_q1;
  logic [4:0]  tap1;
  logic        request1;
  logic [3:0]  request_word1;
  logic        epoch2;

  channel_t    state1_next;
  channel_t    state2_next;
  channel_t    state0_next;
  control_t    control1_next;
  control_t    control2_next;
  control_t    control0_next;

  logic        step0;
  logic [7:0]  wipe_i0;
  logic [7:0]  wipe_q0;
  logic [4:0]  tap0;
  logic        request0;
  logic [3:0]  request_word0;
  logic        epoch1;

  function automatic logic signed [3:0] cos_table(input logic [3:0] k);
    case (k)
      4'd0, 4'd15: cos_table = 4'sd7;
      4'd1, 4'd14: cos_table = 4'sd6;
      4'd2, 4'd13: cos_table = 4'sd4;
      4'd3, 4'd12: cos_table = 4'sd1;
      4'd4, 4'd11: cos_table = -4'sd1;
      4'd5, 4'd10: cos_table = -4'sd4;
      4'd6, 4'd9:  cos_table = -4'sd6;
      default:     cos_table = -4'sd7;
    endcase
  endfunction

  function automatic logic signed [3:0] sin_table(input logic [3:0] k);
    case (k)
      4'd0, 4'd7:  sin_table = 4'sd1;
      4'd1, 4'd6:  sin_table = 4'sd4;
      4'd2, 4'd5:  sin_table = 4'sd6;
      4'd3, 4'd4:  sin_table = 4'sd7;
      4'd8, 4'd15: sin_table = -4'sd1;
      4'd9, 4'd14: sin_table = -4'sd4;
      4'd10, 4'd13: sin_table = -4'sd6;
      default:     sin_table = -4'sd7;
    endcase
  endfunction

  // channel writes: next words, start, stop
  function automatic channel_t written_state(
    input channel_t    state,
    input logic        write_next,
    input logic        write_go,
    input logic        write_stop,
    input logic [63:0] data,
    input logic [63:0] phase,
    input logic [63:0] rate
  );
    written_state = state;
    if (write_go) begin
      written_state.carrier_phase = phase[31:0];
      written_state.code_phase = phase[63:32];
      written_state.carrier_freq = rate[31:0];
      written_state.code_rate = rate[63:32];
      written_state.next_freq = rate[31:0];
      written_state.next_rate = rate[63:32];
      written_state.code_number = data[19:16];
      written_state.generation = data[21:20];
      written_state.start_sample = data[15:0];
      written_state.window_phase = phase[31:16];
      written_state.bank = 1'b0;
      written_state.accumulator = '0;
    end
    if (write_next) begin
      written_state.next_freq = data[31:0];
      written_state.next_rate = data[63:32];
    end
    if (write_stop) begin
      written_state.generation = data[21:20];
    end
  endfunction

  function automatic control_t written_control(
    input control_t control,
    input logic     write_go,
    input logic     write_stop
  );
    written_control = control;
    if (write_go) begin
      written_control.active = 1'b0;
      written_control.armed = 1'b1;
      written_control.fill_pending = 1'b0;
      written_control.window_loaded = 2'b00;
    end
    if (write_stop) begin
      written_control.active = 1'b0;
      written_control.armed = 1'b0;
    end
  endfunction

  // stage 0: wipe-off, chip lookup, NCO sums, window fill and refill request
  logic [9:0]  prompt;
  logic [6:0]  index_early;
  logic [6:0]  index_prompt;
  logic [6:0]  index_late;
  logic        chip_early;
  logic        chip_prompt;
  logic        chip_late;
  logic        start_hit;
  logic [3:0]  late_word;
  logic [3:0]  ahead_word;
  logic        need_late;
  logic        need_ahead;
  logic signed [7:0] sample_i_wide;
  logic signed [7:0] sample_q_wide;
  logic signed [7:0] cos_wide;
  logic signed [7:0] sin_wide;
  logic signed [7:0] wipe_i;
  logic signed [7:0] wipe_q;

  always_comb begin
    prompt = state0.code_phase[31:22];

    // the window holds chip k at bit k mod 128, so the taps index it by chip number
    index_prompt = prompt[6:0];
    index_early = (prompt == 10'(CODE_CHIPS - 1)) ? 7'd0 : prompt[6:0] + 7'd1;
    index_late = (prompt == 10'd0) ? 7'(CODE_CHIPS - 1) : prompt[6:0] - 7'd1;
    chip_early = state0.window[index_early[6]][index_early[5:0]];
    chip_prompt = state0.window[index_prompt[6]][index_prompt[5:0]];
    chip_late = state0.window[index_late[6]][index_late[5:0]];

    start_hit = control0.armed & (sample_index == state0.start_sample);
    step0 = sample_live & (control0.active | start_hit);

    tap0[0] = chip_early;
    tap0[1] = state0.code_phase[21] ? chip_early : chip_prompt;
    tap0[2] = chip_prompt;
    tap0[3] = state0.code_phase[21] ? chip_prompt : chip_late;
    tap0[4] = chip_late;
    tap0 = tap0 & {5{step0}};

    sample_i_wide = 8'(signed'(sample_i));
    sample_q_wide = 8'(signed'(sample_q));
    cos_wide = 8'(cos_table(state0.carrier_phase[31:28]));
    sin_wide = 8'(sin_table(state0.carrier_phase[31:28]));
    wipe_i = sample_i_wide * cos_wide + sample_q_wide * sin_wide;
    wipe_q = sample_q_wide * cos_wide - sample_i_wide * sin_wide;
    wipe_i0 = wipe_i & {8{step0}};
    wipe_q0 = wipe_q & {8{step0}};

    // words of the very late chip and the one after it
    late_word = (prompt[5:0] == 6'd0) ? prompt[9:6] - 4'd1 : prompt[9:6];
    ahead_word = late_word + 4'd1;
    need_late = ~control0.window_loaded[late_word[0]] | (state0.window_tag[late_word[0]] != late_word[3:1]);
    need_ahead = ~control0.window_loaded[ahead_word[0]] | (state0.window_tag[ahead_word[0]] != ahead_word[3:1]);
    request0 = (control0.active | control0.armed) & ~control0.fill_pending & (need_late | need_ahead);
    request_word0 = need_late ? late_word : ahead_word;

    state1_next = state0;
    control1_next = control0;
    if (step0) begin
      state1_next.carrier_phase = state0.carrier_phase + state0.carrier_freq;
      state1_next.code_phase = state0.code_phase + state0.code_rate;
    end
    control1_next.active = control0.active | (sample_live & start_hit);
    control1_next.armed = control0.armed & ~(sample_live & start_hit);

    // refill data arrives two cycles after its grant
    control1_next.fill_pending = 1'b0;
    if (control0.fill_pending) begin
      state1_next.window[state0.fill_word[0]] = fill_data;
      state1_next.window_tag[state0.fill_word[0]] = state0.fill_word[3:1];
      control1_next.window_loaded[state0.fill_word[0]] = 1'b1;
    end
  end

  // stage 1: accumulation, code epoch and refill grant
  always_comb begin
    state2_next = state1;
    control2_next = control1;
    for (int t = 0; t < 5; t++) begin
      state2_next.accumulator[2 * t] = state1.accumulator[2 * t]
        + {{16{wipe_i1[7] ^ tap1[t]}}, wipe_i1 ^ {8{tap1[t]}}} + 24'(tap1[t]);
      state2_next.accumulator[2 * t + 1] = state1.accumulator[2 * t + 1]
        + {{16{wipe_q1[7] ^ tap1[t]}}, wipe_q1 ^ {8{tap1[t]}}} + 24'(tap1[t]);
    end

    // the sum stays below 1024 chips, so the integer part alone shows the epoch
    epoch1 = step1 & (state1.code_phase[31:22] == 10'(CODE_CHIPS));
    if (epoch1) begin
      state2_next.code_phase[31:22] = 10'd0;
    end

    control2_next.fill_pending = fill_grant;
    if (fill_grant) begin
      state2_next.fill_word = request_word1;
    end
  end

  assign fill_request = request1;
  assign fill_address = {state1.code_number, request_word1};

  // stage 2: end of window, then channel writes in arrival order
  always_comb begin
    state0_next = state2;
    control0_next = control2;
    if (epoch2) begin
      state0_next.accumulator = '0;
      state0_next.carrier_freq = state2.next_freq;
      state0_next.code_rate = state2.next_rate;
      state0_next.bank = ~state2.bank;
      state0_next.window_phase = state2.carrier_phase[31:16];
    end
    state0_next = written_state(state0_next, first_next, first_go, first_stop, first_data, staged_phase, staged_rate);
    control0_next = written_control(control0_next, first_go, first_stop);
    state0_next = written_state(state0_next, second_next, second_go, second_stop, second_data, staged_phase, staged_rate);
    control0_next = written_control(control0_next, second_go, second_stop);
  end

  assign record_valid = epoch2;
  assign record_data = {state2.window_phase, state2.accumulator};
  assign record_gen = state2.generation;
  assign record_bank = state2.bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control0 <= '0;
      control1 <= '0;
      control2 <= '0;
      step1 <= 1'b0;
      request1 <= 1'b0;
      epoch2 <= 1'b0;
    end else begin
      control1 <= control1_next;
      control2 <= control2_next;
      control0 <= control0_next;
      step1 <= step0;
      request1 <= request0;
      epoch2 <= epoch1;
    end
  end

  always_ff @(posedge clk) begin
    state1 <= state1_next;
    state2 <= state2_next;
    state0 <= state0_next;
    wipe_i1 <= wipe_i0;
    wipe_q1 <= wipe_q0;
    tap1 <= tap0;
    request_word1 <= request_word0;
  end

endmodule
