`timescale 1ns/1ps

module reset_tb;

  import trk_pkg::*;

  localparam real CORE_PERIOD = 7.518;
  localparam real SAMP_PERIOD = 25.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real WATCH = 4000.0;
  localparam logic [31:0] ID = 32'h4D54_0000 + 256 * ENGINES + CHANNELS;

  logic core_clk = 1'b0;
  logic samp_clk = 1'b0;
  logic rst_n;
  logic samp_rst_n;
  logic [3:0] samp_i = '0;
  logic [3:0] samp_q = '0;

  logic        s_axi_aclk;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        acq_ready;
  logic [19:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SAMP_PERIOD / 2) samp_clk = ~samp_clk;

  always @(negedge samp_clk) begin
    samp_i <= samp_i + 4'd1;
    samp_q <= samp_q - 4'd3;
  end

  madoc_trk dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .samp_clk      (samp_clk),
    .samp_rst_n    (samp_rst_n),
    .samp_i        (samp_i),
    .samp_q        (samp_q),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .acq_valid     (1'b0),
    .acq_ready     (acq_ready),
    .acq_data      (64'd0),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // x and z watch, a quarter period after every core_clk edge from the end of the first pulse
  bit watching = 1'b0;
  int checks = 0;
  int errors = 0;

  task automatic expect_known(string name, logic [19:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("%0.3f ns: %s is %0b", $realtime, name, value);
      end
    end
  endtask

  always @(core_clk) begin
    #(CORE_PERIOD / 4);
    if (watching) begin
      checks++;
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("acq_ready", acq_ready);
      expect_known("s_axi_aclk", s_axi_aclk);
      expect_known("scan_out", scan_out);
    end
  end

  // host read of ID, to see the handshake outputs move
  task automatic read_id();
    @(posedge s_axi_aclk);
    s_axi_araddr <= 16'h0000;
    s_axi_arvalid <= 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) @(posedge s_axi_aclk);
    if (s_axi_rdata !== ID) begin
      errors++;
      $display("%0.3f ns: ID reads %h", $realtime, s_axi_rdata);
    end
  endtask

  // reset pulses
  // every pulse has the minimum length, and a reset left out of the first pulse is driven high
  // as it starts
  task automatic pulse(bit core, bit sample);
    if (core) rst_n = 1'b0;
    if (sample) samp_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (core) rst_n = 1'b1;
    if (sample) samp_rst_n = 1'b1;
    watching = 1'b1;
  endtask

  initial begin
    string run;
    if (!$value$plusargs("run=%s", run)) begin
      run = "both";
    end
    #(3.0);

    case (run)
      "both": begin
        pulse(1'b1, 1'b1);
      end
      "core": begin
        samp_rst_n = 1'b1;
        pulse(1'b1, 1'b0);
        #(WATCH);
        read_id();
        pulse(1'b1, 1'b0);
      end
      "sample": begin
        // the core side needs rst_n once to leave x, and the sample reset then acts alone
        samp_rst_n = 1'b1;
        pulse(1'b1, 1'b0);
        #(WATCH);
        read_id();
        pulse(1'b0, 1'b1);
      end
      default: begin
        $fatal(1, "RESET FAIL: unknown run %s", run);
      end
    endcase

    #(WATCH);
    read_id();
    #(10 * CORE_PERIOD);

    if (errors != 0 || checks == 0) begin
      $error("RESET FAIL: run %s, %0d errors in %0d checks", run, errors, checks);
    end else begin
      $display("RESET PASS: run %s, %0d checks", run, checks);
    end
    $finish;
  end

  initial begin
    #(50_000.0);
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
