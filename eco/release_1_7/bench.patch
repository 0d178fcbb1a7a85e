--- a/tb/madoc_trk_tb.sv
+++ b/tb/madoc_trk_tb.sv
@@ -151,6 +151,7 @@
   `include "strong_rewrite.svh"
   `include "strong_take.svh"
   `include "strong_restart.svh"
+  `include "strong_restart_late.svh"
   `include "release_checks.svh"
 
   // runs that drive the bank themselves, without a case
@@ -172,6 +173,8 @@
       return (START_STEP_SAMPLES + TAKE_PERIOD * (TAKE_PERIODS + 1)) * 2.0 * samp_half;
     if (name == "strong_restart")
       return (START_STEP_SAMPLES + RESTART_PERIOD * (RESTART_PERIODS + 1)) * 2.0 * samp_half;
+    if (name == "strong_restart_late")
+      return (START_STEP_SAMPLES + LATE_PERIOD * (LATE_PERIODS + 1)) * 2.0 * samp_half;
     return 0.0;
   endfunction
 
@@ -179,7 +182,7 @@
     if (test_name == "release_1_5")
       return check_length("event_replace") + check_length("gain_moment") + check_length("stop_burst")
              + check_length("scan_assertions") + check_length("strong_take") + check_length("strong_restart")
-             + 6 * CHECK_GAP_NS;
+             + check_length("strong_restart_late") + 7 * CHECK_GAP_NS;
     return check_length(test_name);
   endfunction
 
@@ -204,6 +207,8 @@
       check_take_record(channel, record);
     else if (name == "strong_restart")
       check_restart_record(channel, record);
+    else if (name == "strong_restart_late")
+      check_late_record(channel, record);
     else
       fail($sformatf("run %s has no rule for the record of channel %0d", test_name, channel));
   endfunction
--- a/tb/release_checks.svh
+++ b/tb/release_checks.svh
@@ -1,4 +1,4 @@
-// checks of releases 1.5 and 1.6 in one run
+// checks of releases 1.5 to 1.7 in one run
 // The case goes first, since its samples and records are loaded at the start.
 localparam real CHECK_GAP_NS = 20000.0;
 
@@ -83,4 +83,9 @@
   begin_check("strong_restart");
   strong_restart();
   end_check();
+
+  fresh_bank();
+  begin_check("strong_restart_late");
+  strong_restart_late();
+  end_check();
 endtask
--- a/tb/strong_restart.svh
+++ b/tb/strong_restart.svh
@@ -1,28 +1,29 @@
 // STRONG written while a service starts again
-// The served channel runs at a code period of 2,046 samples and the first strong channel at a
+// The served channel runs at a code period of 4,092 samples and the first strong channel at a
 // third of it, its epochs 100 samples before each served epoch E, so a service chooses the record
-// of E - 100 while E + 582 is known. The second strong channel runs but reaches no epoch before
+// of E - 100 while E + 1264 is known. The second strong channel runs but reaches no epoch before
 // the check ends, so an event waits while that channel is enabled. In each period the host clears
 // the second enable, naming the first strong channel in its place, just before the epoch
-// E + 1264 of the first strong channel becomes known. The service then starts about 20 cycles
+// E + 2628 of the first strong channel becomes known. The service then starts about 20 cycles
 // before that event, which announces the bank of its chosen record, so it starts again. A second
 // write, timed from the acceptance of the first and four cycles later in each period, enables the
-// second strong channel again, and the sweep crosses the restart. Where that write meets the
-// service, the restart may read either value of STRONG. Both are legal and give the same flags:
-// the first strong channel applies and is never late, and the second, which has no known epoch,
-// contributes nothing. A third write clears the second enable again, so that an event that the
+// second strong channel again, and the sweep crosses the restart. A service that starts again
+// keeps the STRONG of its start, so the first strong channel applies and is never late, and the
+// second, which has no known epoch, contributes nothing. Where the second write meets the start
+// itself, the service either starts under it and waits, or keeps the value before it, and both
+// give the same flags. A third write clears the second enable again, so that an event that the
 // second write holds is served.
 localparam int RESTART_SERVED = 9;
 localparam int RESTART_STRONG = 2;
 localparam int RESTART_FRESH = 23;
-localparam logic [31:0] RESTART_RATE = 32'h0020_0000;
-localparam logic [31:0] RESTART_STRONG_RATE = 32'h0060_0000;
-localparam logic [31:0] RESTART_FRESH_RATE = 32'h0002_0000;
-localparam int RESTART_PERIOD = 2046;
-localparam int RESTART_STRONG_PERIOD = 682;
+localparam logic [31:0] RESTART_RATE = 32'h0010_0000;
+localparam logic [31:0] RESTART_STRONG_RATE = 32'h0030_0000;
+localparam logic [31:0] RESTART_FRESH_RATE = 32'h0001_0000;
+localparam int RESTART_PERIOD = 4092;
+localparam int RESTART_STRONG_PERIOD = 1364;
 localparam int RESTART_FIRST_WINDOW = 300;
 localparam int RESTART_STRONG_LAG = 100;
-localparam int RESTART_FRESH_WINDOW = 30000;
+localparam int RESTART_FRESH_WINDOW = 60000;
 localparam int RESTART_PERIODS = 10;
 localparam int RESTART_RELEASE_LEAD = 8;
 localparam int RESTART_FIRST_GAP = 36;
@@ -35,7 +36,7 @@
 longint restart_first_epoch;
 
 function automatic string restart_rule();
-  return "a strong channel contributes the record of one of its known epochs, and a service that starts again reads STRONG and the known epochs of that moment";
+  return "a strong channel contributes the record of one of its known epochs, and a service that starts again keeps the STRONG of its start, with the gains and the known epochs of that moment";
 endfunction
 
 function automatic longint restart_epoch(int period);
--- a/tb/strong_restart_late.svh
+++ b/tb/strong_restart_late.svh
@@ -0,0 +1,171 @@
+// STRONG written between the start of a service and its restart
+// The served channel runs at a code period of 4,092 samples and the first strong channel at a
+// third of it, its epochs 100 samples before each served epoch E. While STRONG also enables the
+// waiting channel, which runs but reaches no epoch in the check, the event of E waits. Just before
+// the first strong channel's epoch E + 2628 becomes known, the host names the first strong channel
+// in the second entry without its enable, so the event is ready. The service chooses the record of
+// E - 100, whose bank the epoch E + 2628 rewrites, so it starts again some 45 cycles later. A
+// second write enables the swept channel in the second entry. It lands 12 cycles later in each
+// trial, so the trials cross the start and the restart. The swept channel runs at four served
+// periods, and its latest known epoch e1 lies at least 2,900 samples before E, so the limit
+// 2E - e1 + 256 lies after the third write, and so does its next epoch. A service that starts
+// under the second write waits, and one that starts before it keeps the STRONG of its start when
+// it starts again, so the first strong channel applies, never late, and the swept channel never
+// applies. The third write clears the swept channel's enable, so a held event is served. In every
+// fourth period an epoch of the swept channel at or after E is known by then, so a service could
+// legally apply it, and those periods have no second write.
+localparam int LATE_SERVED = 19;
+localparam int LATE_STRONG = 14;
+localparam int LATE_SWEPT = 2;
+localparam int LATE_WAITING = 13;
+localparam logic [31:0] LATE_RATE = 32'h0010_0000;
+localparam logic [31:0] LATE_STRONG_RATE = 32'h0030_0000;
+localparam logic [31:0] LATE_SWEPT_RATE = 32'h0004_0000;
+localparam logic [31:0] LATE_WAITING_RATE = 32'h0000_4000;
+localparam int LATE_PERIOD = 4092;
+localparam int LATE_STRONG_PERIOD = 1364;
+localparam int LATE_SWEPT_PERIOD = 16368;
+localparam int LATE_FIRST_WINDOW = 3300;
+localparam int LATE_STRONG_LAG = 100;
+localparam int LATE_SWEPT_LEAD = 3000;
+localparam int LATE_WAITING_WINDOW = 250000;
+localparam int LATE_PERIODS = 14;
+localparam int LATE_RELEASE_LEAD = 8;
+localparam int LATE_FIRST_GAP = 0;
+localparam int LATE_GAP_STEP = 12;
+localparam int LATE_SETTLE_CYCLES = 100;
+// least distance from E to the swept channel's epochs on either side
+localparam int LATE_SWEPT_MARGIN = 2900;
+// waiting channel enabled, first strong channel alone, and the swept channel enabled
+localparam logic [31:0] LATE_HOLD = 32'h0000_8080 | (LATE_WAITING << 8) | LATE_STRONG;
+localparam logic [31:0] LATE_RELEASE = 32'h0000_0080 | (LATE_STRONG << 8) | LATE_STRONG;
+localparam logic [31:0] LATE_SWEEP = 32'h0000_8080 | (LATE_SWEPT << 8) | LATE_STRONG;
+
+longint late_first_epoch;
+int late_trials = 0;
+int late_skipped = 0;
+
+function automatic string late_rule();
+  return "an event waits while an enabled strong channel that runs has no known epoch at or after E until the limit 2E - e1 + 256, and a service that starts again keeps the STRONG of its start";
+endfunction
+
+function automatic longint late_epoch(int period);
+  return late_first_epoch + longint'(LATE_PERIOD) * period;
+endfunction
+
+// latest epoch of the swept channel at or before E
+function automatic longint late_swept_epoch(longint epoch);
+  return epoch - (epoch - late_first_epoch + LATE_SWEPT_LEAD) % LATE_SWEPT_PERIOD;
+endfunction
+
+function automatic bit late_usable(int period);
+  longint epoch;
+  longint swept;
+  epoch = late_epoch(period);
+  swept = late_swept_epoch(epoch);
+  return epoch - swept >= LATE_SWEPT_MARGIN && swept + LATE_SWEPT_PERIOD - epoch >= LATE_SWEPT_MARGIN;
+endfunction
+
+function automatic void check_late_record(int channel, logic [159:0] record);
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
+  if (count >= LATE_PERIODS)
+    return;
+  flags = record[101:98];
+
+  if (record[159:128] !== epoch[31:0] || record[127:112] !== 16'(count) || record[111:102] !== 10'd0
+      || record[97:96] !== probe_generation[channel] || record[95:64] !== probe_frequency[channel]
+      || record[63:32] !== probe_rate[channel])
+    fail($sformatf("channel %0d record %s, expected %08h %04hxxx%01h %08h %08h with zero gains", channel,
+                   record_text(record), epoch[31:0], count[15:0], probe_generation[channel], probe_frequency[channel],
+                   probe_rate[channel]));
+  else if (flags[3] !== 1'b0 || flags[1] !== 1'b0)
+    fail($sformatf("channel %0d epoch %0d record %s: word 1 flags %04b apply the swept channel %0d, whose latest epoch %0d lies before E, released near T = %0d, before the limit 2E - e1 + 256 = %0d (%s)",
+                   channel, epoch, record_text(record), flags, LATE_SWEPT, late_swept_epoch(epoch),
+                   epoch - LATE_STRONG_LAG + 2 * LATE_STRONG_PERIOD, 2 * epoch - late_swept_epoch(epoch) + 256, late_rule()));
+  else if (flags !== 4'b0100)
+    fail($sformatf("channel %0d epoch %0d record %s: word 1 flags %04b, where the first strong channel applies and is never late (%s)",
+                   channel, epoch, record_text(record), flags, late_rule()));
+endfunction
+
+task automatic late_period(input int period);
+  longint epoch;
+  longint accepted_cycle;
+  longint sweep_cycle;
+  int gap;
+  epoch = late_epoch(period);
+  wait_for_index(epoch - LATE_STRONG_LAG + 2 * LATE_STRONG_PERIOD - LATE_RELEASE_LEAD);
+  restart_write(LATE_RELEASE, accepted_cycle);
+  if (late_usable(period)) begin
+    gap = LATE_FIRST_GAP + LATE_GAP_STEP * late_trials;
+    wait_core_cycles(gap - int'(core_cycle - accepted_cycle));
+    restart_write(LATE_SWEEP, sweep_cycle);
+    late_trials++;
+    wait_core_cycles(LATE_SETTLE_CYCLES);
+    host_write_checked(ADDR_STRONG, LATE_RELEASE, "STRONG after the sweep");
+  end else begin
+    late_skipped++;
+  end
+
+  if (period < LATE_PERIODS - 1) begin
+    wait_for_index(epoch + LATE_PERIOD - 300);
+    host_write_checked(ADDR_STRONG, LATE_HOLD, "STRONG that holds the events");
+  end
+endtask
+
+task automatic strong_restart_late();
+  longint count;
+  logic [15:0] tag;
+  int channels [$];
+  own_records = 1'b1;
+  write_probe_code();
+  channels.push_back(LATE_SERVED);
+  channels.push_back(LATE_STRONG);
+  channels.push_back(LATE_SWEPT);
+  clear_coefficients(channels);
+  host_write_checked(ADDR_STRONG, LATE_HOLD, "STRONG that holds the events");
+
+  count = stream_index();
+  tag = 16'(count - 16);
+  late_first_epoch = count - 16 + START_STEP_SAMPLES + LATE_FIRST_WINDOW - 1;
+  start_channel(LATE_WAITING, tag, first_window_phase(LATE_WAITING_RATE, LATE_WAITING_WINDOW), LATE_WAITING_RATE,
+                PROBE_FREQUENCY);
+  probe_active[LATE_WAITING] = 1'b0;
+  start_channel(LATE_SWEPT, tag, first_window_phase(LATE_SWEPT_RATE, LATE_FIRST_WINDOW - LATE_SWEPT_LEAD),
+                LATE_SWEPT_RATE, PROBE_FREQUENCY);
+  probe_active[LATE_SWEPT] = 1'b0;
+  start_channel(LATE_STRONG, tag, first_window_phase(LATE_STRONG_RATE, LATE_FIRST_WINDOW - LATE_STRONG_LAG),
+                LATE_STRONG_RATE, PROBE_FREQUENCY);
+  probe_active[LATE_STRONG] = 1'b0;
+  start_channel(LATE_SERVED, tag, first_window_phase(LATE_RATE, LATE_FIRST_WINDOW), LATE_RATE,
+                PROBE_FREQUENCY + (32'(LATE_SERVED) << 20));
+  if (probe_next_index[LATE_SERVED] + LATE_FIRST_WINDOW - 1 != late_first_epoch)
+    fail($sformatf("bench: channel %0d starts at sample %0d, not with the strong channels", LATE_SERVED,
+                   probe_next_index[LATE_SERVED]));
+  probe_active[LATE_SERVED] = 1'b0;
+  arm_quietly(LATE_SERVED);
+  polled[LATE_SERVED] = 1'b1;
+  poll_gap_ns = 3000.0;
+  polling = 1'b1;
+
+  for (int period = 0; period < LATE_PERIODS; period++)
+    late_period(period);
+  wait_for_index(late_epoch(LATE_PERIODS - 1) + LATE_PERIOD - 300);
+  stop_polling();
+  final_sweep();
+
+  note($sformatf("%0d trials, the swept channel enabled %0d to %0d cycles after the release; %0d periods without it",
+                 late_trials, LATE_FIRST_GAP, LATE_FIRST_GAP + LATE_GAP_STEP * (late_trials - 1), late_skipped));
+  if (probe_records[LATE_SERVED] < LATE_PERIODS)
+    fail($sformatf("channel %0d gave %0d records, expected %0d", LATE_SERVED, probe_records[LATE_SERVED], LATE_PERIODS));
+endtask
