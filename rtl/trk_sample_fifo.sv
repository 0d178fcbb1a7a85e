module trk_sample_fifo (
  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic [3:0]  samp_i,
  input  logic [3:0]  samp_q,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        empty,
  input  logic        read,
  output logic [7:0]  read_data,

  output logic [15:0] overflow_count,
  input  logic        overflow_clear_request,
  output logic        overflow_clear_done
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // reset stations
  // either reset clears both sides, so each station takes the two reset pins together
  logic reset_in_n;
  logic write_rst_n;
  logic read_rst_n;

  assign reset_in_n = rst_n & samp_rst_n;

  trk_reset_sync u_write_reset_sync (
    .clk        (samp_clk),
    .rst_n      (reset_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (write_rst_n)
  );

  trk_reset_sync u_read_reset_sync (
    .clk        (core_clk),
    .rst_n      (reset_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (read_rst_n)
  );

  // input register
  logic       input_valid;
  logic [7:0] input_sample;

  always_ff @(posedge samp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
      input_sample <= '0;
    end else begin
      input_valid <= 1'b1;
      input_sample <= {samp_q, samp_i};
    end
  end

  // write side
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] drop_count;
  logic [3:0] drop_gray;
  logic       full;
  logic       push;
  logic       drop;
  logic [7:0] memory [DEPTH];

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = input_valid && !full;
  assign drop = input_valid && full;

  trk_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (samp_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge samp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      if (push) begin
        write_count <= write_count + 4'd1;
        write_gray <= to_gray(write_count + 4'd1);
      end
      if (drop) begin
        drop_count <= drop_count + 4'd1;
        drop_gray <= to_gray(drop_count + 4'd1);
      end
    end
  end

  always_ff @(posedge samp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (push) begin
      memory[write_count[2:0]] <= input_sample;
    end
  end

  // read side
  logic [3:0] read_count;
  logic [3:0] write_gray_sync;
  logic [3:0] drop_gray_sync;

  trk_sync #(.WIDTH(8)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     ({drop_gray, write_gray}),
    .q     ({drop_gray_sync, write_gray_sync})
  );

  // an entry is read only after its write pointer has crossed, so it is stable by then
  assign empty = read_gray == write_gray_sync;
  assign read_data = memory[read_count[2:0]];

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read && !empty) begin
      read_count <= read_count + 4'd1;
      read_gray <= to_gray(read_count + 4'd1);
    end
  end

  // dropped samples since the last core_clk cycle
  logic [3:0] drop_seen;
  logic [3:0] drop_new;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_seen <= '0;
      drop_new <= '0;
    end else begin
      drop_seen <= from_gray(drop_gray_sync);
      drop_new <= from_gray(drop_gray_sync) - drop_seen;
    end
  end

  // overflow count
  // it lives on the core reset, so a reset of the sample side alone keeps the count
  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, overflow_count} + {13'd0, drop_new};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_count <= '0;
      overflow_clear_done <= 1'b0;
    end else begin
      overflow_clear_done <= overflow_clear_request;
      if (overflow_clear_request && !overflow_clear_done) begin
        overflow_count <= {12'd0, drop_new};
      end else if (overflow_sum[16]) begin
        overflow_count <= 16'hffff;
      end else begin
        overflow_count <= overflow_sum[15:0];
      end
    end
  end

endmodule
