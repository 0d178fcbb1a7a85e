module madoc_trk (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic [3:0]  samp_i,
  input  logic [3:0]  samp_q,

  output logic        s_axi_aclk,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        acq_valid,
  output logic        acq_ready,
  input  logic [63:0] acq_data,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import trk_pkg::*;

  // clocks
  logic core_clock;
  logic samp_clock;
  logic axi_clk;

  trk_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  trk_clock_mux u_samp_clock_mux (
    .clk       (samp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (samp_clock)
  );

  // reset stations
  logic core_rst_n;
  logic axi_rst_n;

  trk_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  trk_clock_div u_axi_clock_div (
    .core_clk  (core_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  assign s_axi_aclk = axi_clk;

  trk_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // sample FIFO
  logic        fifo_empty;
  logic        fifo_read;
  logic [7:0]  fifo_data;
  logic [15:0] overflow_count;
  logic        overflow_clear_request;
  logic        overflow_clear_done;

  trk_sample_fifo u_sample_fifo (
    .samp_clk               (samp_clock),
    .samp_rst_n             (samp_rst_n),
    .samp_i                 (samp_i),
    .samp_q                 (samp_q),
    .core_clk               (core_clock),
    .rst_n                  (rst_n),
    .core_rst_n             (core_rst_n),
    .test_mode              (test_mode),
    .empty                  (fifo_empty),
    .read                   (fifo_read),
    .read_data              (fifo_data),
    .overflow_count         (overflow_count),
    .overflow_clear_request (overflow_clear_request),
    .overflow_clear_done    (overflow_clear_done)
  );

  // spine
  logic [31:0] sample_count;
  logic        smp_valid [GROUPS];
  logic [3:0]  smp_i [GROUPS];
  logic [3:0]  smp_q [GROUPS];
  logic        cw_valid [GROUPS];
  logic [11:0] cw_addr [GROUPS];
  logic [63:0] cw_data [GROUPS];
  logic        ev_valid [GROUPS];
  logic [3:0]  ev_chan [GROUPS];
  logic        ev_bank [GROUPS];
  logic [1:0]  ev_gen [GROUPS];
  logic [7:0]  ev_stamp [GROUPS];
  logic        dr_valid [GROUPS];
  logic [9:0]  dr_addr [GROUPS];
  logic [31:0] dr_data [GROUPS];

  logic        le_rd_valid;
  logic [1:0]  le_rd_group;
  logic [9:0]  le_rd_addr;
  logic        le_rd_return_valid;
  logic [31:0] le_rd_return_data;
  logic        le_cw_valid;
  logic [1:0]  le_cw_group;
  logic [11:0] le_cw_addr;
  logic [63:0] le_cw_data;
  logic        le_cw_ready;
  logic [GROUPS-1:0]      le_ev_valid;
  logic [GROUPS-1:0][3:0] le_ev_chan;
  logic [GROUPS-1:0]      le_ev_bank;
  logic [GROUPS-1:0][1:0] le_ev_gen;
  logic [GROUPS-1:0][7:0] le_ev_stamp;

  logic        host_code_write_valid;
  logic [3:0]  host_code_write_groups;
  logic [7:0]  host_code_write_address;
  logic [63:0] host_code_write_data;
  logic        host_code_write_done;
  logic        host_read_valid;
  logic [1:0]  host_read_group;
  logic [9:0]  host_read_address;
  logic [31:0] host_read_data;
  logic        host_read_done;

  trk_spine u_spine (
    .core_clk                (core_clock),
    .rst_n                   (core_rst_n),
    .fifo_empty              (fifo_empty),
    .fifo_read               (fifo_read),
    .fifo_data               (fifo_data),
    .sample_count            (sample_count),
    .smp_valid               (smp_valid),
    .smp_i                   (smp_i),
    .smp_q                   (smp_q),
    .cw_valid                (cw_valid),
    .cw_addr                 (cw_addr),
    .cw_data                 (cw_data),
    .ev_valid                (ev_valid),
    .ev_chan                 (ev_chan),
    .ev_bank                 (ev_bank),
    .ev_gen                  (ev_gen),
    .ev_stamp                (ev_stamp),
    .dr_valid                (dr_valid),
    .dr_addr                 (dr_addr),
    .dr_data                 (dr_data),
    .le_rd_valid             (le_rd_valid),
    .le_rd_group             (le_rd_group),
    .le_rd_addr              (le_rd_addr),
    .le_rd_return_valid      (le_rd_return_valid),
    .le_rd_return_data       (le_rd_return_data),
    .le_cw_valid             (le_cw_valid),
    .le_cw_group             (le_cw_group),
    .le_cw_addr              (le_cw_addr),
    .le_cw_data              (le_cw_data),
    .le_cw_ready             (le_cw_ready),
    .le_ev_valid             (le_ev_valid),
    .le_ev_chan              (le_ev_chan),
    .le_ev_bank              (le_ev_bank),
    .le_ev_gen               (le_ev_gen),
    .le_ev_stamp             (le_ev_stamp),
    .host_code_write_valid   (host_code_write_valid),
    .host_code_write_groups  (host_code_write_groups),
    .host_code_write_address (host_code_write_address),
    .host_code_write_data    (host_code_write_data),
    .host_code_write_done    (host_code_write_done),
    .host_read_valid    (host_read_valid),
    .host_read_group    (host_read_group),
    .host_read_address  (host_read_address),
    .host_read_data     (host_read_data),
    .host_read_done     (host_read_done)
  );

  // correlator groups
  trk_group u_group0 (
    .core_clk  (core_clock),
    .rst_n     (core_rst_n),
    .smp_valid (smp_valid[0]),
    .smp_i     (smp_i[0]),
    .smp_q     (smp_q[0]),
    .cw_valid  (cw_valid[0]),
    .cw_addr   (cw_addr[0]),
    .cw_data   (cw_data[0]),
    .ev_valid  (ev_valid[0]),
    .ev_chan   (ev_chan[0]),
    .ev_bank   (ev_bank[0]),
    .ev_gen    (ev_gen[0]),
    .ev_stamp  (ev_stamp[0]),
    .dr_valid  (dr_valid[0]),
    .dr_addr   (dr_addr[0]),
    .dr_data   (dr_data[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  trk_group u_group1 (
    .core_clk  (core_clock),
    .rst_n     (core_rst_n),
    .smp_valid (smp_valid[1]),
    .smp_i     (smp_i[1]),
    .smp_q     (smp_q[1]),
    .cw_valid  (cw_valid[1]),
    .cw_addr   (cw_addr[1]),
    .cw_data   (cw_data[1]),
    .ev_valid  (ev_valid[1]),
    .ev_chan   (ev_chan[1]),
    .ev_bank   (ev_bank[1]),
    .ev_gen    (ev_gen[1]),
    .ev_stamp  (ev_stamp[1]),
    .dr_valid  (dr_valid[1]),
    .dr_addr   (dr_addr[1]),
    .dr_data   (dr_data[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  trk_group u_group2 (
    .core_clk  (core_clock),
    .rst_n     (core_rst_n),
    .smp_valid (smp_valid[2]),
    .smp_i     (smp_i[2]),
    .smp_q     (smp_q[2]),
    .cw_valid  (cw_valid[2]),
    .cw_addr   (cw_addr[2]),
    .cw_data   (cw_data[2]),
    .ev_valid  (ev_valid[2]),
    .ev_chan   (ev_chan[2]),
    .ev_bank   (ev_bank[2]),
    .ev_gen    (ev_gen[2]),
    .ev_stamp  (ev_stamp[2]),
    .dr_valid  (dr_valid[2]),
    .dr_addr   (dr_addr[2]),
    .dr_data   (dr_data[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  trk_group u_group3 (
    .core_clk  (core_clock),
    .rst_n     (core_rst_n),
    .smp_valid (smp_valid[3]),
    .smp_i     (smp_i[3]),
    .smp_q     (smp_q[3]),
    .cw_valid  (cw_valid[3]),
    .cw_addr   (cw_addr[3]),
    .cw_data   (cw_data[3]),
    .ev_valid  (ev_valid[3]),
    .ev_chan   (ev_chan[3]),
    .ev_bank   (ev_bank[3]),
    .ev_gen    (ev_gen[3]),
    .ev_stamp  (ev_stamp[3]),
    .dr_valid  (dr_valid[3]),
    .dr_addr   (dr_addr[3]),
    .dr_data   (dr_data[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // host interface
  logic [15:0] overrun_count;
  logic        overrun_clear_request;
  logic        overrun_clear_done;
  logic [15:0] strong_config;
  logic [31:0] pll_gain;
  logic [15:0] dll_gain;
  logic        coef_bank;
  logic        coef_swap_request;
  logic        coef_swap_done;
  logic        coef_write_valid;
  logic [7:0]  coef_write_address;
  logic [63:0] coef_write_data;
  logic        coef_write_accepted;
  logic        host_start_valid;
  logic [5:0]  host_start_channel;
  logic [3:0]  host_start_code;
  logic [15:0] host_start_tag;
  logic [31:0] host_start_code_phase;
  logic [31:0] host_start_carrier_frequency;
  logic [31:0] host_start_code_rate;
  logic        host_start_taken;
  logic        host_stop_valid;
  logic [5:0]  host_stop_channel;
  logic        host_stop_taken;
  logic        snapshot_request;
  logic        snapshot_grant;
  logic        meas_read_enable;
  logic [7:0]  meas_read_address;
  logic [31:0] meas_read_data;

  trk_host u_host (
    .axi_clk                      (axi_clk),
    .rst_n                        (axi_rst_n),
    .s_axi_awaddr                 (s_axi_awaddr),
    .s_axi_awvalid                (s_axi_awvalid),
    .s_axi_awready                (s_axi_awready),
    .s_axi_wdata                  (s_axi_wdata),
    .s_axi_wvalid                 (s_axi_wvalid),
    .s_axi_wready                 (s_axi_wready),
    .s_axi_bresp                  (s_axi_bresp),
    .s_axi_bvalid                 (s_axi_bvalid),
    .s_axi_bready                 (s_axi_bready),
    .s_axi_araddr                 (s_axi_araddr),
    .s_axi_arvalid                (s_axi_arvalid),
    .s_axi_arready                (s_axi_arready),
    .s_axi_rdata                  (s_axi_rdata),
    .s_axi_rresp                  (s_axi_rresp),
    .s_axi_rvalid                 (s_axi_rvalid),
    .s_axi_rready                 (s_axi_rready),
    .sample_count                 (sample_count),
    .overflow_count               (overflow_count),
    .overflow_clear_request       (overflow_clear_request),
    .overflow_clear_done          (overflow_clear_done),
    .overrun_count                (overrun_count),
    .overrun_clear_request        (overrun_clear_request),
    .overrun_clear_done           (overrun_clear_done),
    .strong_config                (strong_config),
    .pll_gain                     (pll_gain),
    .dll_gain                     (dll_gain),
    .coef_bank                    (coef_bank),
    .coef_swap_request            (coef_swap_request),
    .coef_swap_done               (coef_swap_done),
    .coef_write_valid             (coef_write_valid),
    .coef_write_address           (coef_write_address),
    .coef_write_data              (coef_write_data),
    .coef_write_accepted          (coef_write_accepted),
    .host_start_valid             (host_start_valid),
    .host_start_channel           (host_start_channel),
    .host_start_code              (host_start_code),
    .host_start_tag               (host_start_tag),
    .host_start_code_phase        (host_start_code_phase),
    .host_start_carrier_frequency (host_start_carrier_frequency),
    .host_start_code_rate         (host_start_code_rate),
    .host_start_taken             (host_start_taken),
    .host_stop_valid              (host_stop_valid),
    .host_stop_channel            (host_stop_channel),
    .host_stop_taken              (host_stop_taken),
    .host_code_write_valid        (host_code_write_valid),
    .host_code_write_groups       (host_code_write_groups),
    .host_code_write_address      (host_code_write_address),
    .host_code_write_data         (host_code_write_data),
    .host_code_write_done         (host_code_write_done),
    .host_read_valid         (host_read_valid),
    .host_read_group         (host_read_group),
    .host_read_address       (host_read_address),
    .host_read_data          (host_read_data),
    .host_read_done          (host_read_done),
    .snapshot_request             (snapshot_request),
    .snapshot_grant               (snapshot_grant),
    .meas_read_enable             (meas_read_enable),
    .meas_read_address            (meas_read_address),
    .meas_read_data               (meas_read_data)
  );

  // acquisition link
  logic        acq_start_valid;
  logic [5:0]  acq_start_channel;
  logic [3:0]  acq_start_code;
  logic [15:0] acq_start_tag;
  logic [31:0] acq_start_code_phase;
  logic [31:0] acq_start_carrier_frequency;
  logic [31:0] acq_start_code_rate;
  logic        acq_start_taken;

  trk_acq_link u_acq_link (
    .core_clk                (core_clock),
    .rst_n                   (core_rst_n),
    .acq_valid               (acq_valid),
    .acq_ready               (acq_ready),
    .acq_data                (acq_data),
    .start_valid             (acq_start_valid),
    .start_channel           (acq_start_channel),
    .start_code              (acq_start_code),
    .start_tag               (acq_start_tag),
    .start_code_phase        (acq_start_code_phase),
    .start_carrier_frequency (acq_start_carrier_frequency),
    .start_code_rate         (acq_start_code_rate),
    .start_taken             (acq_start_taken)
  );

  // loop engine
  trk_loop_engine u_loop_engine (
    .core_clk                     (core_clock),
    .rst_n                        (core_rst_n),
    .axi_clk                      (axi_clk),
    .test_mode                    (test_mode),
    .sample_count                 (sample_count),
    .ev_valid                     (le_ev_valid),
    .ev_chan                      (le_ev_chan),
    .ev_bank                      (le_ev_bank),
    .ev_gen                       (le_ev_gen),
    .ev_stamp                     (le_ev_stamp),
    .le_rd_valid                  (le_rd_valid),
    .le_rd_group                  (le_rd_group),
    .le_rd_addr                   (le_rd_addr),
    .le_rd_return_valid           (le_rd_return_valid),
    .le_rd_return_data            (le_rd_return_data),
    .le_cw_valid                  (le_cw_valid),
    .le_cw_group                  (le_cw_group),
    .le_cw_addr                   (le_cw_addr),
    .le_cw_data                   (le_cw_data),
    .le_cw_ready                  (le_cw_ready),
    .strong_config                (strong_config),
    .pll_gain                     (pll_gain),
    .dll_gain                     (dll_gain),
    .host_start_valid             (host_start_valid),
    .host_start_channel           (host_start_channel),
    .host_start_code              (host_start_code),
    .host_start_tag               (host_start_tag),
    .host_start_code_phase        (host_start_code_phase),
    .host_start_carrier_frequency (host_start_carrier_frequency),
    .host_start_code_rate         (host_start_code_rate),
    .host_start_taken             (host_start_taken),
    .host_stop_valid              (host_stop_valid),
    .host_stop_channel            (host_stop_channel),
    .host_stop_taken              (host_stop_taken),
    .acq_start_valid              (acq_start_valid),
    .acq_start_channel            (acq_start_channel),
    .acq_start_code               (acq_start_code),
    .acq_start_tag                (acq_start_tag),
    .acq_start_code_phase         (acq_start_code_phase),
    .acq_start_carrier_frequency  (acq_start_carrier_frequency),
    .acq_start_code_rate          (acq_start_code_rate),
    .acq_start_taken              (acq_start_taken),
    .coef_swap_request            (coef_swap_request),
    .coef_swap_done               (coef_swap_done),
    .coef_bank                    (coef_bank),
    .coef_write_valid             (coef_write_valid),
    .coef_write_address           (coef_write_address),
    .coef_write_data              (coef_write_data),
    .coef_write_accepted          (coef_write_accepted),
    .overrun_count                (overrun_count),
    .overrun_clear_request        (overrun_clear_request),
    .overrun_clear_done           (overrun_clear_done),
    .snapshot_request             (snapshot_request),
    .snapshot_grant               (snapshot_grant),
    .meas_read_enable             (meas_read_enable),
    .meas_read_address            (meas_read_address),
    .meas_read_data               (meas_read_data)
  );

  // scan chains 16 to 19 are stitched in layout, and AXI protection and strobes are ignored
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[19:16], s_axi_awprot, s_axi_arprot, s_axi_wstrb};
  assign scan_out[19:16] = '0;

endmodule
