module trk_event_queue
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [31:0]               sample_count,

  input  logic [GROUPS-1:0]         ev_valid,
  input  logic [GROUPS-1:0][3:0]    ev_chan,
  input  logic [GROUPS-1:0]         ev_bank,
  input  logic [GROUPS-1:0][1:0]    ev_gen,
  input  logic [GROUPS-1:0][7:0]    ev_stamp,

  input  logic [15:0]               strong_config,

  input  logic                      discard_valid,
  input  logic [5:0]                discard_channel,
  input  logic                      dequeue_valid,

  input  logic [5:0]                generation_channel,
  output logic [1:0]                generation,

  output logic                      candidate_valid,
  output logic [5:0]                candidate_channel,
  output logic [31:0]               candidate_epoch,
  output logic                      candidate_bank,

  output logic [1:0]                strong_enable,
  output logic [1:0][5:0]           strong_channel,
  output logic [1:0][1:0]           strong_known,
  output logic [1:0][31:0]          strong_epoch_latest,
  output logic [1:0]                strong_bank_latest,
  output logic [1:0][31:0]          strong_epoch_previous,
  output logic [1:0]                strong_bank_previous,

  input  logic                      overrun_clear_request,
  output logic                      overrun_clear_done,
  output logic [15:0]               overrun_count
);

  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);

  // an event that waits for a strong channel is released at the latest this long after its epoch
  localparam logic [31:0] TIMEOUT_AGE = 32'(CANCEL_WAIT_SAMPLES + 256);

  function automatic logic [1:0] group_of(input logic [5:0] channel);
    group_of = 2'(channel / 6'(GROUP_CHANNELS));
  endfunction

  // channel state
  logic [CHANNELS-1:0][1:0]  generation_q;
  logic [CHANNELS-1:0]       queued;
  logic [CHANNELS-1:0]       touched;
  logic [CHANNELS-1:0][1:0]  known;
  logic [31:0]               epoch_latest [CHANNELS];
  logic [31:0]               epoch_previous [CHANNELS];
  logic                      bank_latest [CHANNELS];
  logic                      bank_previous [CHANNELS];

  // events with their full epoch index
  logic [31:0]               last_index;
  logic [23:0]               last_index_high_before;
  logic [GROUPS-1:0]         stamped_valid;
  logic [GROUPS-1:0][3:0]    stamped_chan;
  logic [GROUPS-1:0]         stamped_bank;
  logic [GROUPS-1:0][1:0]    stamped_gen;
  logic [GROUPS-1:0][31:0]   stamped_epoch;

  logic [CHANNELS-1:0]       accept;
  logic [CHANNELS-1:0]       discard_hit;
  logic [CHANNELS-1:0]       dequeue_hit;
  logic [CHANNELS-1:0]       visit_hit;
  logic [CHANNELS-1:0]       replaced;
  logic [GROUPS-1:0]         group_replaced;
  logic [16:0]               overrun_sum;

  // scan over the channels
  logic                      restart;
  logic [15:0]               config_q;
  logic                      config_change;
  logic [5:0]                scan_channel;
  logic                      scan_queued;
  logic [1:0]                scan_known;
  logic [31:0]               scan_epoch_latest;
  logic                      scan_bank_latest;
  logic [31:0]               scan_epoch_previous;
  logic                      scan_bank_previous;
  logic                      candidate_touched;

  logic                      scan1_valid;
  logic [5:0]                scan1_channel;
  logic                      scan1_queued;
  logic [31:0]               scan1_epoch;
  logic                      scan1_bank;

  logic                      scan2_valid;
  logic [5:0]                scan2_channel;
  logic                      scan2_queued;
  logic [31:0]               scan2_epoch;
  logic                      scan2_bank;
  logic [31:0]               scan2_age;
  logic [1:0][31:0]          scan2_lead;
  logic [1:0]                scan2_excluded;
  logic [1:0]                scan2_view_valid;
  logic [1:0]                scan2_view_known;
  logic                      scan2_timeout;
  logic [1:0][32:0]          scan2_release_margin;
  logic                      scan2_ready;

  logic                      scan3_valid;
  logic [5:0]                scan3_channel;
  logic [31:0]               scan3_epoch;
  logic                      scan3_bank;
  logic                      scan3_ready;

  logic                      best_valid;
  logic [5:0]                best_channel;
  logic [31:0]               best_epoch;
  logic                      best_bank;
  logic signed [31:0]        best_difference;
  logic                      scan3_better;

  logic                      candidate_held;

  // strong channel views
  logic [1:0]                view_valid;
  logic [1:0]                view_load;
  logic [1:0]                view_outside;
  logic [1:0]                view_accept;
  logic [1:0]                view_discard;
  logic [1:0][1:0]           base_known;
  logic [1:0][31:0]          base_epoch_latest;
  logic [1:0]                base_bank_latest;
  logic [1:0][31:0]          base_epoch_previous;
  logic [1:0]                base_bank_previous;

  // stamp extension to the latest index at or below the last sample
  assign last_index = sample_count - 32'd1;
  assign last_index_high_before = last_index[31:8] - 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamped_valid <= '0;
    end else begin
      stamped_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      stamped_chan[g] <= ev_chan[g];
      stamped_bank[g] <= ev_bank[g];
      stamped_gen[g] <= ev_gen[g];
      if (ev_stamp[g] > last_index[7:0]) begin
        stamped_epoch[g] <= {last_index_high_before, ev_stamp[g]};
      end else begin
        stamped_epoch[g] <= {last_index[31:8], ev_stamp[g]};
      end
    end
  end

  // events of the current generation
  // An event that meets a discard of its channel is dropped, because it still carries the old generation.
  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      discard_hit[n] = discard_valid && discard_channel == 6'(n);
      dequeue_hit[n] = dequeue_valid && candidate_channel == 6'(n);
      visit_hit[n] = scan_channel == 6'(n) && !restart;
      accept[n] = stamped_valid[n / GROUP_CHANNELS]
               && stamped_chan[n / GROUP_CHANNELS] == 4'(n % GROUP_CHANNELS)
               && stamped_gen[n / GROUP_CHANNELS] == generation_q[n]
               && !discard_hit[n];
      replaced[n] = accept[n] && queued[n] && !dequeue_hit[n];
    end
  end

  always_comb begin
    group_replaced = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      group_replaced[n / GROUP_CHANNELS] = group_replaced[n / GROUP_CHANNELS] | replaced[n];
    end
  end

  // control state of each channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_q <= '0;
      queued <= '0;
      touched <= '0;
      known <= '0;
    end else begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (discard_hit[n]) begin
          generation_q[n] <= generation_q[n] + 2'd1;
          known[n] <= 2'd0;
        end else if (accept[n] && known[n] != 2'd2) begin
          known[n] <= known[n] + 2'd1;
        end

        if (accept[n]) begin
          queued[n] <= 1'b1;
        end else if (discard_hit[n] || dequeue_hit[n]) begin
          queued[n] <= 1'b0;
        end

        if (accept[n]) begin
          touched[n] <= 1'b1;
        end else if (visit_hit[n]) begin
          touched[n] <= 1'b0;
        end
      end
    end
  end

  // known epochs, each channel on its own gated clock
  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    logic        epoch_clk;
    logic [31:0] latest;
    logic [31:0] previous;
    logic        latest_bank;
    logic        previous_bank;

    trk_clock_gate u_epoch_clock_gate (
      .clk         (clk),
      .enable      (accept[n]),
      .test_enable (test_mode),
      .gated_clk   (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
      latest <= stamped_epoch[n / GROUP_CHANNELS];
      latest_bank <= stamped_bank[n / GROUP_CHANNELS];
      previous <= latest;
      previous_bank <= latest_bank;
    end

    assign epoch_latest[n] = latest;
    assign epoch_previous[n] = previous;
    assign bank_latest[n] = latest_bank;
    assign bank_previous[n] = previous_bank;
  end


  // overruns
  always_comb begin
    overrun_sum = {1'b0, overrun_clear_request && !overrun_clear_done ? 16'd0 : overrun_count};
    for (int g = 0; g < GROUPS; g++) begin
      overrun_sum = overrun_sum + {16'd0, group_replaced[g]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
      overrun_clear_done <= 1'b0;
    end else begin
      overrun_count <= overrun_sum[16] ? 16'hffff : overrun_sum[15:0];
      overrun_clear_done <= overrun_clear_request;
    end
  end

  // strong channel settings
  // A change restarts the scan and reloads the views.
  assign config_change = strong_config != config_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= 16'd0;
    end else begin
      config_q <= strong_config;
    end
  end

  assign strong_channel[0] = config_q[5:0];
  assign strong_channel[1] = config_q[13:8];
  assign strong_enable = {config_q[15], config_q[7]};

  // scan read
  assign restart = discard_valid || dequeue_valid || config_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_channel <= 6'd0;
      scan1_valid <= 1'b0;
      scan2_valid <= 1'b0;
      scan3_valid <= 1'b0;
    end else if (restart) begin
      scan_channel <= 6'd0;
      scan1_valid <= 1'b0;
      scan2_valid <= 1'b0;
      scan3_valid <= 1'b0;
    end else begin
      scan_channel <= scan_channel == LAST_CHANNEL ? 6'd0 : scan_channel + 6'd1;
      scan1_valid <= 1'b1;
      scan2_valid <= scan1_valid;
      scan3_valid <= scan2_valid;
    end
  end

  // one-hot reads, so that a channel number past the last one reads as zero
  always_comb begin
    scan_queued = 1'b0;
    scan_known = 2'd0;
    scan_epoch_latest = 32'd0;
    scan_bank_latest = 1'b0;
    scan_epoch_previous = 32'd0;
    scan_bank_previous = 1'b0;
    candidate_touched = 1'b0;
    generation = 2'd0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (scan_channel == 6'(n)) begin
        scan_queued = queued[n];
        scan_known = known[n];
        scan_epoch_latest = epoch_latest[n];
        scan_bank_latest = bank_latest[n];
        scan_epoch_previous = epoch_previous[n];
        scan_bank_previous = bank_previous[n];
      end
      if (candidate_channel == 6'(n)) begin
        candidate_touched = touched[n];
      end
      if (generation_channel == 6'(n)) begin
        generation = generation_q[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    scan1_channel <= scan_channel;
    scan1_queued <= scan_queued;
    scan1_epoch <= scan_epoch_latest;
    scan1_bank <= scan_bank_latest;
  end

  // age of the event and lead of each strong channel's latest epoch over it
  always_ff @(posedge clk) begin
    scan2_channel <= scan1_channel;
    scan2_queued <= scan1_queued;
    scan2_epoch <= scan1_epoch;
    scan2_bank <= scan1_bank;
    scan2_age <= sample_count - scan1_epoch;
    for (int j = 0; j < 2; j++) begin
      scan2_lead[j] <= strong_epoch_latest[j] - scan1_epoch;
      scan2_excluded[j] <= !strong_enable[j] || strong_channel[j] == scan1_channel
                           || strong_channel[j] > LAST_CHANNEL;
      scan2_view_valid[j] <= view_valid[j];
      scan2_view_known[j] <= strong_known[j] != 2'd0;
    end
  end

  // ready unless some strong channel makes the event wait
  assign scan2_timeout = scan2_age >= TIMEOUT_AGE;

  always_comb begin
    scan2_ready = scan2_queued;
    for (int j = 0; j < 2; j++) begin
      scan2_release_margin[j] = {1'b0, scan2_age} + {scan2_lead[j][31], scan2_lead[j]} - 33'd256;
      if (!scan2_excluded[j]) begin
        if (!scan2_view_valid[j]) begin
          scan2_ready = 1'b0;
        end else if (!scan2_timeout) begin
          if (!scan2_view_known[j] || (scan2_lead[j][31] && scan2_release_margin[j][32])) begin
            scan2_ready = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    scan3_channel <= scan2_channel;
    scan3_epoch <= scan2_epoch;
    scan3_bank <= scan2_bank;
    scan3_ready <= scan2_ready;
  end

  // lowest epoch among the ready events, the lowest channel on a tie
  assign best_difference = scan3_epoch - best_epoch;
  assign scan3_better = scan3_valid && scan3_ready && (!best_valid || best_difference < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      candidate_held <= 1'b0;
    end else if (restart) begin
      best_valid <= 1'b0;
      candidate_held <= 1'b0;
    end else if (scan3_valid && scan3_channel == LAST_CHANNEL) begin
      best_valid <= 1'b0;
      candidate_held <= scan3_better || best_valid;
    end else begin
      if (scan3_better) begin
        best_valid <= 1'b1;
      end
      if (candidate_touched) begin
        candidate_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan3_better) begin
      best_channel <= scan3_channel;
      best_epoch <= scan3_epoch;
      best_bank <= scan3_bank;
    end
    if (scan3_valid && scan3_channel == LAST_CHANNEL && !restart) begin
      candidate_channel <= scan3_better ? scan3_channel : best_channel;
      candidate_epoch <= scan3_better ? scan3_epoch : best_epoch;
      candidate_bank <= scan3_better ? scan3_bank : best_bank;
    end
  end

  // an event that replaced the candidate's may not be ready yet
  assign candidate_valid = candidate_held && !candidate_touched && !config_change;

  // views of the strong channels' known epochs, kept equal to the channel state
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      view_outside[j] = strong_channel[j] > LAST_CHANNEL;
      view_load[j] = view_outside[j] || scan_channel == strong_channel[j];
      view_accept[j] = 1'b0;
      view_discard[j] = 1'b0;
      for (int n = 0; n < CHANNELS; n++) begin
        if (strong_channel[j] == 6'(n)) begin
          view_accept[j] = accept[n];
          view_discard[j] = discard_hit[n];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      base_known[j] = strong_known[j];
      base_epoch_latest[j] = strong_epoch_latest[j];
      base_bank_latest[j] = strong_bank_latest[j];
      base_epoch_previous[j] = strong_epoch_previous[j];
      base_bank_previous[j] = strong_bank_previous[j];
      if (view_outside[j]) begin
        base_known[j] = 2'd0;
      end else if (view_load[j]) begin
        base_known[j] = scan_known;
        base_epoch_latest[j] = scan_epoch_latest;
        base_bank_latest[j] = scan_bank_latest;
        base_epoch_previous[j] = scan_epoch_previous;
        base_bank_previous[j] = scan_bank_previous;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_valid <= '0;
      strong_known <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (config_change) begin
          view_valid[j] <= 1'b0;
        end else if (view_load[j]) begin
          view_valid[j] <= 1'b1;
        end

        if (view_discard[j]) begin
          strong_known[j] <= 2'd0;
        end else if (view_accept[j] && base_known[j] != 2'd2) begin
          strong_known[j] <= base_known[j] + 2'd1;
        end else begin
          strong_known[j] <= base_known[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (view_accept[j]) begin
        strong_epoch_latest[j] <= stamped_epoch[group_of(strong_channel[j])];
        strong_bank_latest[j] <= stamped_bank[group_of(strong_channel[j])];
        strong_epoch_previous[j] <= base_epoch_latest[j];
        strong_bank_previous[j] <= base_bank_latest[j];
      end else begin
        strong_epoch_latest[j] <= base_epoch_latest[j];
        strong_bank_latest[j] <= base_bank_latest[j];
        strong_epoch_previous[j] <= base_epoch_previous[j];
        strong_bank_previous[j] <= base_bank_previous[j];
      end
    end
  end

endmodule
