--- a/rtl/trk_dump_store.sv
+++ b/rtl/trk_dump_store.sv
@@ -86,12 +86,23 @@
     assign stage_stamp[l] = stamp_q;
   end
 
+  // Scan data can leave any state, so the check rests from test_mode until the next reset.
+  logic checks_on;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end else if (test_mode) begin
+      checks_on <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_full <= '0;
     end else begin
       // a channel's next epoch is far behind the drain of its record
-      assert ((|(stage_load & stage_full)) !== 1'b1);
+      assert (checks_on !== 1'b1 || (|(stage_load & stage_full)) !== 1'b1);
       stage_full <= (stage_full & ~drain_done) | stage_load;
     end
   end
--- a/rtl/trk_event_queue.sv
+++ b/rtl/trk_event_queue.sv
@@ -36,6 +36,9 @@
   output logic [1:0][31:0]          strong_epoch_previous,
   output logic [1:0]                strong_bank_previous,
 
+  output logic [CHANNELS-1:0]       accepted,
+  output logic [GROUPS-1:0]         accepted_bank,
+
   input  logic                      overrun_clear_request,
   output logic                      overrun_clear_done,
   output logic [15:0]               overrun_count
@@ -43,6 +46,10 @@
 
   localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
 
+  // A round of the scan ends with three empty slots, one for each stage behind the read, so that
+  // its result is published before the next round clears the touched flags of its first channels.
+  localparam logic [5:0] SCAN_END = LAST_CHANNEL + 6'd3;
+
   // an event that waits for a strong channel is released at the latest this long after its epoch
   localparam logic [31:0] TIMEOUT_AGE = 32'(CANCEL_WAIT_SAMPLES + 256);
 
@@ -179,6 +186,9 @@
     end
   end
 
+  assign accepted = accept;
+  assign accepted_bank = stamped_bank;
+
   always_comb begin
     group_replaced = '0;
     for (int n = 0; n < CHANNELS; n++) begin
@@ -313,7 +323,7 @@
       scan2_valid <= 1'b0;
       scan3_valid <= 1'b0;
     end else begin
-      scan_channel <= scan_channel == LAST_CHANNEL ? 6'd0 : scan_channel + 6'd1;
+      scan_channel <= scan_channel == SCAN_END ? 6'd0 : scan_channel + 6'd1;
       scan1_valid <= 1'b1;
       scan2_valid <= scan1_valid;
       scan3_valid <= scan2_valid;
--- a/rtl/trk_group.sv
+++ b/rtl/trk_group.sv
@@ -192,6 +192,17 @@
     new_load = cw_valid_q & (new_next | new_go | new_stop | new_phase | new_rate);
   end
 
+  // Scan data can leave any state, so the checks rest from test_mode until the next reset.
+  logic checks_on;
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      checks_on <= 1'b1;
+    end else if (test_mode) begin
+      checks_on <= 1'b0;
+    end
+  end
+
   // two write slots: a write waits for the sweep of an earlier sample to finish, then
   // reaches its channel at stage 2, ahead of any later sample
   logic [1:0]       slot_valid;
@@ -243,7 +254,7 @@
       slot_pointer <= 1'b0;
     end else begin
       // writes come at most one in three cycles, so a slot is free again before its next turn
-      assert ((new_load && slot_valid[slot_pointer]) !== 1'b1);
+      assert (checks_on !== 1'b1 || (new_load && slot_valid[slot_pointer]) !== 1'b1);
       if (new_load) begin
         slot_pointer <= ~slot_pointer;
       end
@@ -420,6 +431,33 @@
     .event_stamp   (event_stamp)
   );
 
+  // generation of each channel from its last start go or stop
+  // A record of an earlier run still reaches the dump buffer, but sends no event, so that none is
+  // on its way once the start or stop has arrived.
+  logic [GROUP_CHANNELS-1:0][1:0] channel_gen;
+  logic                           event_current;
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      channel_gen <= '0;
+    end else begin
+      for (int l = 0; l < GROUP_CHANNELS; l++) begin
+        if (cw_valid_q && (new_go || new_stop) && write_channel == 8'(l)) begin
+          channel_gen[l] <= cw_data_q[21:20];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    event_current = 1'b0;
+    for (int l = 0; l < GROUP_CHANNELS; l++) begin
+      if (event_channel == 4'(l)) begin
+        event_current = event_gen == channel_gen[l];
+      end
+    end
+  end
+
   // output registers
   logic event_clk;
 
@@ -428,14 +466,14 @@
       ev_valid <= 1'b0;
       dr_data <= '0;
     end else begin
-      ev_valid <= event_valid;
+      ev_valid <= event_valid && event_current;
       dr_data <= code_read_data | dump_read_data;
     end
   end
 
   trk_clock_gate u_event_gate (
     .clk         (core_clk),
-    .enable      (event_valid),
+    .enable      (event_valid && event_current),
     .test_enable (test_mode),
     .gated_clk   (event_clk)
   );
--- a/rtl/trk_loop_engine.sv
+++ b/rtl/trk_loop_engine.sv
@@ -81,6 +81,14 @@
 
   localparam int TAG_WIDTH = 5;
 
+  // From its last write's grant, a start or stop reaches its group in four cycles, and an event
+  // that the group sent before it reaches the event queue four cycles later.
+  localparam logic [3:0] COMMAND_SETTLE = 4'd10;
+
+  // A rewrite of a strong record that the service reads is announced by its event within 19
+  // cycles of the service's start, plus one for each collision with a read.
+  localparam logic [4:0] REWRITE_WATCH = 5'd31;
+
   typedef enum logic [4:0] {
     IDLE,
     START_DISCARD,
@@ -199,6 +207,8 @@
   logic [1:0]        strong_bank_latest;
   logic [1:0][31:0]  strong_epoch_previous;
   logic [1:0]        strong_bank_previous;
+  logic [CHANNELS-1:0] accepted;
+  logic [GROUPS-1:0]   accepted_bank;
 
   // channel being started, stopped or served
   logic [5:0]  channel;
@@ -216,6 +226,10 @@
   logic        take_host_start;
   logic        take_acq_start;
   logic        take_service;
+  logic        command_waiting;
+  logic        command_write;
+  logic [3:0]  command_settle;
+  logic        cw_drained;
   logic [5:0]  request_channel;
   logic [15:0] request_tag;
   logic [31:0] request_code_phase;
@@ -248,6 +262,15 @@
   logic [1:0]         strong_bank;
   logic               lead_clk;
   logic               strong_clk;
+  logic [31:0]        lead_pll_gain;
+  logic [15:0]        lead_dll_gain;
+
+  // strong records rewritten during the service
+  logic [1:0][5:0]    watched_channel;
+  logic [1:0][1:0]    rewrite;
+  logic [1:0][1:0]    rewrite_seen;
+  logic [4:0]         watch_left;
+  logic [1:0]         rewritten;
 
   // dump reads
   logic [3:0]  issue_slot;
@@ -438,18 +461,45 @@
     .strong_bank_latest    (strong_bank_latest),
     .strong_epoch_previous (strong_epoch_previous),
     .strong_bank_previous  (strong_bank_previous),
+    .accepted              (accepted),
+    .accepted_bank         (accepted_bank),
     .overrun_clear_request (overrun_clear_request),
     .overrun_clear_done    (overrun_clear_done),
     .overrun_count         (overrun_count)
   );
 
   // requests in order of priority: stops, host starts, hand-offs, then queued epochs
-  assign take_stop = state == IDLE && host_stop_valid && !host_stop_taken;
-  assign take_host_start = state == IDLE && !take_stop && host_start_valid && !host_start_taken;
-  assign take_acq_start = state == IDLE && !take_stop && !take_host_start
+  // A start or stop waits until the one before has settled, so that the generation, two bits at
+  // the partition, never comes round to that of an event still on its way. Epochs wait with it.
+  assign command_waiting = (host_stop_valid && !host_stop_taken) || (host_start_valid && !host_start_taken)
+                        || (acq_start_valid && !acq_start_taken);
+  assign take_stop = state == IDLE && command_settle == 4'd0 && host_stop_valid && !host_stop_taken;
+  assign take_host_start = state == IDLE && command_settle == 4'd0 && !take_stop && host_start_valid
+                        && !host_start_taken;
+  assign take_acq_start = state == IDLE && command_settle == 4'd0 && !take_stop && !take_host_start
                        && acq_start_valid && !acq_start_taken;
-  assign take_service = state == IDLE && !take_stop && !take_host_start && !take_acq_start
-                     && candidate_valid;
+  assign take_service = state == IDLE && !command_waiting && candidate_valid;
+
+  assign cw_drained = !le_cw_valid && le_cw_ready;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command_write <= 1'b0;
+      command_settle <= 4'd0;
+    end else begin
+      if (cw_load && (state == START_SEND_GO || state == STOP_SEND)) begin
+        command_write <= 1'b1;
+      end else if (cw_drained) begin
+        command_write <= 1'b0;
+      end
+
+      if (state == START_DISCARD || state == STOP_DISCARD || (command_write && !cw_drained)) begin
+        command_settle <= COMMAND_SETTLE;
+      end else if (command_settle != 4'd0) begin
+        command_settle <= command_settle - 4'd1;
+      end
+    end
+  end
 
   always_comb begin
     if (take_host_start) begin
@@ -609,7 +659,7 @@
         SERVICE_DRAIN: begin
           step <= step + 6'd1;
           if (step == CORRECTION_DRAIN - 6'd1) begin
-            state <= SERVICE_MAGNITUDE;
+            state <= rewritten != 2'b00 ? SERVICE_LEAD : SERVICE_MAGNITUDE;
           end
         end
 
@@ -695,6 +745,36 @@
       lead_bank_previous[j] <= strong_bank_previous[j];
       lead_channel[j] <= strong_channel[j];
     end
+    lead_pll_gain <= pll_gain;
+    lead_dll_gain <= dll_gain;
+  end
+
+  // A strong channel's event for the bank being read means that the record may have been replaced
+  // under the read, so the service starts again from the epochs known then.
+  always_comb begin
+    for (int j = 0; j < 2; j++) begin
+      watched_channel[j] = state == SERVICE_LEAD ? strong_channel[j] : lead_channel[j];
+      rewrite[j] = 2'b00;
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (watched_channel[j] == 6'(n) && accepted[n]) begin
+          rewrite[j][accepted_bank[n / GROUP_CHANNELS]] = 1'b1;
+        end
+      end
+      rewritten[j] = contribute[j] && rewrite_seen[j][strong_bank[j]];
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      watch_left <= 5'd0;
+      rewrite_seen <= '0;
+    end else if (state == SERVICE_LEAD) begin
+      watch_left <= REWRITE_WATCH;
+      rewrite_seen <= rewrite;
+    end else if (watch_left != 5'd0) begin
+      watch_left <= watch_left - 5'd1;
+      rewrite_seen <= rewrite_seen | rewrite;
+    end
   end
 
   // nearest known epoch within the limit of the served one, the earlier one on a tie
@@ -891,15 +971,15 @@
       multiply_tag = {1'b1, 2'b00, filter_issue};
       case (filter_issue)
         2'd0: begin
-          multiply_a = {1'b0, pll_gain[31:16]};
+          multiply_a = {1'b0, lead_pll_gain[31:16]};
           multiply_b = 24'(signed'(phase_error));
         end
         2'd1: begin
-          multiply_a = {1'b0, pll_gain[15:0]};
+          multiply_a = {1'b0, lead_pll_gain[15:0]};
           multiply_b = 24'(signed'(phase_error));
         end
         default: begin
-          multiply_a = {1'b0, dll_gain};
+          multiply_a = {1'b0, lead_dll_gain};
           multiply_b = 24'(signed'(code_error));
         end
       endcase
@@ -1178,7 +1258,7 @@
 
   assign next_state_magnitude = (state == SERVICE_READ && le_rd_return_valid && return_slot == 4'd11
                                  && contribute == 2'b00)
-                             || (state == SERVICE_DRAIN && step == CORRECTION_DRAIN - 6'd1);
+                             || (state == SERVICE_DRAIN && step == CORRECTION_DRAIN - 6'd1 && rewritten == 2'b00);
 
   assign cordic_start = state == SERVICE_MAGNITUDE
                      && (magnitude_begin || (cordic_done && magnitude_run != 2'd2));
