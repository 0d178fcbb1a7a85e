module trk_acq_link (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        acq_valid,
  output logic        acq_ready,
  input  logic [63:0] acq_data,

  output logic        start_valid,
  output logic [5:0]  start_channel,
  output logic [3:0]  start_code,
  output logic [15:0] start_tag,
  output logic [31:0] start_code_phase,
  output logic [31:0] start_carrier_frequency,
  output logic [31:0] start_code_rate,
  input  logic        start_taken
);

  logic accept;
  logic second_beat;
  logic complete;
  logic full;

  assign accept = acq_valid && acq_ready;
  assign complete = accept && second_beat;

  // transfers
  // deliberately bad case, in which full has lost its reset and acq_ready stays x after reset
  // only the few handshake registers see acq_valid. The beat is stored from a pin register a
  // cycle later, so the port's 3 ns input delay never meets the wide load enable.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      acq_ready <= 1'b0;
    end else begin
      if (accept) begin
        second_beat <= !second_beat;
      end
      if (complete) begin
        full <= 1'b1;
      end else if (start_taken) begin
        full <= 1'b0;
      end
      acq_ready <= !(complete || (full && !start_taken));
    end
  end

  // pin registers
  logic        transfer;
  logic        transfer_second;
  logic [63:0] beat;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      transfer_second <= 1'b0;
      beat <= '0;
    end else begin
      transfer <= accept;
      transfer_second <= complete;
      beat <= acq_data;
    end
  end

  // hand-off held until the loop engine takes it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_channel <= '0;
      start_code <= '0;
      start_tag <= '0;
      start_code_phase <= '0;
      start_carrier_frequency <= '0;
      start_code_rate <= '0;
    end else begin
      if (transfer && transfer_second) begin
        start_valid <= 1'b1;
        start_code_rate <= beat[63:32];
        start_carrier_frequency <= beat[31:0];
      end else if (transfer) begin
        start_channel <= beat[63:58];
        start_code <= beat[57:54];
        start_tag <= beat[47:32];
        start_code_phase <= beat[31:0];
      end else if (start_taken) begin
        start_valid <= 1'b0;
      end
    end
  end

endmodule
