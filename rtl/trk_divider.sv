module trk_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [26:0] dividend,
  input  logic [27:0] divisor,

  output logic        done,
  output logic [14:0] quotient
);

  logic        busy;
  logic [3:0]  step;
  logic [28:0] remainder;
  logic [27:0] divisor_held;
  logic [28:0] trial_base;
  logic [29:0] trial;

  // the first step compares the dividend itself, which never exceeds the divisor
  assign trial_base = step == 4'd0 ? remainder : {remainder[27:0], 1'b0};
  assign trial = {1'b0, trial_base} - {2'b00, divisor_held};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'd14;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'd14;
        step <= step + 4'd1;
      end
    end
  end

  // one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, dividend};
      divisor_held <= divisor;
      quotient <= 15'd0;
    end else if (busy) begin
      if (!trial[29]) begin
        remainder <= trial[28:0];
      end else begin
        remainder <= trial_base;
      end
      quotient <= {quotient[13:0], !trial[29]};
    end
  end

endmodule
