module trk_cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [27:0] start_x,
  input  logic signed [27:0] start_y,

  output logic               done,
  output logic signed [27:0] x,
  output logic signed [15:0] z
);

  logic               busy;
  logic [3:0]         iteration;
  logic signed [27:0] y;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic signed [15:0] angle;

  always_comb begin
    case (iteration)
      4'd0: angle = 16'sd8192;
      4'd1: angle = 16'sd4836;
      4'd2: angle = 16'sd2555;
      4'd3: angle = 16'sd1297;
      4'd4: angle = 16'sd651;
      4'd5: angle = 16'sd326;
      4'd6: angle = 16'sd163;
      4'd7: angle = 16'sd81;
      4'd8: angle = 16'sd41;
      4'd9: angle = 16'sd20;
      4'd10: angle = 16'sd10;
      4'd11: angle = 16'sd5;
      4'd12: angle = 16'sd3;
      default: angle = 16'sd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && iteration == 4'd13;
      if (start) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        busy <= iteration != 4'd13;
        iteration <= iteration + 4'd1;
      end
    end
  end

  // one rotation a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      z <= 16'sd0;
    end else if (busy) begin
      if (!y[27]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

endmodule
