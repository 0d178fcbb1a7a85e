--- a/tb/madoc_trk_tb.sv
+++ b/tb/madoc_trk_tb.sv
@@ -149,6 +149,8 @@
   `include "stop_burst.svh"
   `include "scan_assertions.svh"
   `include "strong_rewrite.svh"
+  `include "strong_take.svh"
+  `include "strong_restart.svh"
   `include "release_checks.svh"
 
   // runs that drive the bank themselves, without a case
@@ -166,13 +168,18 @@
       return BURST_ROUNDS * BURST_ROUND_SAMPLES * 2.0 * samp_half;
     if (name == "scan_assertions")
       return 3 * (SCAN_EPISODE_SAMPLES * 2.0 * samp_half + (5000 + SCAN_ZERO_PULSES) * 2.0 * SCAN_HALF_NS);
+    if (name == "strong_take")
+      return (START_STEP_SAMPLES + TAKE_PERIOD * (TAKE_PERIODS + 1)) * 2.0 * samp_half;
+    if (name == "strong_restart")
+      return (START_STEP_SAMPLES + RESTART_PERIOD * (RESTART_PERIODS + 1)) * 2.0 * samp_half;
     return 0.0;
   endfunction
 
   function automatic real directed_length();
     if (test_name == "release_1_5")
       return check_length("event_replace") + check_length("gain_moment") + check_length("stop_burst")
-             + check_length("scan_assertions") + 4 * CHECK_GAP_NS;
+             + check_length("scan_assertions") + check_length("strong_take") + check_length("strong_restart")
+             + 6 * CHECK_GAP_NS;
     return check_length(test_name);
   endfunction
 
@@ -193,6 +200,10 @@
       check_moment_record(channel, record);
     else if (name == "stop_burst")
       check_burst_record(channel, record);
+    else if (name == "strong_take")
+      check_take_record(channel, record);
+    else if (name == "strong_restart")
+      check_restart_record(channel, record);
     else
       fail($sformatf("run %s has no rule for the record of channel %0d", test_name, channel));
   endfunction
--- a/tb/release_checks.svh
+++ b/tb/release_checks.svh
@@ -1,4 +1,4 @@
-// checks of release 1.5 in one run
+// checks of releases 1.5 and 1.6 in one run
 // The case goes first, since its samples and records are loaded at the start.
 localparam real CHECK_GAP_NS = 20000.0;
 
@@ -73,4 +73,14 @@
   begin_check("scan_assertions");
   scan_assertions();
   end_check();
+
+  fresh_bank();
+  begin_check("strong_take");
+  strong_take();
+  end_check();
+
+  fresh_bank();
+  begin_check("strong_restart");
+  strong_restart();
+  end_check();
 endtask
