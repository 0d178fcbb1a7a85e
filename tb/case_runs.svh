logic [31:0] parameter_word [0:7];
logic [191:0] command_line [0:COMMAND_LINES-1];
int drain_cycles = 0;
bit case_loaded = 1'b0;
bit commands_done = 1'b0;
logic coef_bank_expected = 1'b0;
logic [31:0] code_address_value = 32'd0;
logic [31:0] code_low_value = 32'd0;
realtime samples_end_time = 0.0;

function automatic void forget_host_registers();
  coef_bank_expected = 1'b0;
  code_address_value = 32'd0;
  code_low_value = 32'd0;
endfunction

// read-write registers and their named bits, the others read as zero
localparam int RW_COUNT = 10;
localparam logic [15:0] RW_ADDRESS [0:RW_COUNT-1] = '{ADDR_STRONG, ADDR_PLL_GAIN, ADDR_DLL_GAIN, ADDR_START_CODE_PHASE,
                                                      ADDR_START_CARR_FREQ, ADDR_START_CODE_RATE, ADDR_DUMP_ADDR,
                                                      ADDR_CODE_ADDR, ADDR_CODE_DATA_LO, ADDR_CODE_DATA_HI};
localparam logic [31:0] RW_MASK [0:RW_COUNT-1] = '{32'h0000_BFBF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                                   32'hFFFF_FFFF, 32'h0000_03FF, 32'h0000_83FF, 32'hFFFF_FFFF,
                                                   32'hFFFF_FFFF};

