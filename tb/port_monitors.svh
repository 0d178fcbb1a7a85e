realtime last_axi_rise = -1.0;
int core_edges_after_release = 0;
int axi_edges_after_release = 0;
bit write_open = 1'b0;
bit read_open = 1'b0;
bit arready_live = 1'b0;
bit host_history = 1'b0;
bit scan_capture = 1'b0;
bit axi_period_known = 1'b1;
bit link_history = 1'b0;
int write_open_cycles = 0;
int read_open_cycles = 0;

logic previous_awvalid;
logic previous_awready;
logic [15:0] previous_awaddr;
logic previous_wvalid;
logic previous_wready;
logic [31:0] previous_wdata;
logic previous_arvalid;
logic previous_arready;
logic [15:0] previous_araddr;
logic previous_bvalid;
logic previous_bready;
logic [1:0] previous_bresp;
logic previous_rvalid;
logic previous_rready;
logic [31:0] previous_rdata;
logic [1:0] previous_rresp;
logic previous_acq_valid;
logic previous_acq_ready;
logic [63:0] previous_acq_data;

function automatic void restart_port_monitors();
  core_edges_after_release = 0;
  axi_edges_after_release = 0;
  write_open = 1'b0;
  read_open = 1'b0;
  arready_live = 1'b0;
  host_history = 1'b0;
  link_history = 1'b0;
endfunction

function automatic bit host_port_quiet();
  return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0
      && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
endfunction

function automatic void check_quiet_in_reset(string when);
  if (!host_port_quiet() || acq_ready !== 1'b0)
    fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b acq_ready %b, all must be low while rst_n holds the port in reset",
                   when, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, acq_ready));
endfunction

