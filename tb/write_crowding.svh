// channel writes that crowd the partition pins
// cw_addr is common to every group, so a code write to one group changes the pins of all four
// a cycle or more after a start go to another, while that go may still wait for its channel's
// slot. Each channel is stopped and then started by a hand-off, with a code write to the next
// group that follows at one of eight offsets a core_clk cycle apart. Channel n takes offset
// n mod 8 at slot n mod 3, so the 24 starts cover every pair. The stop keeps the number of
// writes to the group even before each start, so every go passes the same write slot, and no
// channel has an epoch, and so no write-back, before the last start.
localparam logic [31:0] CROWD_RATE = PROBE_RATE >> 2;
localparam int CROWD_OFFSETS = 8;
localparam int CROWD_LEAD_EDGES = 11;
localparam int CROWD_CODE = 14;

task automatic crowd_start(input int channel, input int offset);
  logic [63:0] beat [0:1];
  logic [15:0] tag;
  logic [31:0] frequency;
  longint count;
  ticket_t ticket;
  bit accepted;
  bit ok;
  int group;
  group = channel / GROUP_CHANNELS;
  host_write_checked(ADDR_STOP_CMD, 32'(channel), "crowding stop");
  channel_taken(channel);
  host_write_checked(ADDR_CODE_ADDR, {22'd0, 2'((group + 1) % GROUPS), 8'(16 * CROWD_CODE + channel % 16)}, "crowding code address");
  host_write_checked(ADDR_CODE_DATA_LO, random_word(), "crowding code word");

  // the hand-off starts one core_clk cycle after an s_axi_aclk edge for odd offsets
  count = stream_index();
  tag = 16'(count - 16);
  frequency = PROBE_FREQUENCY + (32'(channel) << 20);
  beat[0] = handoff_first_beat(channel, PROBE_CODE, tag, PROBE_CODE_PHASE);
  beat[1] = handoff_second_beat(CROWD_RATE, frequency);
  @(posedge s_axi_aclk);
  repeat (offset % 2) @(posedge core_clk);
  for (int index = 0; index < 2; index++) begin
    #(link_delay);
    acq_data = beat[index];
    acq_valid = 1'b1;
    @(posedge core_clk);
    if (acq_ready !== 1'b1)
      fail($sformatf("crowding: hand-off beat %0d to channel %0d met acq_ready %b", index, channel, acq_ready));
  end
  #(link_delay);
  acq_valid = 1'b0;
  acq_data = {random_word(), random_word()};
  channel_taken(channel);

  // the code write, presented just after an s_axi_aclk edge
  repeat (CROWD_LEAD_EDGES + offset / 2) @(posedge s_axi_aclk);
  #(host_delay);
  host_write_issue(ADDR_CODE_DATA_HI, random_word(), 1'b1, ticket, accepted);
  if (accepted)
    host_write_wait(ticket, ADDR_CODE_DATA_HI, ok);
  if (!accepted || !ok)
    fail($sformatf("crowding: code write after the start of channel %0d did not complete", channel));
  start_probe_prediction(channel, count - 12, stream_index(), tag, PROBE_CODE_PHASE, frequency, CROWD_RATE);
endtask

task automatic write_crowding();
  bit done;
  real give_up;
  write_probe_code();
  for (int channel = 0; channel < CHANNELS; channel++)
    crowd_start(channel, channel % CROWD_OFFSETS);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    fence_channel(channel);
    polled[channel] = 1'b1;
  end

  // one record of every channel shows that its go arrived
  poll_gap_ns = 4000.0;
  polling = 1'b1;
  give_up = $realtime + 2.0 * samp_half * 10000.0;
  do begin
    wait_ns(4000.0);
    done = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (probe_records[channel] < 1)
        done = 1'b0;
  end while (!done && $realtime < give_up);
  stop_polling();
  for (int channel = 0; channel < CHANNELS; channel++)
    if (probe_records[channel] < 1)
      fail($sformatf("channel %0d gave no record after its start among crowded channel writes", channel));
  host_expect(ADDR_OVERRUN, 32'd0, 32'hFFFF_FFFF, "OVERRUN after the crowded starts");
  note($sformatf("%0d starts among crowded channel writes, each channel gave a record", CHANNELS));
endtask
