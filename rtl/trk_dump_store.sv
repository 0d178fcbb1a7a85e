module trk_dump_store
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [ENGINES-1:0]        record_valid,
  input  logic [ENGINES-1:0][255:0] record_data,
  input  logic [ENGINES-1:0][1:0]   record_gen,
  input  logic [ENGINES-1:0]        record_bank,
  input  logic [1:0]                record_slot,
  input  logic [7:0]                record_stamp,

  input  logic                      read_valid,
  input  logic [7:0]                read_address,
  output logic [31:0]               read_data,

  output logic                      event_valid,
  output logic [3:0]                event_channel,
  output logic                      event_bank,
  output logic [1:0]                event_gen,
  output logic [7:0]                event_stamp
);

  // staged records, one per channel
  logic [GROUP_CHANNELS-1:0]             stage_load;
  logic [GROUP_CHANNELS-1:0]             stage_clk;
  logic [GROUP_CHANNELS-1:0][255:0]      stage_data;
  logic [GROUP_CHANNELS-1:0][1:0]        stage_gen;
  logic [GROUP_CHANNELS-1:0]             stage_bank;
  logic [GROUP_CHANNELS-1:0][7:0]        stage_stamp;
  logic [GROUP_CHANNELS-1:0]             stage_full;

  // drain
  logic                                  drain_busy;
  logic [3:0]                            drain_channel;
  logic [2:0]                            drain_word;
  logic                                  drain_pick;
  logic [3:0]                            pick_channel;
  logic [GROUP_CHANNELS-1:0]             drain_done;

  // write port register
  logic                                  write_valid;
  logic [7:0]                            write_address;
  logic [31:0]                           write_data;
  logic                                  write_last;
  logic [1:0]                            write_gen;
  logic [7:0]                            write_stamp;
  logic                                  write_collision;
  logic                                  write_fire;
  logic                                  write_free;

  // read port
  logic [31:0]                           ram_data;
  logic [31:0]                           ram_data_q;
  logic                                  return1;
  logic                                  return2;

  for (genvar l = 0; l < GROUP_CHANNELS; l++) begin : g_stage
    assign stage_load[l] = record_valid[l / 3] & (record_slot == 2'(l % 3));

    trk_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[l]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[l])
    );

    logic [255:0] data_q;
    logic [1:0]   gen_q;
    logic         bank_q;
    logic [7:0]   stamp_q;

    always_ff @(posedge stage_clk[l]) begin
      data_q <= record_data[l / 3];
      gen_q <= record_gen[l / 3];
      bank_q <= record_bank[l / 3];
      stamp_q <= record_stamp;
    end

    assign stage_data[l] = data_q;
    assign stage_gen[l] = gen_q;
    assign stage_bank[l] = bank_q;
    assign stage_stamp[l] = stamp_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= '0;
    end else begin
      // a channel's next epoch is far behind the drain of its record
      assert ((|(stage_load & stage_full)) !== 1'b1);
      stage_full <= (stage_full & ~drain_done) | stage_load;
    end
  end

  // lowest full channel goes next
  always_comb begin
    drain_pick = ~drain_busy & (|stage_full);
    pick_channel = '0;
    for (int l = GROUP_CHANNELS - 1; l >= 0; l--) begin
      if (stage_full[l]) begin
        pick_channel = 4'(l);
      end
    end
  end

  // a drain word waits while the read port addresses it
  assign write_collision = write_valid & read_valid & (read_address == write_address);
  assign write_fire = write_valid & ~write_collision;
  assign write_free = ~write_valid | write_fire;

  always_comb begin
    for (int l = 0; l < GROUP_CHANNELS; l++) begin
      drain_done[l] = drain_busy & write_free & (drain_word == 3'd7) & (drain_channel == 4'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_channel <= '0;
      drain_word <= '0;
      write_valid <= 1'b0;
    end else begin
      if (drain_pick) begin
        drain_busy <= 1'b1;
        drain_channel <= pick_channel;
        drain_word <= '0;
      end else if (drain_busy && write_free) begin
        drain_word <= drain_word + 3'd1;
        if (drain_word == 3'd7) begin
          drain_busy <= 1'b0;
        end
      end
      if (write_free) begin
        write_valid <= drain_busy;
      end
    end
  end

  // record under drain
  logic [255:0] drain_data;
  logic [1:0]   drain_gen;
  logic         drain_bank;
  logic [7:0]   drain_stamp;

  always_comb begin
    drain_data = '0;
    drain_gen = '0;
    drain_bank = 1'b0;
    drain_stamp = '0;
    for (int l = 0; l < GROUP_CHANNELS; l++) begin
      if (drain_channel == 4'(l)) begin
        drain_data = stage_data[l];
        drain_gen = stage_gen[l];
        drain_bank = stage_bank[l];
        drain_stamp = stage_stamp[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_free && drain_busy) begin
      write_address <= {drain_bank, drain_channel, drain_word};
      write_data <= drain_data[32 * drain_word +: 32];
      write_last <= (drain_word == 3'd7);
      write_gen <= drain_gen;
      write_stamp <= drain_stamp;
    end
  end

  trk_sram_tp_256x32 u_dump_ram (
    .write_clk     (clk),
    .write_enable  (write_fire),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (ram_data)
  );

  // macro output register
  always_ff @(posedge clk) begin
    ram_data_q <= ram_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1 <= 1'b0;
      return2 <= 1'b0;
    end else begin
      return1 <= read_valid;
      return2 <= return1;
    end
  end

  assign read_data = {32{return2}} & ram_data_q;

  assign event_valid = write_fire & write_last;
  assign event_channel = write_address[6:3];
  assign event_bank = write_address[7];
  assign event_gen = write_gen;
  assign event_stamp = write_stamp;

endmodule