task automatic load_case();
  if (!has_case_file("params.hex")) begin
    fail($sformatf("case file %s/params.hex is missing", case_folder));
    return;
  end
  for (int index = 0; index < 8; index++)
    parameter_word[index] = 32'hFFFF_FFFF;
  $readmemh({case_folder, "/params.hex"}, parameter_word);
  if ($isunknown(parameter_word[0]) || parameter_word[0] > SAMPLE_LINES || parameter_word[2] > EXPECTED_LINES
      || parameter_word[1] < 5000 || parameter_word[1] > 100000) begin
    fail($sformatf("case %s: params.hex out of range (%0d samples, half period %0d ps, %0d records)", case_folder,
                   parameter_word[0], parameter_word[1], parameter_word[2]));
    return;
  end
  sample_total = parameter_word[0];
  samp_half = parameter_word[1] / 1000.0;
  expected_total = parameter_word[2];
  drain_cycles = parameter_word[3];

  if (sample_total > 0) begin
    if (!has_case_file("samples.hex")) begin
      fail($sformatf("case file %s/samples.hex is missing", case_folder));
      return;
    end
    sample_line[sample_total - 1] = 8'hxx;
    $readmemh({case_folder, "/samples.hex"}, sample_line);
    if ($isunknown(sample_line[sample_total - 1]))
      fail($sformatf("case %s: samples.hex has fewer than %0d lines", case_folder, sample_total));
  end

  for (int index = 0; index < COMMAND_LINES; index++)
    command_line[index] = '1;
  if (!has_case_file("commands.hex")) begin
    fail($sformatf("case file %s/commands.hex is missing", case_folder));
    return;
  end
  $readmemh({case_folder, "/commands.hex"}, command_line);

  if (expected_total > 0) begin
    if (!has_case_file("expected.hex")) begin
      fail($sformatf("case file %s/expected.hex is missing", case_folder));
      return;
    end
    expected_line[expected_total - 1] = '1;
    $readmemh({case_folder, "/expected.hex"}, expected_line);
    if (expected_line[expected_total - 1] === '1)
      fail($sformatf("case %s: expected.hex has fewer than %0d records", case_folder, expected_total));
  end
  dump_total = parameter_word[4];
  if (dump_total > DUMP_LINES) begin
    fail($sformatf("case %s: params.hex names %0d dump records, more than %0d", case_folder, dump_total, DUMP_LINES));
    return;
  end
  if (dump_total > 0) begin
    if (!has_case_file("dumps.hex")) begin
      fail($sformatf("case file %s/dumps.hex is missing", case_folder));
      return;
    end
    dump_line[dump_total - 1] = '1;
    $readmemh({case_folder, "/dumps.hex"}, dump_line);
    if (dump_line[dump_total - 1] === '1)
      fail($sformatf("case %s: dumps.hex has fewer than %0d records", case_folder, dump_total));
  end
  case_loaded = 1'b1;
  note($sformatf("case %s: %0d samples at %0.1f MHz, %0d expected records, %0d dump records", case_folder, sample_total,
                 1000.0 / (2.0 * samp_half), expected_total, dump_total));
endtask

function automatic real run_length_estimate();
  real length;
  length = sample_total * 2.0 * samp_half + drain_cycles * core_period + 500000.0;
  if (test_name == "resets")
    length = length + 1500000.0;
  return length;
endfunction

// poll faster than the closest records
function automatic void choose_poll_gap();
  longint previous [0:CHANNELS-1];
  longint spacing;
  longint gap;
  int channel;
  spacing = 64'h7FFF_FFFF;
  for (int index = 0; index < CHANNELS; index++)
    previous[index] = -1;
  for (int index = 0; index < expected_total; index++) begin
    channel = expected_line[index][191:184];
    if (channel < CHANNELS) begin
      if (previous[channel] >= 0) begin
        gap = expected_line[index][159:128] - previous[channel];
        if (gap < 0)
          gap = -gap;
        if (gap > 0 && gap < spacing)
          spacing = gap;
      end
      previous[channel] = expected_line[index][159:128];
    end
  end
  if (spacing * 2.0 * samp_half / 6.0 < poll_gap_ns)
    poll_gap_ns = spacing * 2.0 * samp_half / 6.0;
endfunction

function automatic int busiest_channel();
  int count [0:CHANNELS-1];
  int best;
  best = -1;
  for (int index = 0; index < CHANNELS; index++)
    count[index] = 0;
  for (int index = 0; index < expected_total; index++)
    if (expected_line[index][191:184] < CHANNELS)
      count[expected_line[index][191:184]]++;
  for (int index = 0; index < CHANNELS; index++)
    if (count[index] > 1 && (best < 0 || count[index] > count[best]))
      best = index;
  return best;
endfunction

// "at" is a lower bound on SAMPLE_COUNT, which cannot pass the samples already driven
task automatic wait_for_sample_count(input logic [31:0] at, input int command);
  logic [31:0] count;
  realtime moment;
  int polls;
  if (at == 0)
    return;
  if (at > stream_base + sample_total) begin
    fail($sformatf("command %0d waits for sample %0d, beyond the case's %0d samples", command, at, sample_total));
    return;
  end
  while (stream_base + samples_taken < at)
    wait_ns(2.0 * samp_half);
  polls = 0;
  forever begin
    read_sample_count(count, moment);
    if ($isunknown(count) || count >= at)
      return;
    polls++;
    if (polls > 200) begin
      fail($sformatf("command %0d: SAMPLE_COUNT stuck at %0d below %0d", command, count, at));
      return;
    end
    wait_ns(40.0);
  end
endtask

task automatic check_code_word(input logic [31:0] high, input string what);
  logic [31:0] address;
  address = code_address_value;
  host_expect(ADDR_CODE_READ_LO, code_low_value, 32'hFFFF_FFFF, what);
  host_expect(ADDR_CODE_READ_HI, high, 32'hFFFF_FFFF, what);

  // every group of a broadcast
  if (test_name == "host" && address[15]) begin
    for (int group = 0; group < 4; group++) begin
      host_write_checked(ADDR_CODE_ADDR, {address[31:10], 2'(group), address[7:0]}, what);
      host_expect(ADDR_CODE_READ_LO, code_low_value, 32'hFFFF_FFFF, $sformatf("%s, group %0d", what, group));
      host_expect(ADDR_CODE_READ_HI, high, 32'hFFFF_FFFF, $sformatf("%s, group %0d", what, group));
    end
    host_write_checked(ADDR_CODE_ADDR, address, what);
  end
endtask

// checks after a response
task automatic finish_write(input ticket_t ticket, input logic [15:0] address, input logic [31:0] data, input int command);
  bit ok;
  host_write_wait(ticket, address, ok);
  if (!ok) begin
    fail($sformatf("command %0d: write of 0x%08h to 0x%04h did not complete", command, data, address));
    return;
  end
  case (address)
    ADDR_CODE_ADDR: code_address_value = data;
    ADDR_CODE_DATA_LO: code_low_value = data;
    ADDR_CODE_DATA_HI: check_code_word(data, $sformatf("command %0d: code word read back after CODE_DATA_HI's response", command));
    ADDR_COEF_BANK: begin
      if (data[0])
        coef_bank_expected = ~coef_bank_expected;
      host_expect(ADDR_COEF_BANK, {31'd0, coef_bank_expected}, 32'hFFFF_FFFF, $sformatf("command %0d: COEF_BANK after the swap's response", command));
    end
    ADDR_START_CMD, ADDR_STOP_CMD: begin
      if (data[5:0] < CHANNELS) begin
        channel_taken(data[5:0]);
        fence_channel(data[5:0]);
      end
    end
    default: ;
  endcase
endtask

// overlapped writes
function automatic bit may_overlap(int command, logic [15:0] address);
  logic [191:0] next;
  next = command_line[command + 1];
  if (next[159:128] != 32'd1 || address == ADDR_CODE_DATA_HI)
    return 1'b0;
  return random_below(4) != 0;
endfunction

// write responses in order
int finish_requests = 0;
int finishes_done = 0;
ticket_t finish_queue_ticket [$];
logic [15:0] finish_queue_address [$];
logic [31:0] finish_queue_data [$];
int finish_queue_command [$];

task automatic write_finisher();
  forever begin
    while (finish_requests <= finishes_done)
      @(bench_progress);
    finish_write(finish_queue_ticket.pop_front(), finish_queue_address.pop_front(), finish_queue_data.pop_front(),
                 finish_queue_command.pop_front());
    finishes_done++;
    -> bench_progress;
  end
endtask

task automatic run_commands();
  logic [191:0] line;
  logic [31:0] opcode;
  logic [15:0] address;
  ticket_t ticket;
  bit accepted;
  bit taken;
  int channel;
  for (int command = 0; command < COMMAND_LINES; command++) begin
    line = command_line[command];
    opcode = line[159:128];
    if (opcode === 32'd0)
      break;
    if (opcode !== 32'd1 && opcode !== 32'd2 && opcode !== 32'd3) begin
      fail($sformatf("command %0d has opcode %h, and the list ends without opcode 0", command, opcode));
      break;
    end
    address = line[111:96];
    if (opcode != 32'd1 || address == ADDR_COEF_BANK || address == ADDR_CODE_ADDR || address == ADDR_CODE_DATA_LO
        || address == ADDR_CODE_DATA_HI)
      while (finishes_done != finish_requests)
        @(bench_progress);
    wait_for_sample_count(line[191:160], command);
    case (opcode)
      32'd1: begin
        host_write_issue(address, line[95:64], 1'b0, ticket, accepted);
        if (!accepted) begin
          fail($sformatf("command %0d: write to 0x%04h not accepted", command, address));
        end else begin
          finish_queue_ticket.push_back(ticket);
          finish_queue_address.push_back(address);
          finish_queue_data.push_back(line[95:64]);
          finish_queue_command.push_back(command);
          finish_requests++;
          -> bench_progress;
        end
        if (!may_overlap(command, address))
          while (finishes_done != finish_requests)
            @(bench_progress);
      end
      32'd2: begin
        send_handoff(line[127:64], line[63:0], 1'b0, taken);
        channel = line[127:122];
        if (!taken)
          fail($sformatf("command %0d: hand-off to channel %0d was not completed", command, channel));
        else if (channel < CHANNELS) begin
          channel_taken(channel);
          fence_channel(channel);
        end
      end
      32'd3: begin
        if (address >= ADDR_MEAS)
          take_record_lock();
        host_expect(address, line[95:64], line[63:32], $sformatf("command %0d", command));
        if (address >= ADDR_MEAS)
          release_record_lock();
      end
      default: ;
    endcase
  end
  while (finishes_done != finish_requests)
    @(bench_progress);
  commands_done = 1'b1;
  -> bench_progress;
endtask

// register map
task automatic host_register_checks();
  logic [31:0] pattern [0:RW_COUNT-1];
  logic [31:0] count_first;
  logic [31:0] count_second;
  logic [159:0] record;
  logic [159:0] record_again;
  bit ok;
  bit changed;
  logic [15:0] unmapped [0:25] = '{16'h0034, 16'h0038, 16'h003C, 16'h005C, 16'h0060, 16'h007C, 16'h0080, 16'h0100,
                                   16'h0200, 16'h0400, 16'h0800, 16'h0FFC, 16'h1800, 16'h2000, 16'h2004, 16'h3FFC,
                                   ADDR_MEAS + 16'(20 * CHANNELS), 16'h43C0, 16'h43FC, 16'h4400, 16'h5000, 16'h8000,
                                   16'h8004, 16'h8010, 16'hC000, 16'hFFFC};

  host_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

  // reset values
  for (int index = 0; index < RW_COUNT; index++)
    host_expect(RW_ADDRESS[index], 32'd0, 32'hFFFF_FFFF, "register after reset");
  host_expect(ADDR_COEF_BANK, 32'd0, 32'hFFFF_FFFF, "COEF_BANK after reset");
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "OVERFLOW after reset");
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after reset");
  host_expect(ADDR_START_CMD, 32'd0, 32'hFFFF_FFFF, "START_CMD read");
  host_expect(ADDR_STOP_CMD, 32'd0, 32'hFFFF_FFFF, "STOP_CMD read");

  // read back with random wstrb
  for (int round = 0; round < 3; round++) begin
    for (int index = 0; index < RW_COUNT; index++) begin
      pattern[index] = (round == 0) ? 32'hA5A5_5A5A : (round == 1) ? 32'h5A5A_A5A5 : random_word();
      host_write_checked(RW_ADDRESS[index], pattern[index], "register pattern");
    end
    for (int index = 0; index < RW_COUNT; index++)
      host_expect(RW_ADDRESS[index], pattern[index] & RW_MASK[index], 32'hFFFF_FFFF, $sformatf("register pattern %0d", round));
  end

  // unaligned addresses
  for (int offset = 1; offset < 4; offset++)
    host_expect(ADDR_ID + 16'(offset), ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
  pattern[2] = random_word();
  host_write_checked(ADDR_DLL_GAIN + 16'd3, pattern[2], "DLL_GAIN at an unaligned address");
  host_expect(ADDR_DLL_GAIN, pattern[2] & RW_MASK[2], 32'hFFFF_FFFF, "DLL_GAIN written at an unaligned address");

  // read-only registers and clears
  host_write_checked(ADDR_ID, 32'hFFFF_FFFF, "write to ID");
  host_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  host_read(ADDR_SAMPLE_COUNT, count_first, ok);
  host_write_checked(ADDR_SAMPLE_COUNT, 32'd0, "write to SAMPLE_COUNT");
  host_read(ADDR_SAMPLE_COUNT, count_second, ok);
  if (count_second < count_first)
    fail($sformatf("SAMPLE_COUNT went from %0d to %0d across a write, which must be ignored", count_first, count_second));
  host_write_checked(ADDR_OVERFLOW, 32'hFFFF_FFFF, "write to OVERFLOW");
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "OVERFLOW after a clear");
  host_write_checked(ADDR_OVERRUN, 32'hFFFF_FFFF, "write to OVERRUN");
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after a clear");

  // unmapped space
  for (int index = 0; index < 26; index++)
    host_expect(unmapped[index], 32'd0, 32'hFFFF_FFFF, "unmapped address");
  for (int index = 0; index < 26; index++)
    host_write_checked(unmapped[index], random_word(), "write to an unmapped address");
  for (int index = 0; index < RW_COUNT; index++)
    host_expect(RW_ADDRESS[index], pattern[index] & RW_MASK[index], 32'hFFFF_FFFF, "register after writes to unmapped addresses");
  host_write_checked(ADDR_COEF + 16'h07F8, random_word(), "COEF low half");
  host_write_checked(ADDR_COEF + 16'h07FC, random_word(), "COEF high half");
  host_expect(ADDR_COEF, 32'd0, 32'hFFFF_FFFF, "COEF read");
  host_expect(ADDR_COEF + 16'h07F8, 32'd0, 32'hFFFF_FFFF, "COEF read");
  host_expect(ADDR_COEF + 16'h07FC, 32'd0, 32'hFFFF_FFFF, "COEF read");

  // read-only records
  read_record(0, 1'b1, record, ok, changed);
  host_write_checked(ADDR_MEAS, 32'h1234_5678, "write to MEAS");
  host_write_checked(ADDR_MEAS + 16'd8, 32'h8765_4321, "write to MEAS");
  read_record(0, 1'b1, record_again, ok, changed);
  if (record_again !== record)
    fail($sformatf("channel 0 record changed by host writes: %s, then %s", record_text(record), record_text(record_again)));

  // held code write
  for (int group = 0; group < 5; group++) begin
    code_address_value = (group == 4) ? 32'h0000_80FE : {22'd0, 2'(group), 8'hFF};
    code_low_value = random_word();
    pattern[0] = random_word();
    host_write_checked(ADDR_CODE_ADDR, code_address_value, "CODE_ADDR");
    host_write_checked(ADDR_CODE_DATA_LO, code_low_value, "CODE_DATA_LO");
    host_write_checked(ADDR_CODE_DATA_HI, pattern[0], "CODE_DATA_HI");
    check_code_word(pattern[0], "code word read back after CODE_DATA_HI's response");
  end

  // bank swaps while idle
  host_write_checked(ADDR_COEF_BANK, 32'hFFFF_FFFE, "COEF_BANK write without swap");
  host_expect(ADDR_COEF_BANK, 32'd0, 32'hFFFF_FFFF, "COEF_BANK after a write of 0");
  host_write_checked(ADDR_COEF_BANK, 32'd1, "COEF_BANK swap");
  host_expect(ADDR_COEF_BANK, 32'd1, 32'hFFFF_FFFF, "COEF_BANK after one swap");
  host_write_checked(ADDR_COEF_BANK, 32'hFFFF_FFFF, "COEF_BANK swap");
  host_expect(ADDR_COEF_BANK, 32'd0, 32'hFFFF_FFFF, "COEF_BANK after two swaps");

  // restore reset values
  for (int index = 0; index < RW_COUNT - 3; index++)
    host_write_checked(RW_ADDRESS[index], 32'd0, "register restore");
  host_write_checked(ADDR_CODE_ADDR, 32'h0000_00FF, "register restore");
  host_write_checked(ADDR_CODE_DATA_LO, 32'd0, "register restore");
  host_write_checked(ADDR_CODE_DATA_HI, 32'd0, "register restore");
  host_write_checked(ADDR_CODE_ADDR, 32'd0, "register restore");
  code_address_value = 32'd0;
  code_low_value = 32'd0;
  for (int index = 0; index < RW_COUNT; index++)
    host_expect(RW_ADDRESS[index], 32'd0, 32'hFFFF_FFFF, "register restored");
endtask

// polling
function automatic void prepare_polling();
  for (int channel = 0; channel < CHANNELS; channel++)
    polled[channel] = 1'b1;
  choose_poll_gap();
  if (test_name == "host")
    hammer_channel = busiest_channel();
endfunction

// end of case
task automatic case_end();
  logic [31:0] count;
  realtime moment;
  while (!commands_done)
    @(bench_progress);
  while (samp_run)
    wait_ns(samp_half);
  samples_end_time = $realtime;
  wait_core_cycles(drain_cycles + 64);
  stop_polling();
  final_sweep();
  check_all_expected_seen();
  wait_dump_checks();
  if (dumps_matched != dump_requests)
    fail($sformatf("%0d of %0d dump records read back matched", dumps_matched, dump_requests));
  read_sample_count(count, moment);
  if (count !== sample_total)
    fail($sformatf("SAMPLE_COUNT %0d after the case's %0d samples", count, sample_total));
  host_expect(ADDR_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "OVERFLOW at the end of the case");
  if (!case_reads(ADDR_OVERRUN))
    host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN at the end of the case");
endtask

// a case that reads a counter checks it itself
function automatic bit case_reads(logic [15:0] address);
  for (int index = 0; index < COMMAND_LINES && command_line[index][159:128] != 32'd0; index++)
    if (command_line[index][159:128] == 32'd3 && command_line[index][111:96] == address)
      return 1'b1;
  return 1'b0;
endfunction

function automatic void case_report();
  realtime tracking_from;
  int tracking;
  if (test_name == "host") begin
    note($sformatf("%0d record reads of channel %0d overlapped a record write, %0d records", record_overlaps,
                   probe_channel, probe_records[probe_channel]));
    if (probe_records[probe_channel] < 3)
      fail($sformatf("channel %0d gave %0d records, too few to read records across record writes", probe_channel,
                     probe_records[probe_channel]));
    else if (record_overlaps == 0)
      fail("no record read overlapped a record write, so the snapshot went untested");
  end
  tracking = 0;
  tracking_from = 0.0;
  for (int channel = 0; channel < CHANNELS; channel++)
    if (channel_records[channel] > 0) begin
      tracking++;
      if (first_record_time[channel] > tracking_from)
        tracking_from = first_record_time[channel];
    end
  note($sformatf("%0d of %0d expected records matched, %0d channels with records, %0d polling sweeps, %0d dump records read back",
                 expected_found, expected_total, tracking, poll_sweeps, dumps_matched));
  $display("FIGURE records %0d", expected_found);
  if (test_name == "workload") begin
    $display("FIGURE channels_tracking %0d", tracking);
    $display("FIGURE tracking_from_ns %0.0f", tracking_from);
    $display("FIGURE tracking_to_ns %0.0f", samples_end_time);
  end
endfunction

// saturation
task automatic saturation_checks();
  logic [31:0] count_start;
  logic [31:0] count_stop;
  logic [31:0] overflow_start;
  logic [31:0] overflow_stop;
  realtime time_start;
  realtime time_stop;
  longint cycles_start;
  longint cycles_stop;
  real rate;
  bit ok;
  if (sample_total < 800) begin
    fail($sformatf("saturation case has %0d samples, too few to measure", sample_total));
    return;
  end

  while (samples_taken < sample_total / 8)
    wait_ns(10.0 * samp_half);
  host_read(ADDR_OVERFLOW, overflow_start, ok);
  read_sample_count(count_start, time_start);
  cycles_start = core_cycle;
  if (overflow_start[15:0] == 16'd0)
    fail("OVERFLOW still zero an eighth into the saturation case, so the FIFO never filled");
  while (samples_taken < sample_total * 7 / 8)
    wait_ns(10.0 * samp_half);
  read_sample_count(count_stop, time_stop);
  cycles_stop = core_cycle;
  host_read(ADDR_OVERFLOW, overflow_stop, ok);
  rate = (count_stop - count_start) / ((time_stop - time_start) / 1000.0);
  $display("FIGURE engine_msps %0.3f", rate);
  note($sformatf("%0d samples taken in %0.1f ns (%0d core_clk cycles)", count_stop - count_start, time_stop - time_start,
                 cycles_stop - cycles_start));
  if ((count_stop - count_start) * 3 > cycles_stop - cycles_start + 6)
    fail($sformatf("%0d samples taken in %0d core_clk cycles, more than one every three cycles", count_stop - count_start,
                   cycles_stop - cycles_start));
  if (overflow_stop[15:0] <= overflow_start[15:0] && overflow_start[15:0] != 16'hFFFF)
    fail($sformatf("OVERFLOW did not grow while samp_clk outran the engines (%0d, then %0d)", overflow_start[15:0], overflow_stop[15:0]));

  // sample accounting
  while (samp_run)
    wait_ns(samp_half);
  wait_core_cycles(drain_cycles + 200);
  while (!commands_done)
    @(bench_progress);
  stop_polling();
  read_sample_count(count_stop, time_stop);
  host_read(ADDR_OVERFLOW, overflow_stop, ok);
  if (overflow_stop[15:0] == 16'd0)
    fail("OVERFLOW is zero after the saturation case");
  if (overflow_stop[15:0] != 16'hFFFF && count_stop + overflow_stop[15:0] != sample_total)
    fail($sformatf("SAMPLE_COUNT %0d plus OVERFLOW %0d is not the %0d samples given", count_stop, overflow_stop[15:0], sample_total));
  host_write_checked(ADDR_OVERFLOW, 32'd0, "OVERFLOW clear");
  host_expect(ADDR_OVERFLOW, 32'd0, 32'h0000_FFFF, "OVERFLOW after a write");
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after the saturation case");
  check_all_expected_seen();
  burst_checks();
  scan_capture_checks();
endtask

// short bursts above the engine rate
// A burst of 32 samples at 50 MHz leaves at most four samples waiting in the FIFO, and the
// slower run after it empties the FIFO again, so no sample may be dropped. The bursts start at
// different FIFO positions.
localparam real BURST_HALF_NS = 10.0;
localparam int BURST_EDGES = 32;
localparam int BURST_GAP_EDGES = 101;
localparam int BURSTS = 4;

task automatic burst_checks();
  logic [31:0] count_start;
  logic [31:0] count_stop;
  realtime moment;
  real normal_half;
  int first_edge;
  normal_half = 2.0 * samp_half > 25.0 ? samp_half : 12.5;
  read_sample_count(count_start, moment);
  first_edge = samp_edges;
  samp_edge_limit = samp_edges + BURSTS * (BURST_EDGES + BURST_GAP_EDGES);
  samp_run = 1'b1;
  for (int burst = 0; burst < BURSTS; burst++) begin
    samp_half = BURST_HALF_NS;
    while (samp_edges < first_edge + burst * (BURST_EDGES + BURST_GAP_EDGES) + BURST_EDGES)
      wait_ns(BURST_HALF_NS);
    samp_half = normal_half;
    while (samp_run && samp_edges < first_edge + (burst + 1) * (BURST_EDGES + BURST_GAP_EDGES))
      wait_ns(normal_half);
  end
  while (samp_run)
    wait_ns(100.0);
  wait_core_cycles(200);
  read_sample_count(count_stop, moment);
  if (count_stop - count_start !== BURSTS * (BURST_EDGES + BURST_GAP_EDGES))
    fail($sformatf("%0d samp_clk edges in short bursts took %0d samples, expected every one",
                   BURSTS * (BURST_EDGES + BURST_GAP_EDGES), count_stop - count_start));
  host_expect(ADDR_OVERFLOW, 32'd0, 32'h0000_FFFF, "OVERFLOW after short bursts");
endtask

// capture in test mode
// With test_mode high and scan_en low, scan_clk clocks every register in place of core_clk and
// samp_clk, so samples are taken and counted. The spine takes at most one in three edges and the
// FIFO drops the rest. test_mode changes only while core_clk, samp_clk and scan_clk are all low.
localparam int SCAN_CAPTURE_EDGES = 60;
localparam real SCAN_HALF_NS = 20.0;

task automatic scan_capture_checks();
  logic [31:0] count_start;
  logic [31:0] count_stop;
  realtime moment;
  read_sample_count(count_start, moment);
  scan_capture = 1'b1;
  @(negedge core_clk);
  #(0.5);
  test_mode = 1'b1;
  for (int pulse = 0; pulse < SCAN_CAPTURE_EDGES; pulse++) begin
    {samp_q, samp_i} = 8'(random_below(256));
    #(SCAN_HALF_NS);
    scan_clk = 1'b1;
    #(SCAN_HALF_NS);
    scan_clk = 1'b0;
  end
  @(negedge core_clk);
  #(0.5);
  test_mode = 1'b0;
  scan_capture = 1'b0;
  wait_core_cycles(100);
  read_sample_count(count_stop, moment);
  if (count_stop - count_start < SCAN_CAPTURE_EDGES / 3 - 4)
    fail($sformatf("%0d scan_clk edges in test mode took %0d samples, expected at least %0d", SCAN_CAPTURE_EDGES,
                   count_stop - count_start, SCAN_CAPTURE_EDGES / 3 - 4));
  else
    note($sformatf("%0d scan_clk edges in test mode took %0d samples", SCAN_CAPTURE_EDGES, count_stop - count_start));
endtask
