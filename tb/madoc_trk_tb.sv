`timescale 1ns/1ps

module madoc_trk_tb;
  import trk_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SAMPLE_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0008;
  localparam logic [15:0] ADDR_OVERRUN = 16'h000C;
  localparam logic [15:0] ADDR_STRONG = 16'h0010;
  localparam logic [15:0] ADDR_PLL_GAIN = 16'h0014;
  localparam logic [15:0] ADDR_DLL_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_COEF_BANK = 16'h001C;
  localparam logic [15:0] ADDR_START_CODE_PHASE = 16'h0020;
  localparam logic [15:0] ADDR_START_CARR_FREQ = 16'h0024;
  localparam logic [15:0] ADDR_START_CODE_RATE = 16'h0028;
  localparam logic [15:0] ADDR_START_CMD = 16'h002C;
  localparam logic [15:0] ADDR_STOP_CMD = 16'h0030;
  localparam logic [15:0] ADDR_CODE_ADDR = 16'h0040;
  localparam logic [15:0] ADDR_CODE_DATA_LO = 16'h0044;
  localparam logic [15:0] ADDR_CODE_DATA_HI = 16'h0048;
  localparam logic [15:0] ADDR_CODE_READ_LO = 16'h004C;
  localparam logic [15:0] ADDR_CODE_READ_HI = 16'h0050;
  localparam logic [15:0] ADDR_DUMP_ADDR = 16'h0054;
  localparam logic [15:0] ADDR_DUMP_READ = 16'h0058;
  localparam logic [15:0] ADDR_COEF = 16'h1000;
  localparam logic [15:0] ADDR_MEAS = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h4D54_0000 + 256 * ENGINES + CHANNELS;
  localparam longint CODE_PHASE_LIMIT = 64'd1023 << 22;
  localparam int START_STEP_SAMPLES = 4096;
  localparam real RESET_LENGTH_NS = 100.0;

  // case file sizes
  localparam int SAMPLE_LINES = 1 << 21;
  localparam int COMMAND_LINES = 1 << 14;
  localparam int EXPECTED_LINES = 1 << 14;
  localparam int DUMP_LINES = 1 << 12;

  // clocks and resets
  logic core_clk = 1'b0;
  logic samp_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic samp_rst_n = 1'b1;
  logic [3:0] samp_i = 4'd0;
  logic [3:0] samp_q = 4'd0;

  // host port
  wire s_axi_aclk;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic [2:0] s_axi_awprot = 3'd0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'd0;
  logic [2:0] s_axi_arprot = 3'd0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // acquisition link
  logic acq_valid = 1'b0;
  wire acq_ready;
  logic [63:0] acq_data = 64'd0;

  // scan, idle in functional runs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  madoc_trk dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .samp_i(samp_i),
    .samp_q(samp_q),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .acq_valid(acq_valid),
    .acq_ready(acq_ready),
    .acq_data(acq_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_folder = "";
  real core_period = 7.518;
  real samp_half = 12.5;
  real samp_phase = 3.1;
  real host_delay = 1.0;
  real link_delay = 0.6;
  real watchdog_ns = 0.0;
  real poll_gap_ns = 4000.0;

  `include "bench_util.svh"
  `include "sample_source.svh"
  `include "host_master.svh"
  `include "link_master.svh"
  `include "port_monitors.svh"
  `include "dump_checker.svh"
  `include "record_checker.svh"
  `include "case_runs.svh"
  `include "reset_run.svh"
  `include "write_crowding.svh"
  `include "stop_crowding.svh"

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.1f us of simulated time", test_name, watchdog_ns / 1000.0));
    finish_run();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ seed;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    void'($value$plusargs("poll_ns=%f", poll_gap_ns));

    if ((test_name != "resets" && test_name != "writes" && test_name != "stop_crowding") || has_case_file("params.hex"))
      load_case();
    if ($value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = watchdog_ns * 1000.0;
    else
      watchdog_ns = run_length_estimate();

    fork
      core_clock_loop();
      samp_clock_loop();
      watchdog();
      write_response_loop();
      read_response_loop();
      write_server();
      read_server();
      link_server();
      write_finisher();
      record_server();
      record_check_server();
      dump_check_server();
      poll_loop();
    join_none

    if (test_name != "workload" && test_name != "handoff" && test_name != "cancel" && test_name != "host"
        && test_name != "saturation" && test_name != "resets" && test_name != "strong_stop" && test_name != "writes"
        && test_name != "stop_crowding")
      fail($sformatf("unknown test %s", test_name));
    if (error_count == 0) begin
      samp_edge_limit = ((test_name == "resets" || test_name == "writes" || test_name == "stop_crowding") && expected_total == 0)
                        ? 0 : sample_total + 3;
      power_up_reset();
      if (test_name == "host")
        host_register_checks();
      prepare_polling();
      polling = 1'b1;
      if (case_loaded)
        fork
          run_commands();
        join_none
      else
        commands_done = 1'b1;

      if (test_name == "host")
        host_probe_start();
      if (test_name == "saturation")
        saturation_checks();
      else if (test_name == "writes")
        write_crowding();
      else if (test_name == "stop_crowding")
        stop_crowding();
      else if (test_name == "resets" && expected_total == 0)
        while (!commands_done)
          @(bench_progress);
      else
        case_end();
      if (test_name == "resets")
        reset_sweep();
      else if (test_name != "saturation" && test_name != "writes" && test_name != "stop_crowding")
        case_report();
    end
    finish_run();
  end

endmodule
