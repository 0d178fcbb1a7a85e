module trk_multiplier #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [16:0]   in_a,
  input  logic signed [23:0]   in_b,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [40:0]   out_product
);

  logic                 operand_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic signed [16:0]   operand_a;
  logic signed [23:0]   operand_b;

  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic signed [28:0]   partial_low;
  logic signed [28:0]   partial_high;
  logic signed [12:0]   b_low;
  logic signed [11:0]   b_high;

  // operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_tag <= '0;
    end else begin
      operand_valid <= in_valid;
      operand_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_a <= in_a;
      operand_b <= in_b;
    end
  end

  // two partial products of 17 x 12 bits, the low half of b taken as unsigned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_tag <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_tag <= operand_tag;
    end
  end

  assign b_low = {1'b0, operand_b[11:0]};
  assign b_high = operand_b[23:12];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= operand_a * b_low;
      partial_high <= operand_a * b_high;
    end
  end

  // sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= partial_valid;
      out_tag <= partial_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      out_product <= (41'(partial_high) <<< 12) + 41'(partial_low);
    end
  end

endmodule