// asynchronous assertion
always @(negedge rst_n) begin
  #0.05;
  if (reset_acted && rst_n === 1'b0)
    check_quiet_in_reset("as rst_n fell");
end

// core_clk checks
always @(posedge core_clk) begin
  if (reset_acted) begin
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, acq_ready, s_axi_aclk}))
      fail($sformatf("unknown control output: awready %b wready %b bvalid %b arready %b rvalid %b acq_ready %b s_axi_aclk %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, acq_ready, s_axi_aclk));
    if ($isunknown(scan_out))
      fail($sformatf("unknown value on scan_out: %b", scan_out));
    if (rst_n !== 1'b1) begin
      check_quiet_in_reset("during rst_n");
      if (s_axi_aclk !== 1'b0 && $realtime - reset_fall_time > core_period + 0.001)
        fail("s_axi_aclk is not stopped low while rst_n is low");
    end else begin
      core_edges_after_release++;
      if (core_edges_after_release <= 2 && acq_ready !== 1'b0)
        fail($sformatf("acq_ready high at core_clk edge %0d after rst_n rose, before the reset station can release", core_edges_after_release));
      if (core_edges_after_release == 9 && axi_edges_after_release == 0)
        fail("s_axi_aclk did not run again within 8 core_clk cycles after rst_n rose");
      if (link_history && previous_acq_valid && !previous_acq_ready
          && (acq_valid !== 1'b1 || acq_data !== previous_acq_data))
        fail("bench: acq_valid dropped or acq_data changed before acq_ready");
      previous_acq_valid = acq_valid;
      previous_acq_ready = acq_ready;
      previous_acq_data = acq_data;
      link_history = 1'b1;
    end
  end
end

// s_axi_aclk checks
// scan_clk drives s_axi_aclk in test mode
always @(posedge s_axi_aclk) begin
  if (reset_acted && !scan_capture) begin
    if ($realtime != last_core_rise)
      fail("s_axi_aclk rose away from a rising edge of core_clk");
    if (rst_n !== 1'b1)
      fail("s_axi_aclk rose while rst_n was low");
    else if (axi_edges_after_release > 0 && axi_period_known && ($realtime - last_axi_rise > 2.0 * core_period + 0.002
                                                              || $realtime - last_axi_rise < 2.0 * core_period - 0.002))
      fail($sformatf("s_axi_aclk period %0.3f ns, expected twice the core_clk period", $realtime - last_axi_rise));
  end
  last_axi_rise = $realtime;
  axi_period_known = !scan_capture;
  if (rst_n === 1'b1) begin
    axi_edges_after_release++;
    if (reset_acted)
      check_host_edge();
  end
end

task automatic check_host_edge();
  bit address_handshake;
  bit data_handshake;
  bit response_handshake;
  bit read_handshake;
  bit read_data_handshake;

  if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
    fail("unknown s_axi_bresp while bvalid is high");
  if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
    fail("unknown s_axi_rresp while rvalid is high");

  // reset release
  if (axi_edges_after_release <= 2 && !host_port_quiet())
    fail($sformatf("host port active at s_axi_aclk edge %0d after rst_n rose, before its reset station can release", axi_edges_after_release));

  // stable handshakes
  if (host_history) begin
    if (previous_awvalid && !previous_awready && (!s_axi_awvalid || s_axi_awaddr !== previous_awaddr))
      fail("bench: awvalid dropped or awaddr changed before awready");
    if (previous_wvalid && !previous_wready && (!s_axi_wvalid || s_axi_wdata !== previous_wdata))
      fail("bench: wvalid dropped or wdata changed before wready");
    if (previous_arvalid && !previous_arready && (!s_axi_arvalid || s_axi_araddr !== previous_araddr))
      fail("bench: arvalid dropped or araddr changed before arready");
    if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
      fail("bvalid dropped or bresp changed before bready");
    if (previous_rvalid && !previous_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
      fail("rvalid dropped or rdata changed before rready");
  end

  address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
  data_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
  response_handshake = s_axi_bvalid === 1'b1 && s_axi_bready;
  read_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
  read_data_handshake = s_axi_rvalid === 1'b1 && s_axi_rready;

  // write acceptance
  if ((s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
      && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid && s_axi_wvalid))
    fail($sformatf("awready %b and wready %b with awvalid %b wvalid %b: both readies must rise together once both channels are valid",
                   s_axi_awready, s_axi_wready, s_axi_awvalid, s_axi_wvalid));
  if (s_axi_awready === 1'b1 && write_open)
    fail("a write was accepted while the previous write's response was still pending");
  if (s_axi_bvalid === 1'b1 && !write_open)
    fail("bvalid with no write in progress");
  if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
    fail($sformatf("write response %b, not OKAY", s_axi_bresp));

  // read acceptance
  if (s_axi_arready === 1'b1 && read_open)
    fail("arready high while a read is in progress");
  if (s_axi_arready !== 1'b1 && !read_open && arready_live)
    fail("arready low while no read is in progress");
  if (s_axi_arready === 1'b1)
    arready_live = 1'b1;
  if (!arready_live && axi_edges_after_release == 9)
    fail("arready did not rise within 8 s_axi_aclk cycles after rst_n rose");
  if (s_axi_rvalid === 1'b1 && !read_open)
    fail("rvalid with no read in progress");
  if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
    fail($sformatf("read response %b, not OKAY", s_axi_rresp));

  // response timeout
  write_open_cycles = write_open ? write_open_cycles + 1 : 0;
  read_open_cycles = read_open ? read_open_cycles + 1 : 0;
  if (write_open_cycles == host_timeout_cycles)
    fail($sformatf("no write response after %0d s_axi_aclk cycles", host_timeout_cycles));
  if (read_open_cycles == host_timeout_cycles)
    fail($sformatf("no read data after %0d s_axi_aclk cycles", host_timeout_cycles));

  if (response_handshake)
    write_open = 1'b0;
  if (address_handshake && data_handshake)
    write_open = 1'b1;
  if (read_data_handshake)
    read_open = 1'b0;
  if (read_handshake)
    read_open = 1'b1;

  previous_awvalid = s_axi_awvalid;
  previous_awready = s_axi_awready;
  previous_awaddr = s_axi_awaddr;
  previous_wvalid = s_axi_wvalid;
  previous_wready = s_axi_wready;
  previous_wdata = s_axi_wdata;
  previous_arvalid = s_axi_arvalid;
  previous_arready = s_axi_arready;
  previous_araddr = s_axi_araddr;
  previous_bvalid = s_axi_bvalid;
  previous_bready = s_axi_bready;
  previous_bresp = s_axi_bresp;
  previous_rvalid = s_axi_rvalid;
  previous_rready = s_axi_rready;
  previous_rdata = s_axi_rdata;
  previous_rresp = s_axi_rresp;
  host_history = 1'b1;
endtask

// host outputs follow s_axi_aclk
wire [39:0] host_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                            s_axi_rvalid, s_axi_rresp, s_axi_rdata};
int host_output_faults = 0;

always @(host_outputs) begin
  if (reset_acted && host_output_faults < 5) begin
    if (rst_n === 1'b1 && $realtime != last_axi_rise) begin
      host_output_faults++;
      fail($sformatf("host port output changed to %h away from a rising edge of s_axi_aclk (last edge at %0.3f ns)",
                     host_outputs, last_axi_rise));
    end else if (rst_n !== 1'b1 && $realtime != reset_fall_time) begin
      host_output_faults++;
      fail($sformatf("host port output changed to %h while rst_n was low", host_outputs));
    end
  end
end