--- a/tb/strong_take.svh
+++ b/tb/strong_take.svh
@@ -0,0 +1,194 @@
+// STRONG written just after a service is taken
+// Twelve served channels and a strong channel run at a code period of 2,046 samples, the strong
+// channel's epochs 999 samples after theirs, so every served event of epoch E waits for the
+// strong epoch E + 999, which becomes known well before the limit 2E - e1 + 256 = E + 1303. In
+// every period after the first the host turns the strong channel's enable off and on again up to
+// six times while the events wait. While the enable is off the waiting events are ready, and the
+// first is taken a fixed number of cycles after the write lands, an odd number against
+// s_axi_aclk, so only the second take can meet the next write. The write that turns the enable on
+// again lands two cycles later in each turn, across the cycles of that second take. A service
+// that starts under the enable cannot start before the strong epoch E + 999 is known, so it
+// applies that record and is not late, and one that starts under the other value applies no
+// strong channel. Either outcome is legal where a service meets the turns. Periods take the
+// strong channel in the second and the first slot in turn.
+localparam int TAKE_STRONG = 2 * GROUP_CHANNELS + 4;
+localparam int TAKE_CHANNELS [0:11] = '{1, 3, 4, 6, 8, 11, 13, 15, 18, 19, 21, 22};
+localparam logic [31:0] TAKE_RATE = 32'h0020_0000;
+localparam int TAKE_PERIOD = 2046;
+localparam int TAKE_FIRST_WINDOW = 300;
+localparam int TAKE_STRONG_LEAD = 999;
+localparam int TAKE_PERIODS = 5;
+localparam int TAKE_TURNS = 6;
+localparam int TAKE_FIRST_GAP = 106;
+localparam int TAKE_GAP_STEP = 2;
+localparam int TAKE_GAP_STEPS = 11;
+localparam int TAKE_SETTLE_CYCLES = 150;
+// STRONG with and without the enable, by slot
+localparam logic [31:0] TAKE_ENABLED [0:1] = '{32'h0000_0090, 32'h0000_9000};
+localparam logic [31:0] TAKE_DISABLED [0:1] = '{32'h0000_3013, 32'h0000_1330};
+
+longint take_first_epoch;
+int take_turns = 0;
+int take_plain [0:TAKE_PERIODS-1] = '{default: 0};
+int take_applied [0:TAKE_PERIODS-1] = '{default: 0};
+
+function automatic string take_rule();
+  return "STRONG, the gains and the bank in use are read when a service starts, and an event waits while an enabled strong channel that runs has no known epoch at or after E";
+endfunction
+
+function automatic int take_slot(int period);
+  return period == 0 ? 1 : period % 2;
+endfunction
+
+function automatic string take_slot_name(int slot);
+  return slot == 0 ? "first" : "second";
+endfunction
+
+// served epoch of a period
+function automatic longint take_epoch(int period);
+  return take_first_epoch + longint'(TAKE_PERIOD) * period;
+endfunction
+
+function automatic void check_take_record(int channel, logic [159:0] record);
+  longint epoch;
+  longint count;
+  longint now;
+  longint strong_epoch;
+  longint limit;
+  logic [3:0] flags;
+  logic [3:0] applied;
+  int slot;
+  count = record[127:112];
+  if (count != probe_count[channel]) begin
+    fail($sformatf("channel %0d record %s has epoch count %0d, expected %0d, so the bench missed a record", channel,
+                   record_text(record), count, probe_count[channel]));
+    probe_count[channel] = count;
+  end
+  epoch = probe_advance(channel);
+  probe_count[channel]++;
+  probe_records[channel]++;
+  if (count >= TAKE_PERIODS)
+    return;
+  now = stream_index();
+  slot = take_slot(count);
+  applied = slot == 0 ? 4'b0100 : 4'b1000;
+  strong_epoch = take_epoch(count) + TAKE_STRONG_LEAD;
+  limit = count == 0 ? -1 : 2 * take_epoch(count) - (strong_epoch - TAKE_PERIOD) + 256;
+  flags = record[101:98];
+
+  if (record[159:128] !== epoch[31:0] || record[127:112] !== 16'(count) || record[111:102] !== 10'd0
+      || record[97:96] !== probe_generation[channel] || record[95:64] !== probe_frequency[channel]
+      || record[63:32] !== probe_rate[channel]) begin
+    fail($sformatf("channel %0d record %s, expected %08h %04hxxx%01h %08h %08h with zero gains", channel,
+                   record_text(record), epoch[31:0], count[15:0], probe_generation[channel], probe_frequency[channel],
+                   probe_rate[channel]));
+    return;
+  end
+  if (flags[1:0] != 2'b00)
+    fail($sformatf("channel %0d epoch %0d record %s: the %s strong channel is late, read at T = %0d, where its epoch %0d at or after E becomes known before %s (%s)",
+                   channel, epoch, record_text(record), take_slot_name(flags[1] ? 1 : 0), now, strong_epoch,
+                   count == 0 ? "any limit" : $sformatf("the limit 2E - e1 + 256 = %0d", limit), take_rule()));
+  else if (flags != 4'b0000 && flags != applied)
+    fail($sformatf("channel %0d epoch %0d record %s: word 1 flags %04b, where only the %s strong channel can apply, and never late (%s)",
+                   channel, epoch, record_text(record), flags, take_slot_name(slot), take_rule()));
+  else if (flags == applied && now < strong_epoch)
+    fail($sformatf("channel %0d epoch %0d record %s applies the %s strong channel at T = %0d, before its epoch %0d at or after E (%s)",
+                   channel, epoch, record_text(record), take_slot_name(slot), now, strong_epoch, take_rule()));
+  else if (flags == 4'b0000 && count == 0)
+    fail($sformatf("channel %0d epoch %0d record %s applies no strong channel, though STRONG enabled the %s one throughout (%s)",
+                   channel, epoch, record_text(record), take_slot_name(slot), take_rule()));
+  else if (flags == 4'b0000)
+    take_plain[count]++;
+  else
+    take_applied[count]++;
+endfunction
+
+// the enable turned off and on while the events of one period wait
+// The second write is timed from the acceptance of the first and presented at once, because
+// the random waits of the host port would blur the sweep over the cycles after a take.
+task automatic take_turns_of(input int period);
+  ticket_t ticket;
+  longint epoch;
+  longint accepted_cycle;
+  int gap;
+  int slot;
+  bit accepted;
+  bit ok;
+  epoch = take_epoch(period);
+  slot = take_slot(period);
+  wait_for_index(epoch + 260);
+  for (int turn = 0; turn < TAKE_TURNS && stream_index() < epoch + TAKE_STRONG_LEAD - 100; turn++) begin
+    gap = TAKE_FIRST_GAP + TAKE_GAP_STEP * (take_turns % TAKE_GAP_STEPS);
+    host_write_issue(ADDR_STRONG, TAKE_DISABLED[slot], 1'b0, ticket, accepted);
+    accepted_cycle = core_cycle;
+    ok = 1'b0;
+    if (accepted)
+      host_write_wait(ticket, ADDR_STRONG, ok);
+    if (!ok)
+      fail("write of STRONG without the enable did not complete");
+    wait_core_cycles(gap - int'(core_cycle - accepted_cycle));
+    prompt_write(ADDR_STRONG, TAKE_ENABLED[slot], 1'b1, ok);
+    if (!ok)
+      fail("write of STRONG with the enable did not complete");
+    wait_core_cycles(TAKE_SETTLE_CYCLES);
+    take_turns++;
+  end
+endtask
+
+task automatic strong_take();
+  longint count;
+  logic [15:0] tag;
+  int channel;
+  string counts;
+  int channels [$];
+  own_records = 1'b1;
+  write_probe_code();
+  foreach (TAKE_CHANNELS[index])
+    channels.push_back(TAKE_CHANNELS[index]);
+  clear_coefficients(channels);
+  host_write_checked(ADDR_STRONG, TAKE_ENABLED[take_slot(0)], "STRONG of the first period");
+
+  count = stream_index();
+  tag = 16'(count - 16);
+  take_first_epoch = count - 16 + START_STEP_SAMPLES + TAKE_FIRST_WINDOW - 1;
+  start_channel(TAKE_STRONG, tag, first_window_phase(TAKE_RATE, TAKE_FIRST_WINDOW + TAKE_STRONG_LEAD), TAKE_RATE,
+                PROBE_FREQUENCY);
+  probe_active[TAKE_STRONG] = 1'b0;
+  foreach (TAKE_CHANNELS[index]) begin
+    channel = TAKE_CHANNELS[index];
+    start_channel(channel, tag, first_window_phase(TAKE_RATE, TAKE_FIRST_WINDOW), TAKE_RATE,
+                  PROBE_FREQUENCY + (32'(channel) << 20));
+    if (probe_next_index[channel] + TAKE_FIRST_WINDOW - 1 != take_first_epoch)
+      fail($sformatf("bench: channel %0d starts at sample %0d, not with the others", channel, probe_next_index[channel]));
+    probe_active[channel] = 1'b0;
+    arm_quietly(channel);
+  end
+  for (int number = 0; number < CHANNELS; number++)
+    polled[number] = armed[number];
+  poll_gap_ns = 3000.0;
+  polling = 1'b1;
+
+  for (int period = 1; period < TAKE_PERIODS; period++) begin
+    if (take_slot(period) != take_slot(period - 1)) begin
+      wait_for_index(take_epoch(period) - 300);
+      host_write_checked(ADDR_STRONG, TAKE_ENABLED[take_slot(period)], "STRONG of a period");
+    end
+    take_turns_of(period);
+  end
+  wait_for_index(take_epoch(TAKE_PERIODS - 1) + TAKE_PERIOD - 300);
+  stop_polling();
+  final_sweep();
+
+  counts = "";
+  for (int period = 0; period < TAKE_PERIODS; period++)
+    counts = {counts, $sformatf(" %0d:%0d", take_plain[period], take_applied[period])};
+  note($sformatf("%0d turns of the enable; records without and with the strong channel by period:%s", take_turns, counts));
+  foreach (TAKE_CHANNELS[index])
+    if (probe_records[TAKE_CHANNELS[index]] < TAKE_PERIODS)
+      fail($sformatf("channel %0d gave %0d records, expected %0d", TAKE_CHANNELS[index],
+                     probe_records[TAKE_CHANNELS[index]], TAKE_PERIODS));
+  for (int period = 1; period < TAKE_PERIODS; period++)
+    if (take_plain[period] == 0)
+      fail($sformatf("no record of period %0d was served while the enable was off, so the turns did not reach the services",
+                     period));
+endtask
--- a/tb/strong_restart.svh
+++ b/tb/strong_restart.svh
@@ -0,0 +1,151 @@
+// STRONG written while a service starts again
+// The served channel runs at a code period of 2,046 samples and the first strong channel at a
+// third of it, its epochs 100 samples before each served epoch E, so a service chooses the record
+// of E - 100 while E + 582 is known. The second strong channel runs but reaches no epoch before
+// the check ends, so an event waits while that channel is enabled. In each period the host clears
+// the second enable, naming the first strong channel in its place, just before the epoch
+// E + 1264 of the first strong channel becomes known. The service then starts about 20 cycles
+// before that event, which announces the bank of its chosen record, so it starts again. A second
+// write, timed from the acceptance of the first and four cycles later in each period, enables the
+// second strong channel again, and the sweep crosses the restart. Where that write meets the
+// service, the restart may read either value of STRONG. Both are legal and give the same flags:
+// the first strong channel applies and is never late, and the second, which has no known epoch,
+// contributes nothing. A third write clears the second enable again, so that an event that the
+// second write holds is served.
+localparam int RESTART_SERVED = 9;
+localparam int RESTART_STRONG = 2;
+localparam int RESTART_FRESH = 23;
+localparam logic [31:0] RESTART_RATE = 32'h0020_0000;
+localparam logic [31:0] RESTART_STRONG_RATE = 32'h0060_0000;
+localparam logic [31:0] RESTART_FRESH_RATE = 32'h0002_0000;
+localparam int RESTART_PERIOD = 2046;
+localparam int RESTART_STRONG_PERIOD = 682;
+localparam int RESTART_FIRST_WINDOW = 300;
+localparam int RESTART_STRONG_LAG = 100;
+localparam int RESTART_FRESH_WINDOW = 30000;
+localparam int RESTART_PERIODS = 10;
+localparam int RESTART_RELEASE_LEAD = 8;
+localparam int RESTART_FIRST_GAP = 36;
+localparam int RESTART_GAP_STEP = 4;
+localparam int RESTART_SETTLE_CYCLES = 150;
+// both enabled, and the second cleared with the first strong channel in its place
+localparam logic [31:0] RESTART_HOLD = 32'h0000_8080 | (RESTART_FRESH << 8) | RESTART_STRONG;
+localparam logic [31:0] RESTART_RELEASE = 32'h0000_0080 | (RESTART_STRONG << 8) | RESTART_STRONG;
+
+longint restart_first_epoch;
+
+function automatic string restart_rule();
+  return "a strong channel contributes the record of one of its known epochs, and a service that starts again reads STRONG and the known epochs of that moment";
+endfunction
+
+function automatic longint restart_epoch(int period);
+  return restart_first_epoch + longint'(RESTART_PERIOD) * period;
+endfunction
+
+function automatic void check_restart_record(int channel, logic [159:0] record);
+  longint epoch;
+  longint count;
+  logic [3:0] flags;
+  count = record[127:112];
+  if (count != probe_count[channel]) begin
+    fail($sformatf("channel %0d record %s has epoch count %0d, expected %0d, so the bench missed a record", channel,
+                   record_text(record), count, probe_count[channel]));
+    probe_count[channel] = count;
+  end
+  epoch = probe_advance(channel);
+  probe_count[channel]++;
+  probe_records[channel]++;
+  if (count >= RESTART_PERIODS)
+    return;
+  flags = record[101:98];
+
+  if (flags[3] !== 1'b0)
+    fail($sformatf("channel %0d epoch %0d record %s applies the second strong channel %0d, which has no known epoch (%s)",
+                   channel, epoch, record_text(record), RESTART_FRESH, restart_rule()));
+  else if (record[159:128] !== epoch[31:0] || record[127:112] !== 16'(count) || record[111:102] !== 10'd0
+           || record[97:96] !== probe_generation[channel] || record[95:64] !== probe_frequency[channel]
+           || record[63:32] !== probe_rate[channel])
+    fail($sformatf("channel %0d record %s, expected %08h %04hxxx%01h %08h %08h with zero gains", channel,
+                   record_text(record), epoch[31:0], count[15:0], probe_generation[channel], probe_frequency[channel],
+                   probe_rate[channel]));
+  else if (flags !== 4'b0100)
+    fail($sformatf("channel %0d epoch %0d record %s: word 1 flags %04b, where the first strong channel applies and is never late (%s)",
+                   channel, epoch, record_text(record), flags, restart_rule()));
+endfunction
+
+// presented just after an s_axi_aclk edge, so that the sweep moves by whole cycles
+task automatic restart_write(input logic [31:0] value, output longint accepted_cycle);
+  ticket_t ticket;
+  bit accepted;
+  bit ok;
+  @(posedge s_axi_aclk);
+  #(host_delay);
+  host_write_issue(ADDR_STRONG, value, 1'b1, ticket, accepted);
+  accepted_cycle = core_cycle;
+  ok = 1'b0;
+  if (accepted)
+    host_write_wait(ticket, ADDR_STRONG, ok);
+  if (!ok)
+    fail($sformatf("write of STRONG %08h did not complete", value));
+endtask
+
+task automatic restart_period(input int period);
+  longint epoch;
+  longint accepted_cycle;
+  longint hold_cycle;
+  int gap;
+  epoch = restart_epoch(period);
+  gap = RESTART_FIRST_GAP + RESTART_GAP_STEP * period;
+  wait_for_index(epoch - RESTART_STRONG_LAG + 2 * RESTART_STRONG_PERIOD - RESTART_RELEASE_LEAD);
+  restart_write(RESTART_RELEASE, accepted_cycle);
+  wait_core_cycles(gap - int'(core_cycle - accepted_cycle));
+  restart_write(RESTART_HOLD, hold_cycle);
+
+  wait_core_cycles(RESTART_SETTLE_CYCLES);
+  host_write_checked(ADDR_STRONG, RESTART_RELEASE, "STRONG after the sweep");
+  if (period < RESTART_PERIODS - 1) begin
+    wait_for_index(epoch + RESTART_PERIOD - 300);
+    host_write_checked(ADDR_STRONG, RESTART_HOLD, "STRONG that holds the events");
+  end
+endtask
+
+task automatic strong_restart();
+  longint count;
+  logic [15:0] tag;
+  int channels [$];
+  own_records = 1'b1;
+  write_probe_code();
+  channels.push_back(RESTART_SERVED);
+  clear_coefficients(channels);
+  host_write_checked(ADDR_STRONG, RESTART_HOLD, "STRONG that holds the events");
+
+  count = stream_index();
+  tag = 16'(count - 16);
+  restart_first_epoch = count - 16 + START_STEP_SAMPLES + RESTART_FIRST_WINDOW - 1;
+  start_channel(RESTART_FRESH, tag, first_window_phase(RESTART_FRESH_RATE, RESTART_FRESH_WINDOW), RESTART_FRESH_RATE,
+                PROBE_FREQUENCY);
+  probe_active[RESTART_FRESH] = 1'b0;
+  start_channel(RESTART_STRONG, tag, first_window_phase(RESTART_STRONG_RATE, RESTART_FIRST_WINDOW - RESTART_STRONG_LAG),
+                RESTART_STRONG_RATE, PROBE_FREQUENCY);
+  probe_active[RESTART_STRONG] = 1'b0;
+  start_channel(RESTART_SERVED, tag, first_window_phase(RESTART_RATE, RESTART_FIRST_WINDOW), RESTART_RATE,
+                PROBE_FREQUENCY + (32'(RESTART_SERVED) << 20));
+  if (probe_next_index[RESTART_SERVED] + RESTART_FIRST_WINDOW - 1 != restart_first_epoch)
+    fail($sformatf("bench: channel %0d starts at sample %0d, not with the strong channels", RESTART_SERVED,
+                   probe_next_index[RESTART_SERVED]));
+  probe_active[RESTART_SERVED] = 1'b0;
+  arm_quietly(RESTART_SERVED);
+  polled[RESTART_SERVED] = 1'b1;
+  poll_gap_ns = 3000.0;
+  polling = 1'b1;
+
+  for (int period = 0; period < RESTART_PERIODS; period++)
+    restart_period(period);
+  wait_for_index(restart_epoch(RESTART_PERIODS - 1) + RESTART_PERIOD - 300);
+  stop_polling();
+  final_sweep();
+
+  if (probe_records[RESTART_SERVED] < RESTART_PERIODS)
+    fail($sformatf("channel %0d gave %0d records, expected %0d", RESTART_SERVED, probe_records[RESTART_SERVED],
+                   RESTART_PERIODS));
+endtask
