module trk_group
  import trk_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  input  logic        cw_valid,
  input  logic [11:0] cw_addr,
  input  logic [63:0] cw_data,

  output logic        ev_valid,
  output logic [3:0]  ev_chan,
  output logic        ev_bank,
  output logic [1:0]  ev_gen,
  output logic [7:0]  ev_stamp,

  input  logic        dr_valid,
  input  logic [9:0]  dr_addr,
  output logic [31:0] dr_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic reset_n;

  trk_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // scan ports are joined when the chains are stitched
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // pin registers
  logic        smp_valid_q;
  logic [3:0]  smp_i_q;
  logic [3:0]  smp_q_q;
  logic        cw_valid_q;
  logic [11:0] cw_addr_q;
  logic [63:0] cw_data_q;
  logic        dr_valid_q;
  logic [9:0]  dr_addr_q;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      cw_valid_q <= 1'b0;
      dr_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      cw_valid_q <= cw_valid;
      dr_valid_q <= dr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
    dr_addr_q <= dr_addr;
  end

  // sample count and sample sweep
  logic [15:0] sample_count;
  logic        sample_valid_d;
  logic [3:0]  sample_i_d;
  logic [3:0]  sample_q_d;
  logic [15:0] sample_index_d;
  logic        sweep_live;
  logic [1:0]  sweep_position;
  logic [3:0]  sweep_i;
  logic [3:0]  sweep_q;
  logic [15:0] sweep_index;
  logic [7:0]  stamp1;
  logic [7:0]  stamp2;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= '0;
      sample_valid_d <= 1'b0;
      sweep_live <= 1'b0;
      sweep_position <= '0;
    end else begin
      if (smp_valid_q) begin
        sample_count <= sample_count + 16'd1;
      end
      sample_valid_d <= smp_valid_q;
      if (sample_valid_d) begin
        sweep_live <= 1'b1;
        sweep_position <= 2'd0;
      end else if (sweep_live) begin
        sweep_live <= (sweep_position != 2'd2);
        sweep_position <= sweep_position + 2'd1;
      end
    end
  end

  // the sweep presents one sample to the three channels of every engine in turn
  always_ff @(posedge core_clk) begin
    sample_i_d <= smp_i_q;
    sample_q_d <= smp_q_q;
    sample_index_d <= sample_count;
    if (sample_valid_d) begin
      sweep_i <= sample_i_d;
      sweep_q <= sample_q_d;
      sweep_index <= sample_index_d;
    end
    stamp1 <= sweep_index[7:0];
    stamp2 <= stamp1;
  end

  // channel slot of every engine in stage 0 and in stage 2
  logic [1:0] read_slot;
  logic [1:0] write_slot;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_slot <= 2'd0;
      write_slot <= 2'd1;
    end else begin
      read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
    end
  end

  // channel-write decode
  logic [3:0] write_kind;
  logic [7:0] write_channel;
  logic       write_channel_ok;
  logic [1:0] write_engine;
  logic [1:0] write_position;
  logic       new_next;
  logic       new_go;
  logic       new_stop;
  logic       new_phase;
  logic       new_rate;
  logic       new_load;

  always_comb begin
    write_kind = cw_addr_q[11:8];
    write_channel = cw_addr_q[7:0];
    write_channel_ok = 1'b0;
    write_engine = '0;
    write_position = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < 3; s++) begin
        if (write_channel == 8'(3 * e + s)) begin
          write_channel_ok = 1'b1;
          write_engine = 2'(e);
          write_position = 2'(s);
        end
      end
    end
    new_next = (write_kind == CW_NEXT) & write_channel_ok;
    new_go = (write_kind == CW_START_GO) & write_channel_ok;
    new_stop = (write_kind == CW_STOP) & write_channel_ok;
    new_phase = (write_kind == CW_START_PHASE);
    new_rate = (write_kind == CW_START_RATE);
    new_load = cw_valid_q & (new_next | new_go | new_stop | new_phase | new_rate);
  end

  // two write slots: a write waits for the sweep of an earlier sample to finish, then
  // reaches its channel at stage 2, ahead of any later sample
  logic [1:0]       slot_valid;
  logic [1:0]       slot_young;
  logic [1:0]       slot_armed;
  logic [1:0]       slot_next;
  logic [1:0]       slot_go;
  logic [1:0]       slot_stop;
  logic [1:0]       slot_phase;
  logic [1:0]       slot_rate;
  logic [1:0][1:0]  slot_engine;
  logic [1:0][1:0]  slot_position;
  logic [1:0][63:0] slot_data;
  logic [1:0]       slot_clk;
  logic             slot_pointer;
  logic             sweep_idle;
  logic [1:0]       slot_ready;
  logic [1:0]       slot_channel_hit;
  logic [1:0]       slot_staging_done;
  logic [1:0]       slot_load;
  logic [1:0][ENGINES-1:0] slot_hit;

  always_comb begin
    sweep_idle = ~sweep_live | (sweep_position == 2'd2);
    for (int k = 0; k < 2; k++) begin
      slot_load[k] = new_load & (slot_pointer == 1'(k));
      slot_ready[k] = slot_armed[k] | sweep_idle;
      slot_channel_hit[k] = slot_valid[k] & (slot_next[k] | slot_go[k] | slot_stop[k]) & slot_ready[k]
        & (slot_position[k] == write_slot);
      for (int e = 0; e < ENGINES; e++) begin
        slot_hit[k][e] = slot_channel_hit[k] & (slot_engine[k] == 2'(e));
      end
      slot_staging_done[k] = slot_valid[k] & (slot_phase[k] | slot_rate[k]) & ~slot_young[k];
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_young <= '0;
      slot_armed <= '0;
      slot_next <= '0;
      slot_go <= '0;
      slot_stop <= '0;
      slot_phase <= '0;
      slot_rate <= '0;
      slot_engine <= '0;
      slot_position <= '0;
      slot_pointer <= 1'b0;
    end else begin
      // writes come at most one in three cycles, so a slot is free again before its next turn
      assert ((new_load && slot_valid[slot_pointer]) !== 1'b1);
      if (new_load) begin
        slot_pointer <= ~slot_pointer;
      end
      for (int k = 0; k < 2; k++) begin
        if (slot_load[k]) begin
          slot_valid[k] <= 1'b1;
          slot_young[k] <= 1'b1;
          slot_armed[k] <= 1'b0;
          slot_next[k] <= new_next;
          slot_go[k] <= new_go;
          slot_stop[k] <= new_stop;
          slot_phase[k] <= new_phase;
          slot_rate[k] <= new_rate;
          slot_engine[k] <= write_engine;
          slot_position[k] <= write_position;
        end else begin
          slot_young[k] <= 1'b0;
          slot_armed[k] <= slot_ready[k];
          if (slot_channel_hit[k] || slot_staging_done[k]) begin
            slot_valid[k] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    trk_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[k]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[k])
    );

    logic [63:0] data_q;

    always_ff @(posedge slot_clk[k]) begin
      data_q <= cw_data_q;
    end

    assign slot_data[k] = data_q;
  end

  // start staging
  logic        staging_phase_load;
  logic        staging_rate_load;
  logic [63:0] staging_data;
  logic        staging_phase_clk;
  logic        staging_rate_clk;
  logic [63:0] staged_phase;
  logic [63:0] staged_rate;

  assign staging_phase_load = |(slot_staging_done & slot_phase);
  assign staging_rate_load = |(slot_staging_done & slot_rate);
  assign staging_data = slot_staging_done[1] ? slot_data[1] : slot_data[0];

  trk_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (staging_phase_load),
    .test_enable (test_mode),
    .gated_clk   (staging_phase_clk)
  );

  trk_clock_gate u_rate_gate (
    .clk         (core_clk),
    .enable      (staging_rate_load),
    .test_enable (test_mode),
    .gated_clk   (staging_rate_clk)
  );

  always_ff @(posedge staging_phase_clk) begin
    staged_phase <= staging_data;
  end

  always_ff @(posedge staging_rate_clk) begin
    staged_rate <= staging_data;
  end

  // the slot that the pointer names is the older one when both are valid
  logic [63:0] first_data;
  logic [63:0] second_data;

  assign first_data = slot_data[slot_pointer];
  assign second_data = slot_data[~slot_pointer];

  // engines
  logic [ENGINES-1:0]        fill_request;
  logic [ENGINES-1:0][7:0]   fill_address;
  logic [ENGINES-1:0]        fill_grant;
  logic [63:0]               fill_data;
  logic [ENGINES-1:0]        record_valid;
  logic [ENGINES-1:0][255:0] record_data;
  logic [ENGINES-1:0][1:0]   record_gen;
  logic [ENGINES-1:0]        record_bank;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic first_hit;
    logic second_hit;

    assign first_hit = slot_hit[slot_pointer][e];
    assign second_hit = slot_hit[~slot_pointer][e];

    trk_engine u_engine (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .sample_live   (sweep_live),
      .sample_i      (sweep_i),
      .sample_q      (sweep_q),
      .sample_index  (sweep_index),
      .fill_request  (fill_request[e]),
      .fill_address  (fill_address[e]),
      .fill_grant    (fill_grant[e]),
      .fill_data     (fill_data),
      .first_next    (first_hit & slot_next[slot_pointer]),
      .first_go      (first_hit & slot_go[slot_pointer]),
      .first_stop    (first_hit & slot_stop[slot_pointer]),
      .first_data    (first_data),
      .second_next   (second_hit & slot_next[~slot_pointer]),
      .second_go     (second_hit & slot_go[~slot_pointer]),
      .second_stop   (second_hit & slot_stop[~slot_pointer]),
      .second_data   (second_data),
      .staged_phase  (staged_phase),
      .staged_rate   (staged_rate),
      .record_valid  (record_valid[e]),
      .record_data   (record_data[e]),
      .record_gen    (record_gen[e]),
      .record_bank   (record_bank[e])
    );
  end

  // code store
  logic [31:0] code_read_data;

  trk_code_store u_code_store (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .host_write   (cw_valid_q & (cw_addr_q[11:8] == CW_CODE)),
    .host_address (cw_addr_q[7:0]),
    .host_data    (cw_data_q),
    .read_valid   (dr_valid_q & dr_addr_q[9]),
    .read_address (dr_addr_q[8:0]),
    .read_data    (code_read_data),
    .fill_request (fill_request),
    .fill_address (fill_address),
    .fill_grant   (fill_grant),
    .fill_data    (fill_data)
  );

  // dump store
  logic [31:0] dump_read_data;
  logic        event_valid;
  logic [3:0]  event_channel;
  logic        event_bank;
  logic [1:0]  event_gen;
  logic [7:0]  event_stamp;

  trk_dump_store u_dump_store (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_gen    (record_gen),
    .record_bank   (record_bank),
    .record_slot   (write_slot),
    .record_stamp  (stamp2),
    .read_valid    (dr_valid_q & ~dr_addr_q[9]),
    .read_address  (dr_addr_q[7:0]),
    .read_data     (dump_read_data),
    .event_valid   (event_valid),
    .event_channel (event_channel),
    .event_bank    (event_bank),
    .event_gen     (event_gen),
    .event_stamp   (event_stamp)
  );

  // output registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_valid <= 1'b0;
      ev_chan <= '0;
      ev_bank <= 1'b0;
      ev_gen <= '0;
      ev_stamp <= '0;
      dr_data <= '0;
    end else begin
      ev_valid <= event_valid;
      if (event_valid) begin
        ev_chan <= event_channel;
        ev_bank <= event_bank;
        ev_gen <= event_gen;
        ev_stamp <= event_stamp;
      end
      dr_data <= code_read_data | dump_read_data;
    end
  end

endmodule
