// case samples
logic [7:0] sample_line [0:SAMPLE_LINES-1];
int sample_total = 0;

// sample clock state
bit samp_run = 1'b1;
int samp_edges = 0;
int samples_taken = 0;
longint stream_base = 0;
int samp_edge_limit = 0;

function automatic logic [7:0] sample_value(longint index);
  if (sample_total == 0 || index < 0)
    return random_below(256);
  return sample_line[index % sample_total];
endfunction

// the clock keeps its grid while stopped, so reset releases can be placed against it
task automatic samp_clock_loop();
  #(samp_phase);
  forever begin
    if (samp_run)
      samp_clk = 1'b1;
    #(samp_half);
    samp_clk = 1'b0;
    #(samp_half);
  end
endtask

function automatic real next_samp_slot(real moment);
  real period;
  longint slots;
  period = 2.0 * samp_half;
  slots = longint'($floor((moment - samp_phase) / period)) + 1;
  return samp_phase + slots * period;
endfunction

// the release must lead the next samp_clk edge by 2 ns, or the edge count is not defined
function automatic real legal_release(real moment);
  real next;
  real previous;
  next = next_samp_slot(moment);
  previous = next - 2.0 * samp_half;
  if (next - moment < 2.5)
    return next + 1.0;
  if (moment - previous < 0.5)
    return previous + 1.0;
  return moment;
endfunction

// sample source
always @(posedge samp_clk) begin : sample_drive
  logic [7:0] value;
  if (rst_n === 1'b1 && samp_rst_n === 1'b1) begin
    samp_edges = samp_edges + 1;
    if (samp_edges >= 3)
      samples_taken = samples_taken + 1;
    if (samp_edge_limit > 0 && samp_edges >= samp_edge_limit)
      samp_run = 1'b0;
    value = (samp_edges >= 2) ? sample_value(stream_base + samp_edges - 2) : 8'(random_below(256));
    #(2.0 + random_below(9001) / 1000.0);
    {samp_q, samp_i} = value;
  end
end

// keep reset edges off the rising edges of core_clk, where the order of events is a race
function automatic real clear_of_core_edges(real moment);
  real phase;
  phase = moment - core_period / 2.0 - core_period * $floor((moment - core_period / 2.0) / core_period);
  if (phase < 0.2 || phase > core_period - 0.2)
    return moment + 0.4;
  return moment;
endfunction

function automatic longint stream_index();
  return stream_base + samples_taken;
endfunction

function automatic void note_sample_release(longint base);
  samp_edges = 0;
  samples_taken = 0;
  stream_base = base;
endfunction

// reset control
bit reset_acted = 1'b0;
realtime reset_fall_time = -1.0;
realtime reset_rise_time = -1.0;
int host_epoch = 0;
int link_epoch = 0;

function automatic void drop_host_valids();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_arvalid = 1'b0;
endfunction

function automatic void begin_core_reset();
  rst_n = 1'b0;
  reset_fall_time = $realtime;
  host_epoch++;
  link_epoch++;
  drop_host_valids();
  acq_valid = 1'b0;
  forget_host_traffic();
  forget_channel_state();
  forget_host_registers();
  -> bench_progress;
endfunction

function automatic void end_core_reset();
  rst_n = 1'b1;
  reset_rise_time = $realtime;
  restart_port_monitors();
endfunction

task automatic power_up_reset();
  real release_time;

  // the simulator applies an asynchronous reset only on its falling edge, and a reset station
  // that starts low gives none, so test_mode holds every station high across the first fall
  #0.5;
  test_mode = 1'b1;
  #0.5;
  begin_core_reset();
  samp_rst_n = 1'b0;
  #0.5;
  test_mode = 1'b0;
  #(RESET_LENGTH_NS);
  reset_acted = 1'b1;
  release_time = clear_of_core_edges(legal_release($realtime + 50.0));
  wait_until(release_time);
  end_core_reset();
  samp_rst_n = 1'b1;
  note_sample_release(0);
endtask
