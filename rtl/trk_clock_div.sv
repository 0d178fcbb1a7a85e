module trk_clock_div (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axi_clk
);

  // every second core_clk pulse passes the gate
  logic enable;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ~enable;
    end
  end

  // test_mode opens the gate so that scan_clk reaches the axi_clk registers
  trk_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
