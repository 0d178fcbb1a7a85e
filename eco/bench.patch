diff -ruN a/tb/case_runs.svh b/tb/case_runs.svh
--- a/tb/case_runs.svh
+++ b/tb/case_runs.svh
@@ -86,6 +86,22 @@
     if (dump_line[dump_total - 1] === '1)
       fail($sformatf("case %s: dumps.hex has fewer than %0d records", case_folder, dump_total));
   end
+  alternative_total = parameter_word[5];
+  if (alternative_total > ALTERNATIVE_LINES) begin
+    fail($sformatf("case %s: params.hex names %0d other outcomes, more than %0d", case_folder, alternative_total,
+                   ALTERNATIVE_LINES));
+    return;
+  end
+  if (alternative_total > 0) begin
+    if (!has_case_file("alternatives.hex")) begin
+      fail($sformatf("case file %s/alternatives.hex is missing", case_folder));
+      return;
+    end
+    alternative_line[alternative_total - 1] = '1;
+    $readmemh({case_folder, "/alternatives.hex"}, alternative_line);
+    if (alternative_line[alternative_total - 1] === '1)
+      fail($sformatf("case %s: alternatives.hex has fewer than %0d records", case_folder, alternative_total));
+  end
   case_loaded = 1'b1;
   note($sformatf("case %s: %0d samples at %0.1f MHz, %0d expected records, %0d dump records", case_folder, sample_total,
                  1000.0 / (2.0 * samp_half), expected_total, dump_total));
@@ -252,7 +268,7 @@
     opcode = line[159:128];
     if (opcode === 32'd0)
       break;
-    if (opcode !== 32'd1 && opcode !== 32'd2 && opcode !== 32'd3) begin
+    if (opcode !== 32'd1 && opcode !== 32'd2 && opcode !== 32'd3 && opcode !== 32'd4) begin
       fail($sformatf("command %0d has opcode %h, and the list ends without opcode 0", command, opcode));
       break;
     end
@@ -296,6 +312,7 @@
         if (address >= ADDR_MEAS)
           release_record_lock();
       end
+      32'd4: sweep_write(line, command);
       default: ;
     endcase
   end
diff -ruN a/tb/madoc_trk_tb.sv b/tb/madoc_trk_tb.sv
--- a/tb/madoc_trk_tb.sv
+++ b/tb/madoc_trk_tb.sv
@@ -37,6 +37,7 @@
   localparam int COMMAND_LINES = 1 << 14;
   localparam int EXPECTED_LINES = 1 << 14;
   localparam int DUMP_LINES = 1 << 12;
+  localparam int ALTERNATIVE_LINES = 1 << 8;
 
   // clocks and resets
   logic core_clk = 1'b0;
@@ -135,6 +136,7 @@
   `include "port_monitors.svh"
   `include "dump_checker.svh"
   `include "record_checker.svh"
+  `include "strong_sweep.svh"
   `include "case_runs.svh"
   `include "reset_run.svh"
   `include "write_crowding.svh"
@@ -164,6 +166,7 @@
     if ($value$plusargs("period_ns=%f", core_period))
       $display("core_clk period %0.3f ns", core_period);
     void'($value$plusargs("poll_ns=%f", poll_gap_ns));
+    void'($value$plusargs("sweep_first=%d", sweep_first_offset));
 
     if ((test_name != "resets" && test_name != "writes" && test_name != "stop_crowding") || has_case_file("params.hex"))
       load_case();
@@ -190,7 +193,7 @@
 
     if (test_name != "workload" && test_name != "handoff" && test_name != "cancel" && test_name != "host"
         && test_name != "saturation" && test_name != "resets" && test_name != "strong_stop" && test_name != "writes"
-        && test_name != "stop_crowding")
+        && test_name != "stop_crowding" && test_name != "strong_stopped")
       fail($sformatf("unknown test %s", test_name));
     if (error_count == 0) begin
       samp_edge_limit = ((test_name == "resets" || test_name == "writes" || test_name == "stop_crowding") && expected_total == 0)
@@ -224,6 +227,8 @@
         reset_sweep();
       else if (test_name != "saturation" && test_name != "writes" && test_name != "stop_crowding")
         case_report();
+      if (test_name == "strong_stopped")
+        sweep_report();
     end
     finish_run();
   end
diff -ruN a/tb/record_checker.svh b/tb/record_checker.svh
--- a/tb/record_checker.svh
+++ b/tb/record_checker.svh
@@ -5,6 +5,21 @@
 int expected_found = 0;
 bit judge_case_records = 1'b1;
 
+// the other outcome of a service that a swept stop meets, same key as its expected record
+logic [191:0] alternative_line [0:ALTERNATIVE_LINES-1];
+int alternative_total = 0;
+int alternative_outcome [0:ALTERNATIVE_LINES-1] = '{default: 0};
+localparam int SERVICE_FIRST = 1;
+localparam int STOP_FIRST = 2;
+
+function automatic int find_alternative(int channel, logic [1:0] record_generation, logic [15:0] count);
+  for (int index = 0; index < alternative_total; index++)
+    if (alternative_line[index][191:184] == channel && alternative_line[index][183:176] == {6'd0, record_generation}
+        && alternative_line[index][175:160] == count)
+      return index;
+  return -1;
+endfunction
+
 // channel state
 logic [159:0] last_record [0:CHANNELS-1];
 bit armed [0:CHANNELS-1] = '{default: 1'b0};
@@ -114,6 +129,7 @@
   logic [1:0] record_generation;
   logic [15:0] count;
   int index;
+  int other;
   if (record === last_record[channel])
     return;
   previous = last_record[channel];
@@ -148,10 +164,20 @@
     fail($sformatf("unexpected record of channel %0d, generation %0d, epoch count %0d: %s", channel, record_generation, count, record_text(record)));
     return;
   end
-  if (record !== expected_line[index][159:0]) begin
-    fail($sformatf("channel %0d generation %0d epoch count %0d read %s, expected %s", channel, record_generation, count,
-                   record_text(record), record_text(expected_line[index][159:0])));
+  other = find_alternative(channel, record_generation, count);
+  if (other >= 0 && record === alternative_line[other][159:0]) begin
+    alternative_outcome[other] = SERVICE_FIRST;
+  end else if (record !== expected_line[index][159:0]) begin
+    if (other >= 0)
+      fail($sformatf("channel %0d generation %0d epoch count %0d read %s, expected %s or %s", channel, record_generation,
+                     count, record_text(record), record_text(expected_line[index][159:0]),
+                     record_text(alternative_line[other][159:0])));
+    else
+      fail($sformatf("channel %0d generation %0d epoch count %0d read %s, expected %s", channel, record_generation, count,
+                     record_text(record), record_text(expected_line[index][159:0])));
     return;
+  end else if (other >= 0) begin
+    alternative_outcome[other] = STOP_FIRST;
   end
   if (!expected_seen[index]) begin
     expected_seen[index] = 1'b1;
diff -ruN a/tb/strong_sweep.svh b/tb/strong_sweep.svh
--- a/tb/strong_sweep.svh
+++ b/tb/strong_sweep.svh
@@ -0,0 +1,125 @@
+// stops swept across a service start
+// A SWEEP command of a case names a meeting sample c, at which the sample count releases an
+// epoch that waits for a strong channel, and the write stops that strong channel. Round k presents
+// the write at the first core_clk edge at least SWEEP_FIRST_OFFSET + k core_clk periods after the
+// samp_clk edge that takes sample c - 1. Each service that meets a swept stop has two records in
+// the case: the expected one, where the stop is taken first and the strong channel gives nothing,
+// and the one in alternatives.hex, where the service starts first and takes its record. A second
+// channel whose epoch the same sample releases is served after the first one, so a stop that
+// arrives during the first service falls due in the cycle in which the second service does.
+// On release 1.1's RTL the stop came before every service at each offset up to 18 and a service
+// started first at each offset from 33 on, with both outcomes mixed in between, because the first
+// service starts a different number of cycles after the meeting sample from frame to frame.
+localparam int SWEEP_FIRST_OFFSET = 8;
+localparam int SWEEP_LEAD_SAMPLES = 32;
+
+int sweep_first_offset = SWEEP_FIRST_OFFSET;
+int sweep_rounds = 0;
+
+task automatic sweep_write(input logic [191:0] line, input int command);
+  logic [15:0] address;
+  logic [31:0] data;
+  longint meeting;
+  real target;
+  int offset;
+  ticket_t ticket;
+  bit accepted;
+  bit ok;
+  address = line[111:96];
+  data = line[95:64];
+  meeting = line[63:32];
+  offset = sweep_first_offset + sweep_rounds;
+  sweep_rounds++;
+  if (stream_index() > meeting - SWEEP_LEAD_SAMPLES) begin
+    fail($sformatf("command %0d: sample %0d already taken, %0d samples short of its meeting sample %0d", command,
+                   stream_index(), SWEEP_LEAD_SAMPLES, meeting));
+    return;
+  end
+
+  // the sample clock runs without a gap here, so the edge of sample c - 1 lies a whole number
+  // of periods after an earlier one
+  while (stream_index() < meeting - SWEEP_LEAD_SAMPLES) begin
+    @(posedge samp_clk);
+    #0.1;
+  end
+  target = $realtime - 0.1 + SWEEP_LEAD_SAMPLES * 2.0 * samp_half + offset * core_period;
+
+  // dump checks write DUMP_ADDR, and one in progress would hold the swept write back
+  take_dump_lock();
+  wait_until(target);
+  @(posedge core_clk);
+  #(host_delay);
+  host_write_issue(address, data, 1'b1, ticket, accepted);
+  release_dump_lock();
+  ok = 1'b0;
+  if (accepted)
+    host_write_wait(ticket, address, ok);
+  if (!ok) begin
+    fail($sformatf("command %0d: swept write of 0x%08h to 0x%04h did not complete", command, data, address));
+    return;
+  end
+  if (address == ADDR_STOP_CMD && data[5:0] < CHANNELS) begin
+    channel_taken(data[5:0]);
+    fence_channel(data[5:0]);
+  end
+endtask
+
+// every round must be judged for each channel that a swept stop meets, and the sweep must reach
+// rounds in which some service started before the stop and rounds in which the stop came first
+function automatic void sweep_report();
+  string order;
+  string rounds_text;
+  int channel;
+  int rounds;
+  int first;
+  int stops;
+  bit done [0:ALTERNATIVE_LINES-1];
+  bit service_first [0:ALTERNATIVE_LINES-1];
+  for (int index = 0; index < alternative_total; index++) begin
+    done[index] = 1'b0;
+    service_first[index] = 1'b0;
+  end
+  for (int index = 0; index < alternative_total; index++) begin
+    if (done[index])
+      continue;
+    channel = alternative_line[index][191:184];
+    rounds = 0;
+    first = 0;
+    stops = 0;
+    order = "";
+    for (int later = index; later < alternative_total; later++) begin
+      if (alternative_line[later][191:184] != channel)
+        continue;
+      done[later] = 1'b1;
+      if (alternative_outcome[later] == SERVICE_FIRST) begin
+        first++;
+        order = {order, "s"};
+        service_first[rounds] = 1'b1;
+      end else if (alternative_outcome[later] == STOP_FIRST) begin
+        stops++;
+        order = {order, "t"};
+      end else begin
+        fail($sformatf("service of channel %0d epoch count %0d met by a swept write gave no record", channel,
+                       alternative_line[later][175:160]));
+        order = {order, "-"};
+      end
+      rounds++;
+    end
+    if (rounds != sweep_rounds)
+      fail($sformatf("%0d swept writes for %0d services of channel %0d with two outcomes", sweep_rounds, rounds, channel));
+    note($sformatf("swept writes at offsets %0d to %0d cycles, channel %0d: %0d services started first and took the strong record, %0d started after the stop (s first, t after the stop): %s",
+                   sweep_first_offset, sweep_first_offset + sweep_rounds - 1, channel, first, stops, order));
+  end
+  first = 0;
+  rounds_text = "";
+  for (int round = 0; round < sweep_rounds; round++) begin
+    first += service_first[round];
+    rounds_text = {rounds_text, service_first[round] ? "s" : "t"};
+  end
+  note($sformatf("rounds with a service before the stop (s) and with the stop before every service (t): %s", rounds_text));
+  if (alternative_total == 0)
+    fail("the case names no service that a swept write meets");
+  else if (first == 0 || first == sweep_rounds)
+    fail($sformatf("the swept writes did not reach both sides of a service start: %0d of %0d rounds had a service before the stop",
+                   first, sweep_rounds));
+endfunction
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "cancel": "+test=cancel +case=tests/cases/cancel",
       "strong_stop": "+test=strong_stop +case=tests/cases/strong_stop",
       "writes": "+test=writes",
-      "stop_crowding": "+test=stop_crowding"
+      "stop_crowding": "+test=stop_crowding",
+      "strong_stopped": "+test=strong_stopped +case=tests/cases/strong_stopped"
     }
   },
   "spec": "doc/interface.rst",
diff -ruN a/tests/strong_window/strong_window.sv b/tests/strong_window/strong_window.sv
--- a/tests/strong_window/strong_window.sv
+++ b/tests/strong_window/strong_window.sv
@@ -0,0 +1,70 @@
+// Bound into the loop engine to measure where stops of a strong channel fall against service
+// starts, never into a sign-off bench, which may not reach inside the design.
+module strong_window (
+  input logic        core_clk,
+  input logic        rst_n,
+  input logic [31:0] sample_count,
+  input logic [15:0] strong_config,
+  input logic        take_stop,
+  input logic        take_service,
+  input logic        candidate_valid,
+  input logic [5:0]  candidate_channel,
+  input logic [5:0]  host_stop_channel
+);
+  longint cycle = 0;
+  longint service_cycle = -1;
+  int service_channel = -1;
+  logic [31:0] service_count = 0;
+  longint stop_cycle = -1;
+  int stops = 0;
+  int same_cycle = 0;
+  int earlier [int];
+  int later [int];
+
+  function automatic bit strong_stop(logic [5:0] channel);
+    return (strong_config[7] && strong_config[5:0] == channel) || (strong_config[15] && strong_config[13:8] == channel);
+  endfunction
+
+  always @(posedge core_clk) begin
+    cycle++;
+    if (rst_n === 1'b1) begin
+      if (take_service) begin
+        if (stop_cycle >= 0) begin
+          $display("STRONG WINDOW: next service, of channel %0d, starts %0d cycles after the stop, at T = %0d", candidate_channel,
+                   cycle - stop_cycle, sample_count);
+          later[cycle - stop_cycle] = later.exists(cycle - stop_cycle) ? later[cycle - stop_cycle] + 1 : 1;
+          stop_cycle = -1;
+        end
+        service_cycle = cycle;
+        service_channel = candidate_channel;
+        service_count = sample_count;
+      end
+      if (take_stop && strong_stop(host_stop_channel)) begin
+        stops++;
+        stop_cycle = cycle;
+        if (candidate_valid) begin
+          same_cycle++;
+          $display("STRONG WINDOW: stop of channel %0d at T = %0d taken in the cycle in which channel %0d's service was due",
+                   host_stop_channel, sample_count, candidate_channel);
+        end else begin
+          $display("STRONG WINDOW: stop of channel %0d at T = %0d, %0d cycles after the service of channel %0d started at T = %0d",
+                   host_stop_channel, sample_count, cycle - service_cycle, service_channel, service_count);
+          earlier[cycle - service_cycle] = earlier.exists(cycle - service_cycle) ? earlier[cycle - service_cycle] + 1 : 1;
+        end
+      end
+    end
+  end
+
+  final begin
+    string text;
+    text = "";
+    foreach (later[gap])
+      text = {text, $sformatf(" %0d:%0d", gap, later[gap])};
+    $display("STRONG WINDOW %m: %0d stops of an enabled strong channel, %0d in the cycle in which a service was due; next service after the stop (cycles:count)%s",
+             stops, same_cycle, text);
+  end
+endmodule
+
+bind trk_loop_engine strong_window u_strong_window (.core_clk(core_clk), .rst_n(rst_n), .sample_count(sample_count),
+  .strong_config(strong_config), .take_stop(take_stop), .take_service(take_service), .candidate_valid(candidate_valid),
+  .candidate_channel(candidate_channel), .host_stop_channel(host_stop_channel));
