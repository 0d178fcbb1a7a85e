diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "strong_stop": "+test=strong_stop +case=tests/cases/strong_stop",
       "writes": "+test=writes",
       "stop_crowding": "+test=stop_crowding",
-      "strong_stopped": "+test=strong_stopped +case=tests/cases/strong_stopped"
+      "strong_stopped": "+test=strong_stopped +case=tests/cases/strong_stopped",
+      "late_flags": "+test=late_flags +case=tests/cases/late_flags"
     }
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/case_runs.svh b/tb/case_runs.svh
--- a/tb/case_runs.svh
+++ b/tb/case_runs.svh
@@ -102,6 +102,21 @@
     if (alternative_line[alternative_total - 1] === '1)
       fail($sformatf("case %s: alternatives.hex has fewer than %0d records", case_folder, alternative_total));
   end
+  choice_total = parameter_word[6];
+  if (choice_total > CHOICE_LINES) begin
+    fail($sformatf("case %s: params.hex names %0d strong record choices, more than %0d", case_folder, choice_total, CHOICE_LINES));
+    return;
+  end
+  if (choice_total > 0) begin
+    if (!has_case_file("choices.hex")) begin
+      fail($sformatf("case file %s/choices.hex is missing", case_folder));
+      return;
+    end
+    choice_line[choice_total - 1] = '1;
+    $readmemh({case_folder, "/choices.hex"}, choice_line);
+    if (choice_line[choice_total - 1] === '1)
+      fail($sformatf("case %s: choices.hex has fewer than %0d lines", case_folder, choice_total));
+  end
   case_loaded = 1'b1;
   note($sformatf("case %s: %0d samples at %0.1f MHz, %0d expected records, %0d dump records", case_folder, sample_total,
                  1000.0 / (2.0 * samp_half), expected_total, dump_total));
diff -ruN a/tb/madoc_trk_tb.sv b/tb/madoc_trk_tb.sv
--- a/tb/madoc_trk_tb.sv
+++ b/tb/madoc_trk_tb.sv
@@ -38,6 +38,7 @@
   localparam int EXPECTED_LINES = 1 << 14;
   localparam int DUMP_LINES = 1 << 12;
   localparam int ALTERNATIVE_LINES = 1 << 8;
+  localparam int CHOICE_LINES = 1 << 6;
 
   // clocks and resets
   logic core_clk = 1'b0;
@@ -135,6 +136,7 @@
   `include "link_master.svh"
   `include "port_monitors.svh"
   `include "dump_checker.svh"
+  `include "record_choices.svh"
   `include "record_checker.svh"
   `include "strong_sweep.svh"
   `include "case_runs.svh"
@@ -193,7 +195,7 @@
 
     if (test_name != "workload" && test_name != "handoff" && test_name != "cancel" && test_name != "host"
         && test_name != "saturation" && test_name != "resets" && test_name != "strong_stop" && test_name != "writes"
-        && test_name != "stop_crowding" && test_name != "strong_stopped")
+        && test_name != "stop_crowding" && test_name != "strong_stopped" && test_name != "late_flags")
       fail($sformatf("unknown test %s", test_name));
     if (error_count == 0) begin
       samp_edge_limit = ((test_name == "resets" || test_name == "writes" || test_name == "stop_crowding") && expected_total == 0)
@@ -229,6 +231,8 @@
         case_report();
       if (test_name == "strong_stopped")
         sweep_report();
+      if (test_name == "late_flags")
+        choice_report();
     end
     finish_run();
   end
diff -ruN a/tb/record_checker.svh b/tb/record_checker.svh
--- a/tb/record_checker.svh
+++ b/tb/record_checker.svh
@@ -152,7 +152,7 @@
     return;
   end
 
-  if (record[111:102] !== 10'd0 || record[99:98] !== 2'd0)
+  if (record[111:102] !== 10'd0)
     fail($sformatf("channel %0d record word 1 has reserved bits set: %08h", channel, record[127:96]));
   if (fence_set[channel] && record_generation !== generation[channel]
       && !(record_generation === fence_generation[channel] && record[159:128] <= fence_index[channel]))
@@ -182,6 +182,7 @@
   if (!expected_seen[index]) begin
     expected_seen[index] = 1'b1;
     expected_found++;
+    check_record_choices(channel, record_generation, count, record);
     request_dump_check(channel, record_generation, record[159:128]);
   end
 endfunction
diff -ruN a/tb/record_choices.svh b/tb/record_choices.svh
--- a/tb/record_choices.svh
+++ b/tb/record_choices.svh
@@ -0,0 +1,90 @@
+// how each named strong record was chosen
+// A line of choices.hex names one strong slot of an expected record: [95:88] channel, [87:80]
+// generation, [79:64] epoch count, [63:56] kind, [55:48] slot and [31:0] the least sample count
+// at which that service can start.
+localparam int CHOICE_RELEASED_AT_LIMIT = 1;
+localparam int CHOICE_RELEASED_AT_WAIT_LIMIT = 2;
+localparam int CHOICE_NOTHING_WITHIN = 3;
+localparam int CHOICE_EARLIER_NEARER = 4;
+localparam int CHOICE_AT_EPOCH = 5;
+
+logic [95:0] choice_line [0:CHOICE_LINES-1];
+int choice_total = 0;
+bit choice_counted [0:CHOICE_LINES-1] = '{default: 1'b0};
+int choice_slot0 [1:5] = '{default: 0};
+int choice_slot1 [1:5] = '{default: 0};
+
+function automatic string choice_name(int kind);
+  case (kind)
+    CHOICE_RELEASED_AT_LIMIT: return "released at T = 2E - e1 + 256 with e1";
+    CHOICE_RELEASED_AT_WAIT_LIMIT: return "released at the 24,000-sample limit with a record within it";
+    CHOICE_NOTHING_WITHIN: return "nothing within 24,000 samples at that limit";
+    CHOICE_EARLIER_NEARER: return "earlier record nearer, a later one known";
+    CHOICE_AT_EPOCH: return "a known record exactly at E";
+    default: return "unknown kind";
+  endcase
+endfunction
+
+// {applied, late} of the slot
+function automatic logic [1:0] choice_bits(int kind);
+  case (kind)
+    CHOICE_RELEASED_AT_LIMIT, CHOICE_RELEASED_AT_WAIT_LIMIT: return 2'b11;
+    CHOICE_EARLIER_NEARER, CHOICE_AT_EPOCH: return 2'b10;
+    default: return 2'b00;
+  endcase
+endfunction
+
+function automatic void check_record_choices(int channel, logic [1:0] record_generation, logic [15:0] count,
+                                             logic [159:0] record);
+  logic [31:0] status;
+  logic [1:0] bits;
+  longint seen_at;
+  int kind;
+  int slot;
+  status = record[127:96];
+  seen_at = stream_index();
+  for (int index = 0; index < choice_total; index++) begin
+    if (choice_line[index][95:88] != channel || choice_line[index][87:80] != {6'd0, record_generation}
+        || choice_line[index][79:64] != count)
+      continue;
+    kind = choice_line[index][63:56];
+    slot = choice_line[index][48];
+    bits = {status[4 + slot], status[2 + slot]};
+    if (kind < 1 || kind > 5 || choice_line[index][55:49] != 7'd0) begin
+      fail($sformatf("choices.hex line %0d: %h is not a kind and slot", index, choice_line[index][63:48]));
+      continue;
+    end
+    if (bits !== choice_bits(kind)) begin
+      fail($sformatf("channel %0d epoch count %0d, strong slot %0d (%s): applied and late bits %b, expected %b",
+                     channel, count, slot, choice_name(kind), bits, choice_bits(kind)));
+      continue;
+    end
+    if (seen_at < choice_line[index][31:0]) begin
+      fail($sformatf("channel %0d epoch count %0d, strong slot %0d (%s): record seen at sample %0d, before the service can start at %0d",
+                     channel, count, slot, choice_name(kind), seen_at, choice_line[index][31:0]));
+      continue;
+    end
+    if (!choice_counted[index]) begin
+      choice_counted[index] = 1'b1;
+      if (slot == 0)
+        choice_slot0[kind]++;
+      else
+        choice_slot1[kind]++;
+    end
+  end
+endfunction
+
+function automatic void choice_report();
+  for (int kind = 1; kind <= 5; kind++) begin
+    note($sformatf("%s: slot 0 %0d, slot 1 %0d", choice_name(kind), choice_slot0[kind], choice_slot1[kind]));
+    if (choice_slot0[kind] + choice_slot1[kind] == 0)
+      fail($sformatf("no strong slot record %s occurred", choice_name(kind)));
+  end
+  if (choice_total == 0)
+    fail("the case names no strong record choices, so none was counted");
+  for (int index = 0; index < choice_total; index++)
+    if (!choice_counted[index])
+      fail($sformatf("choices.hex line %0d (channel %0d epoch count %0d, slot %0d, %s) was never confirmed",
+                     index, choice_line[index][95:88], choice_line[index][79:64], choice_line[index][48],
+                     choice_name(choice_line[index][63:56])));
+endfunction
