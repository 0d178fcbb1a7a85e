`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int WALK = 64;

  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic samp_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  madoc_trk dut (
    .core_clk      (1'b0),
    .rst_n         (rst_n),
    .samp_clk      (1'b0),
    .samp_rst_n    (samp_rst_n),
    .samp_i        (4'd0),
    .samp_q        (4'd0),
    .s_axi_aclk    (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .acq_valid     (1'b0),
    .acq_ready     (),
    .acq_data      (64'd0),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // the partition's core_clk is scan_clk in test mode, as the top's clock mux gives it
  trk_group dut (
    .core_clk  (scan_clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_i     (4'd0),
    .smp_q     (4'd0),
    .cw_valid  (1'b0),
    .cw_addr   (12'd0),
    .cw_data   (64'd0),
    .ev_valid  (),
    .ev_chan   (),
    .ev_bank   (),
    .ev_gen    (),
    .ev_stamp  (),
    .dr_valid  (1'b0),
    .dr_addr   (10'd0),
    .dr_data   (),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // patterns
  // each chain gets 0011 over its whole length, a walking one and a walking zero, and then a
  // pseudo-random stream of its own, so that no other length or chain can match
  bit pattern [CHAINS][$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 977);
      for (int k = 0; k < LENGTH[chain]; k++) begin
        pattern[chain].push_back(bit'(((k + chain) >> 1) & 1));
      end
      for (int k = 0; k < WALK; k++) begin
        pattern[chain].push_back(k % 9 == k / 9);
      end
      for (int k = 0; k < WALK; k++) begin
        pattern[chain].push_back(k % 9 != k / 9);
      end
      for (int k = 0; k < LENGTH[chain]; k++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain].push_back(lfsr[0]);
      end
    end
  end

  // shift
  // both resets are asserted in long windows during the shift, and any chain flop that clears
  // while test mode holds the stations inactive breaks its pattern
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      cycles = cycles > LENGTH[chain] + pattern[chain].size() ? cycles : LENGTH[chain] + pattern[chain].size();
    end
    #(PERIOD);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LENGTH[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          automatic logic expected = pattern[chain][position] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("chain %0d, shift %0d: scan_out %b, expected bit %0d = %b",
                       chain, cycle, scan_out[chain], position, expected);
            end
          end
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      rst_n = (cycle / 37) % 3 != 1;
      samp_rst_n = (cycle / 53) % 3 != 1;
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] == 0) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles + 1);
      end
    end
    $finish;
  end

endmodule
