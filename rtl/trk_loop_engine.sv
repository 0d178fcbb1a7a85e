module trk_loop_engine
  import trk_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   test_mode,

  input  logic [31:0]            sample_count,

  input  logic [GROUPS-1:0]      ev_valid,
  input  logic [GROUPS-1:0][3:0] ev_chan,
  input  logic [GROUPS-1:0]      ev_bank,
  input  logic [GROUPS-1:0][1:0] ev_gen,
  input  logic [GROUPS-1:0][7:0] ev_stamp,

  output logic                   le_rd_valid,
  output logic [1:0]             le_rd_group,
  output logic [9:0]             le_rd_addr,
  input  logic                   le_rd_return_valid,
  input  logic [31:0]            le_rd_return_data,

  output logic                   le_cw_valid,
  output logic [1:0]             le_cw_group,
  output logic [11:0]            le_cw_addr,
  output logic [63:0]            le_cw_data,
  input  logic                   le_cw_ready,

  input  logic [15:0]            strong_config,
  input  logic [31:0]            pll_gain,
  input  logic [15:0]            dll_gain,

  input  logic                   host_start_valid,
  input  logic [5:0]             host_start_channel,
  input  logic [3:0]             host_start_code,
  input  logic [15:0]            host_start_tag,
  input  logic [31:0]            host_start_code_phase,
  input  logic [31:0]            host_start_carrier_frequency,
  input  logic [31:0]            host_start_code_rate,
  output logic                   host_start_taken,

  input  logic                   host_stop_valid,
  input  logic [5:0]             host_stop_channel,
  output logic                   host_stop_taken,

  input  logic                   acq_start_valid,
  input  logic [5:0]             acq_start_channel,
  input  logic [3:0]             acq_start_code,
  input  logic [15:0]            acq_start_tag,
  input  logic [31:0]            acq_start_code_phase,
  input  logic [31:0]            acq_start_carrier_frequency,
  input  logic [31:0]            acq_start_code_rate,
  output logic                   acq_start_taken,

  input  logic                   coef_swap_request,
  output logic                   coef_swap_done,
  output logic                   coef_bank,
  input  logic                   coef_write_valid,
  input  logic [7:0]             coef_write_address,
  input  logic [63:0]            coef_write_data,
  output logic                   coef_write_accepted,

  output logic [15:0]            overrun_count,
  input  logic                   overrun_clear_request,
  output logic                   overrun_clear_done,

  input  logic                   snapshot_request,
  output logic                   snapshot_grant,
  input  logic                   meas_read_enable,
  input  logic [7:0]             meas_read_address,
  output logic [31:0]            meas_read_data
);

  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);

  // a strong channel's epoch further than this after the served epoch is never used
  localparam logic signed [31:0] NEAREST_LIMIT = 32'(CANCEL_WAIT_SAMPLES);

  // the last correction reaches the tap registers four cycles after its product is issued
  localparam logic [5:0] CORRECTION_DRAIN = 6'd4;

  localparam int TAG_WIDTH = 5;

  typedef enum logic [4:0] {
    IDLE,
    START_DISCARD,
    START_CLEAR,
    START_WAIT,
    START_SEND_PHASE,
    START_SEND_RATE,
    START_SEND_GO,
    STOP_DISCARD,
    STOP_SEND,
    SERVICE_LEAD,
    SERVICE_CHOOSE,
    SERVICE_READ,
    SERVICE_ROTATE,
    SERVICE_CORRECT,
    SERVICE_DRAIN,
    SERVICE_MAGNITUDE,
    SERVICE_FILTER,
    SERVICE_WRITE
  } state_t;

  function automatic logic [1:0] group_of(input logic [5:0] channel);
    group_of = 2'(channel / 6'(GROUP_CHANNELS));
  endfunction

  function automatic logic [3:0] local_of(input logic [5:0] channel);
    local_of = 4'(channel % 6'(GROUP_CHANNELS));
  endfunction

  function automatic logic [25:0] widen(input logic [23:0] value);
    widen = {{2{value[23]}}, value};
  endfunction

  function automatic logic [25:0] magnitude(input logic [25:0] value);
    magnitude = value[25] ? -value : value;
  endfunction

  // read slots 0 to 5 are words 3, 4 and 7 of each strong record, 6 is word 7 of the served record
  // and 7 to 11 are its words 1 to 5
  function automatic logic [3:0] first_slot(input logic [1:0] used);
    if (used[0]) begin
      first_slot = 4'd0;
    end else if (used[1]) begin
      first_slot = 4'd3;
    end else begin
      first_slot = 4'd7;
    end
  endfunction

  function automatic logic [3:0] next_slot(input logic second_used, input logic [3:0] slot);
    if (slot == 4'd2 && !second_used) begin
      next_slot = 4'd6;
    end else begin
      next_slot = slot + 4'd1;
    end
  endfunction

  function automatic logic [2:0] dump_word(input logic [3:0] slot);
    case (slot)
      4'd0: dump_word = 3'd3;
      4'd1: dump_word = 3'd4;
      4'd2: dump_word = 3'd7;
      4'd3: dump_word = 3'd3;
      4'd4: dump_word = 3'd4;
      4'd5: dump_word = 3'd7;
      4'd6: dump_word = 3'd7;
      default: dump_word = 3'(slot - 4'd6);
    endcase
  endfunction

  // 16384 * cos(2*pi*m/64), from the first quadrant
  function automatic logic signed [15:0] rotation_cosine(input logic [5:0] m);
    logic [3:0]  offset;
    logic [4:0]  index;
    logic [14:0] value;
    offset = m[3:0];
    index = m[4] ? 5'd16 - {1'b0, offset} : {1'b0, offset};
    case (index)
      5'd0: value = 15'd16384;
      5'd1: value = 15'd16305;
      5'd2: value = 15'd16069;
      5'd3: value = 15'd15679;
      5'd4: value = 15'd15137;
      5'd5: value = 15'd14449;
      5'd6: value = 15'd13623;
      5'd7: value = 15'd12665;
      5'd8: value = 15'd11585;
      5'd9: value = 15'd10394;
      5'd10: value = 15'd9102;
      5'd11: value = 15'd7723;
      5'd12: value = 15'd6270;
      5'd13: value = 15'd4756;
      5'd14: value = 15'd3196;
      5'd15: value = 15'd1606;
      default: value = 15'd0;
    endcase
    rotation_cosine = m[5] ^ m[4] ? -16'(value) : 16'(value);
  endfunction

  state_t state;

  // event queue
  logic        discard_valid;
  logic        dequeue_valid;
  logic [5:0]  generation_channel;
  logic [1:0]  generation;
  logic        candidate_valid;
  logic [5:0]  candidate_channel;
  logic [31:0] candidate_epoch;
  logic        candidate_bank;
  logic [1:0]        strong_enable;
  logic [1:0][5:0]   strong_channel;
  logic [1:0][1:0]   strong_known;
  logic [1:0][31:0]  strong_epoch_latest;
  logic [1:0]        strong_bank_latest;
  logic [1:0][31:0]  strong_epoch_previous;
  logic [1:0]        strong_bank_previous;

  // channel being started, stopped or served
  logic [5:0]  channel;
  logic [1:0]  channel_group;
  logic [3:0]  channel_local;
  logic [7:0]  channel_times5;
  logic [1:0]  channel_generation;
  logic [3:0]  start_code;
  logic [31:0] epoch;
  logic        bank;

  // start requests
  logic        take_stop;
  logic        take_host_start;
  logic        take_acq_start;
  logic        take_service;
  logic [5:0]  request_channel;
  logic [15:0] request_tag;
  logic [31:0] request_code_phase;
  logic [31:0] request_carrier_frequency;
  logic [31:0] request_code_rate;
  logic [3:0]  request_code;
  logic        phase_start;
  logic        phase_done;
  logic [15:0] start_sample;
  logic [31:0] start_carrier_phase;
  logic [31:0] start_code_phase;

  // strong channel choice
  logic [1:0]         lead_enable;
  logic [1:0][1:0]    lead_known;
  logic [1:0]         lead_bank_latest;
  logic [1:0]         lead_bank_previous;
  logic [1:0][5:0]    lead_channel;
  logic signed [31:0] lead_latest [2];
  logic signed [31:0] lead_previous [2];
  logic [1:0]         contribute;
  logic [1:0]         use_latest;
  logic [1:0]         use_previous;
  logic signed [32:0] lead_sum [2];
  logic [1:0]         take_previous;
  logic [1:0]         chosen;
  logic [1:0][1:0]    strong_group;
  logic [1:0][3:0]    strong_local;
  logic [1:0]         strong_bank;

  // dump reads
  logic [3:0]  issue_slot;
  logic        read_issue;
  logic [3:0]  return_slot;
  logic [15:0] return_held;
  logic [1:0][23:0] prompt_i;
  logic [1:0][23:0] prompt_q;
  logic [1:0][15:0] strong_phase;
  logic [15:0] served_phase;
  logic [2:0][25:0] tap_i;
  logic [2:0][25:0] tap_q;

  // prompt rotation
  logic [1:0][15:0] rotation_angle;
  logic [1:0][5:0]  rotation_index;
  logic signed [15:0] rotation_cos [2];
  logic signed [15:0] rotation_sin [2];
  logic [2:0]  rotate_index;
  logic        rotate_strong;
  logic        rotate_issue;
  logic        rotation_valid;
  logic [1:0]  rotation_target;
  logic [23:0] rotation_sum;

  // correction products
  logic [5:0]  step;
  logic [4:0]  product_index;
  logic        two_strong;
  logic [1:0]  product_tap;
  logic [2:0]  product_slot;
  logic        product_strong;
  logic [63:0] coefficient_word;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;
  logic        multiply_valid;
  logic [TAG_WIDTH-1:0] multiply_tag;
  logic signed [16:0] multiply_a;
  logic signed [23:0] multiply_b;
  logic        product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [40:0] product;
  logic signed [40:0] product_held;
  logic        first_product;
  logic        correction_valid;
  logic [2:0]  correction_target;
  logic [25:0] correction_tap;
  logic [25:0] corrected_tap;
  logic [25:0] correction_sum;

  // discriminators
  logic [1:0]  magnitude_run;
  logic        magnitude_begin;
  logic        next_state_magnitude;
  logic [1:0]  cordic_run;
  logic        cordic_start;
  logic signed [27:0] cordic_start_x;
  logic signed [27:0] cordic_start_y;
  logic        cordic_launch;
  logic signed [27:0] cordic_operand_x;
  logic signed [27:0] cordic_operand_y;
  logic        cordic_done;
  logic signed [27:0] cordic_x;
  logic signed [15:0] cordic_z;
  logic [27:0] magnitude_early;
  logic [27:0] difference_plus;
  logic [26:0] difference_minus;
  logic [27:0] magnitude_sum;
  logic        divide_prepare;
  logic        divide_start;
  logic        divide_done;
  logic [14:0] quotient;
  logic        prompt_zero;
  logic        phase_error_ready;
  logic        code_error_ready;
  logic [15:0] phase_error;
  logic [15:0] code_error;

  // loop filters
  logic [1:0]  filter_issue;
  logic        filter_done;
  logic [31:0] filter_base;
  logic [31:0] filter_sum;
  logic [31:0] integrator;
  logic [31:0] frequency;
  logic [31:0] rate;
  logic [15:0] epoch_count;

  // write-back
  logic        cw_free;
  logic        cw_load;
  logic [3:0]  cw_load_kind;
  logic [63:0] cw_load_data;
  logic        next_sent;
  logic [1:0]  state_written;
  logic [2:0]  record_word;
  logic        record_writing;
  logic        record_done;
  logic        record_start;

  // memories
  logic        loop_read_enable;
  logic        loop_write_enable;
  logic [7:0]  loop_address;
  logic [63:0] loop_write_data;
  logic [63:0] loop_read_data;
  logic        loop_capture;
  logic        loop_capture_count;
  logic [63:0] loop_data;
  logic        loop_request_read;
  logic        loop_request_write;
  logic [7:0]  loop_request_address;
  logic [63:0] loop_request_data;

  logic [1:0]  coef_read_enable;
  logic [1:0]  coef_write_enable;
  logic [1:0][7:0]  coef_address;
  logic [63:0] coef_ram_write_data;
  logic [1:0][63:0] coef_read_data;
  logic [1:0]  coef_capture;
  logic [1:0][63:0] coef_data;
  logic        coef_request_read;
  logic [7:0]  coef_request_address;
  logic        coef_host_write;

  logic        meas_write_enable;
  logic [7:0]  meas_write_address;
  logic [31:0] meas_write_data;
  logic [31:0] meas_ram_read_data;

  trk_event_queue u_event_queue (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .sample_count          (sample_count),
    .ev_valid              (ev_valid),
    .ev_chan               (ev_chan),
    .ev_bank               (ev_bank),
    .ev_gen                (ev_gen),
    .ev_stamp              (ev_stamp),
    .strong_config         (strong_config),
    .discard_valid         (discard_valid),
    .discard_channel       (channel),
    .dequeue_valid         (dequeue_valid),
    .generation_channel    (generation_channel),
    .generation            (generation),
    .candidate_valid       (candidate_valid),
    .candidate_channel     (candidate_channel),
    .candidate_epoch       (candidate_epoch),
    .candidate_bank        (candidate_bank),
    .strong_enable         (strong_enable),
    .strong_channel        (strong_channel),
    .strong_known          (strong_known),
    .strong_epoch_latest   (strong_epoch_latest),
    .strong_bank_latest    (strong_bank_latest),
    .strong_epoch_previous (strong_epoch_previous),
    .strong_bank_previous  (strong_bank_previous),
    .overrun_clear_request (overrun_clear_request),
    .overrun_clear_done    (overrun_clear_done),
    .overrun_count         (overrun_count)
  );

  // requests in order of priority: stops, host starts, hand-offs, then queued epochs
  assign take_stop = state == IDLE && host_stop_valid && !host_stop_taken;
  assign take_host_start = state == IDLE && !take_stop && host_start_valid && !host_start_taken;
  assign take_acq_start = state == IDLE && !take_stop && !take_host_start
                       && acq_start_valid && !acq_start_taken;
  assign take_service = state == IDLE && !take_stop && !take_host_start && !take_acq_start
                     && candidate_valid;

  always_comb begin
    if (take_host_start) begin
      request_channel = host_start_channel;
      request_code = host_start_code;
      request_tag = host_start_tag;
      request_code_phase = host_start_code_phase;
      request_carrier_frequency = host_start_carrier_frequency;
      request_code_rate = host_start_code_rate;
    end else if (take_acq_start) begin
      request_channel = acq_start_channel;
      request_code = acq_start_code;
      request_tag = acq_start_tag;
      request_code_phase = acq_start_code_phase;
      request_carrier_frequency = acq_start_carrier_frequency;
      request_code_rate = acq_start_code_rate;
    end else if (take_stop) begin
      request_channel = host_stop_channel;
      request_code = 4'd0;
      request_tag = 16'd0;
      request_code_phase = 32'd0;
      request_carrier_frequency = 32'd0;
      request_code_rate = 32'd0;
    end else begin
      request_channel = candidate_channel;
      request_code = 4'd0;
      request_tag = 16'd0;
      request_code_phase = 32'd0;
      request_carrier_frequency = 32'd0;
      request_code_rate = 32'd0;
    end
  end

  assign phase_start = (take_host_start || take_acq_start) && request_channel <= LAST_CHANNEL;
  assign dequeue_valid = take_service;
  assign discard_valid = state == START_DISCARD || state == STOP_DISCARD;
  assign generation_channel = state == IDLE ? candidate_channel : channel;

  trk_phase_advance u_phase_advance (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .start               (phase_start),
    .sample_count_low    (sample_count[15:0]),
    .tag                 (request_tag),
    .code_phase          (request_code_phase),
    .carrier_frequency   (request_carrier_frequency[19:0]),
    .code_rate           (request_code_rate),
    .done                (phase_done),
    .start_sample        (start_sample),
    .start_carrier_phase (start_carrier_phase),
    .start_code_phase    (start_code_phase)
  );

  // handshakes
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_start_taken <= 1'b0;
      host_stop_taken <= 1'b0;
      acq_start_taken <= 1'b0;
      coef_swap_done <= 1'b0;
      coef_bank <= 1'b0;
      coef_write_accepted <= 1'b0;
    end else begin
      host_start_taken <= take_host_start || (host_start_taken && host_start_valid);
      host_stop_taken <= take_stop || (host_stop_taken && host_stop_valid);
      acq_start_taken <= take_acq_start;
      coef_write_accepted <= coef_host_write || (coef_write_accepted && coef_write_valid);
      // a swap waits for a pending coefficient write, which then goes to the bank leaving use
      if (state == IDLE && coef_swap_request && !coef_swap_done && !coef_host_write) begin
        coef_bank <= !coef_bank;
        coef_swap_done <= 1'b1;
      end else if (!coef_swap_request) begin
        coef_swap_done <= 1'b0;
      end
    end
  end

  assign coef_host_write = coef_write_valid && !coef_write_accepted;

  // sequencer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 6'd0;
      issue_slot <= 4'd0;
      return_slot <= 4'd0;
      magnitude_run <= 2'd0;
      filter_issue <= 2'd0;
      next_sent <= 1'b0;
      state_written <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_stop) begin
            state <= request_channel <= LAST_CHANNEL ? STOP_DISCARD : IDLE;
          end else if (take_host_start || take_acq_start) begin
            state <= request_channel <= LAST_CHANNEL ? START_DISCARD : IDLE;
          end else if (take_service) begin
            state <= SERVICE_LEAD;
          end
        end

        START_DISCARD: state <= START_CLEAR;
        START_CLEAR: state <= START_WAIT;
        START_WAIT: begin
          if (phase_done) begin
            state <= START_SEND_PHASE;
          end
        end
        START_SEND_PHASE: if (cw_free) state <= START_SEND_RATE;
        START_SEND_RATE: if (cw_free) state <= START_SEND_GO;
        START_SEND_GO: if (cw_free) state <= IDLE;

        STOP_DISCARD: state <= STOP_SEND;
        STOP_SEND: if (cw_free) state <= IDLE;

        SERVICE_LEAD: state <= SERVICE_CHOOSE;

        SERVICE_CHOOSE: begin
          state <= SERVICE_READ;
          issue_slot <= first_slot(chosen);
          return_slot <= first_slot(chosen);
        end

        SERVICE_READ: begin
          if (issue_slot != 4'd12) begin
            issue_slot <= next_slot(contribute[1], issue_slot);
          end
          if (le_rd_return_valid) begin
            return_slot <= next_slot(contribute[1], return_slot);
            if (return_slot == 4'd11) begin
              state <= contribute != 2'b00 ? SERVICE_ROTATE : SERVICE_MAGNITUDE;
              step <= 6'd0;
              magnitude_run <= 2'd0;
            end
          end
        end

        SERVICE_ROTATE: begin
          step <= step + 6'd1;
          if (step == (two_strong ? 6'd10 : 6'd6)) begin
            state <= SERVICE_CORRECT;
            step <= 6'd0;
          end
        end

        SERVICE_CORRECT: begin
          step <= step + 6'd1;
          if (step == (two_strong ? 6'd26 : 6'd14)) begin
            state <= SERVICE_DRAIN;
            step <= 6'd0;
          end
        end

        SERVICE_DRAIN: begin
          step <= step + 6'd1;
          if (step == CORRECTION_DRAIN - 6'd1) begin
            state <= SERVICE_MAGNITUDE;
          end
        end

        SERVICE_MAGNITUDE: begin
          if (cordic_done && magnitude_run != 2'd2) begin
            magnitude_run <= magnitude_run + 2'd1;
          end
          if (phase_error_ready && code_error_ready) begin
            state <= SERVICE_FILTER;
            filter_issue <= 2'd0;
          end
        end

        SERVICE_FILTER: begin
          if (filter_issue != 2'd3) begin
            filter_issue <= filter_issue + 2'd1;
          end
          if (filter_done) begin
            state <= SERVICE_WRITE;
            next_sent <= 1'b0;
            state_written <= 2'd0;
          end
        end

        SERVICE_WRITE: begin
          if (cw_free) begin
            next_sent <= 1'b1;
          end
          if (state_written != 2'd2) begin
            state_written <= state_written + 2'd1;
          end
          if (next_sent && state_written == 2'd2 && record_done) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // channel of the request
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      channel <= request_channel;
      channel_group <= group_of(request_channel);
      channel_local <= local_of(request_channel);
      channel_times5 <= {request_channel, 2'b00} + {2'b00, request_channel};
      channel_generation <= generation;
      start_code <= request_code;
      epoch <= candidate_epoch;
      bank <= candidate_bank;
    end else if (state == START_DISCARD || state == STOP_DISCARD) begin
      channel_generation <= generation + 2'd1;
    end
  end

  // lead of each strong channel's known epochs over the served epoch
  always_ff @(posedge core_clk) begin
    if (state == SERVICE_LEAD) begin
      for (int j = 0; j < 2; j++) begin
        lead_enable[j] <= strong_enable[j] && strong_channel[j] != channel && strong_channel[j] <= LAST_CHANNEL;
        lead_known[j] <= strong_known[j];
        lead_latest[j] <= strong_epoch_latest[j] - epoch;
        lead_previous[j] <= strong_epoch_previous[j] - epoch;
        lead_bank_latest[j] <= strong_bank_latest[j];
        lead_bank_previous[j] <= strong_bank_previous[j];
        lead_channel[j] <= strong_channel[j];
      end
    end
  end

  // nearest known epoch within the limit of the served one, the earlier one on a tie
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      use_latest[j] = lead_known[j] != 2'd0 && lead_latest[j] <= NEAREST_LIMIT && lead_latest[j] >= -NEAREST_LIMIT;
      use_previous[j] = lead_known[j] == 2'd2 && lead_previous[j] <= NEAREST_LIMIT && lead_previous[j] >= -NEAREST_LIMIT;
      lead_sum[j] = 33'(lead_latest[j]) + 33'(lead_previous[j]);
      take_previous[j] = use_previous[j]
                      && (!use_latest[j] || lead_previous[j] >= 0 || (lead_latest[j] > 0 && lead_sum[j] >= 0));
      chosen[j] = lead_enable[j] && (use_latest[j] || use_previous[j]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      contribute <= 2'b00;
    end else if (state == SERVICE_CHOOSE) begin
      contribute <= chosen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == SERVICE_CHOOSE) begin
      for (int j = 0; j < 2; j++) begin
        strong_bank[j] <= take_previous[j] ? lead_bank_previous[j] : lead_bank_latest[j];
        strong_group[j] <= group_of(lead_channel[j]);
        strong_local[j] <= local_of(lead_channel[j]);
      end
    end
  end

  // dump reads
  assign read_issue = state == SERVICE_READ && issue_slot != 4'd12;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      le_rd_valid <= 1'b0;
      le_rd_group <= 2'd0;
      le_rd_addr <= 10'd0;
    end else begin
      le_rd_valid <= read_issue;
      if (read_issue) begin
        if (issue_slot < 4'd3) begin
          le_rd_group <= strong_group[0];
          le_rd_addr <= {2'b00, strong_bank[0], strong_local[0], dump_word(issue_slot)};
        end else if (issue_slot < 4'd6) begin
          le_rd_group <= strong_group[1];
          le_rd_addr <= {2'b00, strong_bank[1], strong_local[1], dump_word(issue_slot)};
        end else begin
          le_rd_group <= channel_group;
          le_rd_addr <= {2'b00, bank, channel_local, dump_word(issue_slot)};
        end
      end
    end
  end

  // rotation angle and table
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      rotation_angle[j] = strong_phase[j] - served_phase + 16'd512;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == SERVICE_ROTATE && step == 6'd0) begin
      for (int j = 0; j < 2; j++) begin
        rotation_index[j] <= rotation_angle[j][15:10];
      end
    end
    if (state == SERVICE_ROTATE && step == 6'd1) begin
      for (int j = 0; j < 2; j++) begin
        rotation_cos[j] <= rotation_cosine(rotation_index[j]);
        rotation_sin[j] <= rotation_cosine(rotation_index[j] - 6'd16);
      end
    end
  end

  // rotation schedule
  // Four products per strong channel, from step 2. A prompt part is overwritten five cycles after
  // the second product of its pair is issued, which is after the last product that reads it. The
  // state holds one step after the last issue, so that the first correction product reads the
  // last rotated part.
  assign rotate_index = 3'(step - 6'd2);
  assign rotate_strong = two_strong ? rotate_index[2] : !contribute[0];
  assign rotate_issue = state == SERVICE_ROTATE && step >= 6'd2 && step <= (two_strong ? 6'd9 : 6'd5);

  // correction schedule
  // Each tap takes four products per strong channel. Its coefficient word is read three cycles
  // ahead, so that it reaches its register as the last product of the previous tap is issued.
  assign two_strong = contribute == 2'b11;
  assign product_index = 5'(step - 6'd3);
  assign product_tap = two_strong ? product_index[4:3] : product_index[3:2];
  assign product_strong = two_strong ? product_index[2] : !contribute[0];
  assign product_slot = {product_tap, product_index[1]};

  assign coef_request_read = state == SERVICE_CORRECT
                          && (step == 6'd0 || step == (two_strong ? 6'd8 : 6'd4)
                              || step == (two_strong ? 6'd16 : 6'd8));
  assign coef_request_address = channel_times5 + 8'd1
                             + (two_strong ? {6'd0, step[4:3]} : {6'd0, step[3:2]});

  assign coefficient_word = coef_bank ? coef_data[1] : coef_data[0];
  assign coefficient_i = product_strong ? coefficient_word[47:32] : coefficient_word[15:0];
  assign coefficient_q = product_strong ? coefficient_word[63:48] : coefficient_word[31:16];

  always_comb begin
    multiply_valid = 1'b0;
    multiply_tag = '0;
    multiply_a = '0;
    multiply_b = '0;
    if (rotate_issue) begin
      multiply_valid = 1'b1;
      multiply_tag = {2'b11, rotate_index[0], rotate_strong, rotate_index[1]};
      case (rotate_index[1:0])
        2'd0: begin
          multiply_a = 17'(rotation_cos[rotate_strong]);
          multiply_b = prompt_i[rotate_strong];
        end
        2'd1: begin
          multiply_a = -17'(rotation_sin[rotate_strong]);
          multiply_b = prompt_q[rotate_strong];
        end
        2'd2: begin
          multiply_a = 17'(rotation_cos[rotate_strong]);
          multiply_b = prompt_q[rotate_strong];
        end
        default: begin
          multiply_a = 17'(rotation_sin[rotate_strong]);
          multiply_b = prompt_i[rotate_strong];
        end
      endcase
    end else if (state == SERVICE_CORRECT && step >= 6'd3) begin
      multiply_valid = 1'b1;
      multiply_tag = {1'b0, product_index[0], product_slot};
      case (product_index[1:0])
        2'd0: begin
          multiply_a = 17'(signed'(coefficient_i));
          multiply_b = prompt_i[product_strong];
        end
        2'd1: begin
          multiply_a = -17'(signed'(coefficient_q));
          multiply_b = prompt_q[product_strong];
        end
        2'd2: begin
          multiply_a = 17'(signed'(coefficient_i));
          multiply_b = prompt_q[product_strong];
        end
        default: begin
          multiply_a = 17'(signed'(coefficient_q));
          multiply_b = prompt_i[product_strong];
        end
      endcase
    end else if (state == SERVICE_FILTER && filter_issue != 2'd3) begin
      multiply_valid = 1'b1;
      multiply_tag = {1'b1, 2'b00, filter_issue};
      case (filter_issue)
        2'd0: begin
          multiply_a = {1'b0, pll_gain[31:16]};
          multiply_b = 24'(signed'(phase_error));
        end
        2'd1: begin
          multiply_a = {1'b0, pll_gain[15:0]};
          multiply_b = 24'(signed'(phase_error));
        end
        default: begin
          multiply_a = {1'b0, dll_gain};
          multiply_b = 24'(signed'(code_error));
        end
      endcase
    end
  end

  trk_multiplier #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_multiplier (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .in_valid    (multiply_valid),
    .in_tag      (multiply_tag),
    .in_a        (multiply_a),
    .in_b        (multiply_b),
    .out_valid   (product_valid),
    .out_tag     (product_tag),
    .out_product (product)
  );

  // pairs of products, each pair taken from one tap sum
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      rotation_valid <= 1'b0;
      filter_done <= 1'b0;
    end else begin
      correction_valid <= product_valid && product_tag[4:3] == 2'b01;
      rotation_valid <= product_valid && product_tag[4:3] == 2'b11 && product_tag[2];
      filter_done <= product_valid && product_tag[4:3] == 2'b10 && product_tag[1:0] == 2'd2;
    end
  end

  assign first_product = product_tag[4] ? product_tag[3] && !product_tag[2] : !product_tag[3];

  always_ff @(posedge core_clk) begin
    if (product_valid && first_product) begin
      product_held <= product;
    end
    if (product_valid && product_tag[4:3] == 2'b01) begin
      correction_sum <= 26'((product_held + product) >>> 14);
      correction_target <= product_tag[2:0];
    end
    if (product_valid && product_tag[4:3] == 2'b11 && product_tag[2]) begin
      rotation_sum <= 24'((product_held + product) >>> 15);
      rotation_target <= product_tag[1:0];
    end
  end

  // dump words and corrected taps
  always_comb begin
    case (correction_target)
      3'd0: correction_tap = tap_i[0];
      3'd1: correction_tap = tap_q[0];
      3'd2: correction_tap = tap_i[1];
      3'd3: correction_tap = tap_q[1];
      3'd4: correction_tap = tap_i[2];
      default: correction_tap = tap_q[2];
    endcase
  end

  assign corrected_tap = correction_tap - correction_sum;

  always_ff @(posedge core_clk) begin
    if (state == SERVICE_READ && le_rd_return_valid) begin
      case (return_slot)
        4'd0: begin
          prompt_i[0] <= le_rd_return_data[23:0];
          return_held[7:0] <= le_rd_return_data[31:24];
        end
        4'd1: prompt_q[0] <= {le_rd_return_data[15:0], return_held[7:0]};
        4'd2: strong_phase[0] <= le_rd_return_data[31:16];
        4'd3: begin
          prompt_i[1] <= le_rd_return_data[23:0];
          return_held[7:0] <= le_rd_return_data[31:24];
        end
        4'd4: prompt_q[1] <= {le_rd_return_data[15:0], return_held[7:0]};
        4'd5: strong_phase[1] <= le_rd_return_data[31:16];
        4'd6: served_phase <= le_rd_return_data[31:16];
        4'd7: return_held <= le_rd_return_data[31:16];
        4'd8: begin
          tap_i[0] <= widen({le_rd_return_data[7:0], return_held});
          tap_q[0] <= widen(le_rd_return_data[31:8]);
        end
        4'd9: begin
          tap_i[1] <= widen(le_rd_return_data[23:0]);
          return_held[7:0] <= le_rd_return_data[31:24];
        end
        4'd10: begin
          tap_q[1] <= widen({le_rd_return_data[15:0], return_held[7:0]});
          return_held <= le_rd_return_data[31:16];
        end
        default: begin
          tap_i[2] <= widen({le_rd_return_data[7:0], return_held});
          tap_q[2] <= widen(le_rd_return_data[31:8]);
        end
      endcase
    end else if (rotation_valid) begin
      if (rotation_target[0]) begin
        prompt_q[rotation_target[1]] <= rotation_sum;
      end else begin
        prompt_i[rotation_target[1]] <= rotation_sum;
      end
    end else if (correction_valid) begin
      case (correction_target)
        3'd0: tap_i[0] <= corrected_tap;
        3'd1: tap_q[0] <= corrected_tap;
        3'd2: tap_i[1] <= corrected_tap;
        3'd3: tap_q[1] <= corrected_tap;
        3'd4: tap_i[2] <= corrected_tap;
        default: tap_q[2] <= corrected_tap;
      endcase
    end
  end

  // magnitudes of the early and late taps, then the carrier phase of the prompt tap
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_begin <= 1'b0;
    end else begin
      magnitude_begin <= state != SERVICE_MAGNITUDE && next_state_magnitude;
    end
  end

  assign next_state_magnitude = (state == SERVICE_READ && le_rd_return_valid && return_slot == 4'd11
                                 && contribute == 2'b00)
                             || (state == SERVICE_DRAIN && step == CORRECTION_DRAIN - 6'd1);

  assign cordic_start = state == SERVICE_MAGNITUDE
                     && (magnitude_begin || (cordic_done && magnitude_run != 2'd2));
  assign cordic_run = magnitude_begin ? 2'd0 : magnitude_run + 2'd1;

  always_comb begin
    case (cordic_run)
      2'd0: begin
        cordic_start_x = {2'b00, magnitude(tap_i[0])};
        cordic_start_y = 28'(signed'(tap_q[0]));
      end
      2'd1: begin
        cordic_start_x = {2'b00, magnitude(tap_i[2])};
        cordic_start_y = 28'(signed'(tap_q[2]));
      end
      default: begin
        cordic_start_x = tap_i[1][25] ? -28'(signed'(tap_i[1])) : 28'(signed'(tap_i[1]));
        cordic_start_y = tap_i[1][25] ? -28'(signed'(tap_q[1])) : 28'(signed'(tap_q[1]));
      end
    endcase
  end

  // operand register
  // The magnitude and sign fold of a 26-bit tap does not fit in front of the first rotation, so the
  // rotation starts one cycle after the operand is taken.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_launch <= 1'b0;
    end else begin
      cordic_launch <= cordic_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_start) begin
      cordic_operand_x <= cordic_start_x;
      cordic_operand_y <= cordic_start_y;
    end
  end

  trk_cordic u_cordic (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .start   (cordic_launch),
    .start_x (cordic_operand_x),
    .start_y (cordic_operand_y),
    .done    (cordic_done),
    .x       (cordic_x),
    .z       (cordic_z)
  );

  assign divide_prepare = state == SERVICE_MAGNITUDE && cordic_done && magnitude_run == 2'd1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      phase_error_ready <= 1'b0;
      code_error_ready <= 1'b0;
    end else begin
      divide_start <= divide_prepare;
      if (state != SERVICE_MAGNITUDE && next_state_magnitude) begin
        phase_error_ready <= 1'b0;
        code_error_ready <= 1'b0;
      end else begin
        if (state == SERVICE_MAGNITUDE && cordic_done && magnitude_run == 2'd2) begin
          phase_error_ready <= 1'b1;
        end
        if (divide_done) begin
          code_error_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == SERVICE_MAGNITUDE && cordic_done && magnitude_run == 2'd0) begin
      magnitude_early <= cordic_x;
    end
    if (divide_prepare) begin
      difference_plus <= magnitude_early - cordic_x;
      difference_minus <= 27'(cordic_x - magnitude_early);
      magnitude_sum <= magnitude_early + cordic_x;
    end
    if (cordic_start && cordic_run == 2'd2) begin
      prompt_zero <= tap_i[1] == 26'd0 && tap_q[1] == 26'd0;
    end
    if (state == SERVICE_MAGNITUDE && cordic_done && magnitude_run == 2'd2) begin
      phase_error <= prompt_zero ? 16'd0 : cordic_z;
    end
    if (divide_done) begin
      if (magnitude_sum == 28'd0) begin
        code_error <= 16'd0;
      end else if (difference_plus[27]) begin
        code_error <= -{1'b0, quotient};
      end else begin
        code_error <= {1'b0, quotient};
      end
    end
  end

  trk_divider u_divider (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (difference_plus[27] ? difference_minus : difference_plus[26:0]),
    .divisor  (magnitude_sum),
    .done     (divide_done),
    .quotient (quotient)
  );

  // loop filters
  always_comb begin
    case (product_tag[1:0])
      2'd0: filter_base = loop_data[31:0];
      2'd1: filter_base = integrator;
      default: filter_base = loop_data[63:32];
    endcase
  end

  assign filter_sum = filter_base + product[39:8];

  // the same registers hold the rates of a start
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      frequency <= request_carrier_frequency;
      rate <= request_code_rate;
    end else if (product_valid && product_tag[4:3] == 2'b10) begin
      case (product_tag[1:0])
        2'd0: integrator <= filter_sum;
        2'd1: frequency <= filter_sum;
        default: rate <= filter_sum;
      endcase
    end
  end

  // channel writes
  assign cw_free = !le_cw_valid || le_cw_ready;

  always_comb begin
    cw_load = 1'b0;
    cw_load_kind = CW_NEXT;
    cw_load_data = {rate, frequency};
    case (state)
      START_SEND_PHASE: begin
        cw_load = cw_free;
        cw_load_kind = CW_START_PHASE;
        cw_load_data = {start_code_phase, start_carrier_phase};
      end
      START_SEND_RATE: begin
        cw_load = cw_free;
        cw_load_kind = CW_START_RATE;
      end
      START_SEND_GO: begin
        cw_load = cw_free;
        cw_load_kind = CW_START_GO;
        cw_load_data = {42'd0, channel_generation, start_code, start_sample};
      end
      STOP_SEND: begin
        cw_load = cw_free;
        cw_load_kind = CW_STOP;
        cw_load_data = {42'd0, channel_generation, 20'd0};
      end
      SERVICE_WRITE: begin
        cw_load = cw_free && !next_sent;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      le_cw_valid <= 1'b0;
      le_cw_group <= 2'd0;
      le_cw_addr <= 12'd0;
      le_cw_data <= 64'd0;
    end else if (cw_load) begin
      le_cw_valid <= 1'b1;
      le_cw_group <= channel_group;
      le_cw_addr <= {cw_load_kind, 4'd0, channel_local};
      le_cw_data <= cw_load_data;
    end else if (le_cw_ready) begin
      le_cw_valid <= 1'b0;
    end
  end

  // loop state
  always_comb begin
    loop_request_read = 1'b0;
    loop_request_write = 1'b0;
    loop_request_address = {channel, 2'b00};
    loop_request_data = {rate, frequency};
    case (state)
      START_DISCARD: begin
        loop_request_write = 1'b1;
      end
      START_CLEAR: begin
        loop_request_write = 1'b1;
        loop_request_address = {channel, 2'b01};
        loop_request_data = 64'd0;
      end
      SERVICE_LEAD: begin
        loop_request_read = 1'b1;
        loop_request_address = {channel, 2'b01};
      end
      SERVICE_CHOOSE: begin
        loop_request_read = 1'b1;
      end
      SERVICE_WRITE: begin
        loop_request_write = state_written != 2'd2;
        loop_request_data = {loop_data[63:32], integrator};
        if (state_written == 2'd1) begin
          loop_request_address = {channel, 2'b01};
          loop_request_data = {48'd0, epoch_count + 16'd1};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_read_enable <= 1'b0;
      loop_write_enable <= 1'b0;
      loop_capture <= 1'b0;
      loop_capture_count <= 1'b0;
    end else begin
      loop_read_enable <= loop_request_read;
      loop_write_enable <= loop_request_write;
      loop_capture <= loop_read_enable && !loop_address[0];
      loop_capture_count <= loop_read_enable && loop_address[0];
    end
  end

  always_ff @(posedge core_clk) begin
    loop_address <= loop_request_address;
    loop_write_data <= loop_request_data;
    if (loop_capture) begin
      loop_data <= loop_read_data;
    end
    if (loop_capture_count) begin
      epoch_count <= loop_read_data[15:0];
    end
  end

  trk_sram_sp_256x64 u_loop_ram (
    .clk          (core_clk),
    .read_enable  (loop_read_enable),
    .write_enable (loop_write_enable),
    .address      (loop_address),
    .write_data   (loop_write_data),
    .read_data    (loop_read_data)
  );

  // coefficient banks
  // The engine reads only the bank in use and the host writes only the other one.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_enable <= 2'b00;
      coef_write_enable <= 2'b00;
      coef_capture <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        coef_read_enable[k] <= coef_request_read && coef_bank == 1'(k);
        coef_write_enable[k] <= coef_host_write && coef_bank != 1'(k);
        coef_capture[k] <= coef_read_enable[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    coef_ram_write_data <= coef_write_data;
    for (int k = 0; k < 2; k++) begin
      coef_address[k] <= coef_bank == 1'(k) ? coef_request_address : coef_write_address;
      if (coef_capture[k]) begin
        coef_data[k] <= coef_read_data[k];
      end
    end
  end

  trk_sram_sp_256x64 u_coef_ram0 (
    .clk          (core_clk),
    .read_enable  (coef_read_enable[0]),
    .write_enable (coef_write_enable[0]),
    .address      (coef_address[0]),
    .write_data   (coef_ram_write_data),
    .read_data    (coef_read_data[0])
  );

  trk_sram_sp_256x64 u_coef_ram1 (
    .clk          (core_clk),
    .read_enable  (coef_read_enable[1]),
    .write_enable (coef_write_enable[1]),
    .address      (coef_address[1]),
    .write_data   (coef_ram_write_data),
    .read_data    (coef_read_data[1])
  );

  // measurement record, never written while the host copies a snapshot
  assign record_start = state == SERVICE_WRITE && !record_writing && !record_done
                     && !snapshot_request && !snapshot_grant;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_writing <= 1'b0;
      record_done <= 1'b0;
      record_word <= 3'd0;
      snapshot_grant <= 1'b0;
      meas_write_enable <= 1'b0;
    end else begin
      snapshot_grant <= snapshot_request && !record_writing && !record_start;
      meas_write_enable <= record_writing && record_word != 3'd5;
      if (record_start) begin
        record_writing <= 1'b1;
        record_word <= 3'd0;
      end else if (record_writing) begin
        record_word <= record_word + 3'd1;
        // held one more cycle so that the last word is in the memory before a grant
        if (record_word == 3'd5) begin
          record_writing <= 1'b0;
          record_done <= 1'b1;
        end
      end else if (state == IDLE) begin
        record_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    meas_write_address <= channel_times5 + {5'd0, record_word};
    case (record_word)
      3'd0: meas_write_data <= epoch;
      3'd1: meas_write_data <= {epoch_count, 10'd0, contribute, 2'd0, channel_generation};
      3'd2: meas_write_data <= frequency;
      3'd3: meas_write_data <= rate;
      default: meas_write_data <= {phase_error, code_error};
    endcase
  end

  trk_sram_tp_256x32 u_meas_ram (
    .write_clk     (core_clk),
    .write_enable  (meas_write_enable),
    .write_address (meas_write_address),
    .write_data    (meas_write_data),
    .read_clk      (axi_clk),
    .read_enable   (meas_read_enable),
    .read_address  (meas_read_address),
    .read_data     (meas_ram_read_data)
  );

  // The macro's read data is registered on the core_clk edge between two axi_clk edges, so the
  // host still sees the word one axi_clk cycle after its read.
  always_ff @(posedge core_clk) begin
    meas_read_data <= meas_ram_read_data;
  end

endmodule
