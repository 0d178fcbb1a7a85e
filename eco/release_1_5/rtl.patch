--- a/rtl/trk_dump_store.sv
+++ b/rtl/trk_dump_store.sv
@@ -12,6 +12,9 @@
   input  logic [1:0]                record_slot,
   input  logic [7:0]                record_stamp,
 
+  input  logic [GROUP_CHANNELS-1:0]      channel_command,
+  input  logic [GROUP_CHANNELS-1:0][1:0] channel_gen,
+
   input  logic                      read_valid,
   input  logic [7:0]                read_address,
   output logic [31:0]               read_data,
@@ -31,6 +34,7 @@
   logic [GROUP_CHANNELS-1:0]             stage_bank;
   logic [GROUP_CHANNELS-1:0][7:0]        stage_stamp;
   logic [GROUP_CHANNELS-1:0]             stage_full;
+  logic [GROUP_CHANNELS-1:0]             stage_old;
 
   // drain
   logic                                  drain_busy;
@@ -47,6 +51,7 @@
   logic                                  write_last;
   logic [1:0]                            write_gen;
   logic [7:0]                            write_stamp;
+  logic                                  write_old;
   logic                                  write_collision;
   logic                                  write_fire;
   logic                                  write_free;
@@ -84,6 +89,29 @@
     assign stage_gen[l] = gen_q;
     assign stage_bank[l] = bank_q;
     assign stage_stamp[l] = stamp_q;
+
+    // A record of a run that a start go or stop has ended sends no event, however many commands
+    // follow before it drains.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage_old[l] <= 1'b0;
+      end else if (stage_load[l]) begin
+        stage_old[l] <= channel_command[l] || record_gen[l / 3] != channel_gen[l];
+      end else if (channel_command[l]) begin
+        stage_old[l] <= 1'b1;
+      end
+    end
+  end
+
+  // Scan data can leave any state, so the check rests from test_mode until the next reset.
+  logic checks_on;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end else if (test_mode) begin
+      checks_on <= 1'b0;
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -91,7 +119,7 @@
       stage_full <= '0;
     end else begin
       // a channel's next epoch is far behind the drain of its record
-      assert ((|(stage_load & stage_full)) !== 1'b1);
+      assert (checks_on !== 1'b1 || (|(stage_load & stage_full)) !== 1'b1);
       stage_full <= (stage_full & ~drain_done) | stage_load;
     end
   end
@@ -146,18 +174,22 @@
   logic [1:0]   drain_gen;
   logic         drain_bank;
   logic [7:0]   drain_stamp;
+  logic         drain_old;
+  logic         write_current;
 
   always_comb begin
     drain_data = '0;
     drain_gen = '0;
     drain_bank = 1'b0;
     drain_stamp = '0;
+    drain_old = 1'b0;
     for (int l = 0; l < GROUP_CHANNELS; l++) begin
       if (drain_channel == 4'(l)) begin
         drain_data = stage_data[l];
         drain_gen = stage_gen[l];
         drain_bank = stage_bank[l];
         drain_stamp = stage_stamp[l];
+        drain_old = stage_old[l];
       end
     end
   end
@@ -175,6 +207,17 @@
     write_last <= (drain_word == 3'd7);
     write_gen <= drain_gen;
     write_stamp <= drain_stamp;
+    write_old <= drain_old;
+  end
+
+  // a command that arrives after the last word was taken shows in the channel's generation
+  always_comb begin
+    write_current = 1'b0;
+    for (int l = 0; l < GROUP_CHANNELS; l++) begin
+      if (write_address[6:3] == 4'(l)) begin
+        write_current = !write_old && write_gen == channel_gen[l];
+      end
+    end
   end
 
   trk_sram_tp_256x32 u_dump_ram (
@@ -205,7 +248,7 @@
 
   assign read_data = {32{return2}} & ram_data_q;
 
-  assign event_valid = write_fire & write_last;
+  assign event_valid = write_fire & write_last & write_current;
   assign event_channel = write_address[6:3];
   assign event_bank = write_address[7];
   assign event_gen = write_gen;
--- a/rtl/trk_event_queue.sv
+++ b/rtl/trk_event_queue.sv
@@ -36,6 +36,10 @@
   output logic [1:0][31:0]          strong_epoch_previous,
   output logic [1:0]                strong_bank_previous,
 
+  output logic [CHANNELS-1:0]       accepted,
+  output logic [GROUPS-1:0]         accepted_bank,
+  output logic                      views_ready,
+
   input  logic                      overrun_clear_request,
   output logic                      overrun_clear_done,
   output logic [15:0]               overrun_count
@@ -43,6 +47,10 @@
 
   localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
 
+  // A round of the scan ends with three empty slots, one for each stage behind the read, so that
+  // its result is published before the next round clears the touched flags of its first channels.
+  localparam logic [5:0] SCAN_END = LAST_CHANNEL + 6'd3;
+
   // an event that waits for a strong channel is released at the latest this long after its epoch
   localparam logic [31:0] TIMEOUT_AGE = 32'(CANCEL_WAIT_SAMPLES + 256);
 
@@ -179,6 +187,10 @@
     end
   end
 
+  assign accepted = accept;
+  assign accepted_bank = stamped_bank;
+  assign views_ready = view_valid == 2'b11 && !config_change;
+
   always_comb begin
     group_replaced = '0;
     for (int n = 0; n < CHANNELS; n++) begin
@@ -313,7 +325,7 @@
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
@@ -392,6 +403,30 @@
     .fill_data    (fill_data)
   );
 
+  // generation of each channel from its last start go or stop
+  // A record of an earlier run still reaches the dump buffer, but sends no event, so that none is
+  // on its way once the start or stop has arrived.
+  logic [GROUP_CHANNELS-1:0]      channel_command;
+  logic [GROUP_CHANNELS-1:0][1:0] channel_gen;
+
+  always_comb begin
+    for (int l = 0; l < GROUP_CHANNELS; l++) begin
+      channel_command[l] = cw_valid_q && (new_go || new_stop) && write_channel == 8'(l);
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      channel_gen <= '0;
+    end else begin
+      for (int l = 0; l < GROUP_CHANNELS; l++) begin
+        if (channel_command[l]) begin
+          channel_gen[l] <= cw_data_q[21:20];
+        end
+      end
+    end
+  end
+
   // dump store
   logic [31:0] dump_read_data;
   logic        event_valid;
@@ -410,6 +445,8 @@
     .record_bank   (record_bank),
     .record_slot   (write_slot),
     .record_stamp  (stamp2),
+    .channel_command (channel_command),
+    .channel_gen   (channel_gen),
     .read_valid    (dr_valid_q & ~dr_addr_q[9]),
     .read_address  (dr_addr_q[7:0]),
     .read_data     (dump_read_data),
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
@@ -199,6 +207,9 @@
   logic [1:0]        strong_bank_latest;
   logic [1:0][31:0]  strong_epoch_previous;
   logic [1:0]        strong_bank_previous;
+  logic [CHANNELS-1:0] accepted;
+  logic [GROUPS-1:0]   accepted_bank;
+  logic                views_ready;
 
   // channel being started, stopped or served
   logic [5:0]  channel;
@@ -216,6 +227,10 @@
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
@@ -248,6 +263,15 @@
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
@@ -438,18 +462,48 @@
     .strong_bank_latest    (strong_bank_latest),
     .strong_epoch_previous (strong_epoch_previous),
     .strong_bank_previous  (strong_bank_previous),
+    .accepted              (accepted),
+    .accepted_bank         (accepted_bank),
+    .views_ready           (views_ready),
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
+      if (state inside {START_DISCARD, START_CLEAR, START_WAIT, START_SEND_PHASE, START_SEND_RATE, START_SEND_GO,
+                        STOP_DISCARD, STOP_SEND}
+          || (command_write && !cw_drained)) begin
+        command_settle <= COMMAND_SETTLE;
+      end else if (command_settle != 4'd0) begin
+        command_settle <= command_settle - 4'd1;
+      end
+    end
+  end
 
   always_comb begin
     if (take_host_start) begin
@@ -568,7 +622,8 @@
         STOP_DISCARD: state <= STOP_SEND;
         STOP_SEND: if (cw_free) state <= IDLE;
 
-        SERVICE_LEAD: state <= SERVICE_CHOOSE;
+        // a service that starts again after a STRONG write waits for the views of its new channels
+        SERVICE_LEAD: if (views_ready) state <= SERVICE_CHOOSE;
 
         SERVICE_CHOOSE: begin
           state <= SERVICE_READ;
@@ -609,7 +664,7 @@
         SERVICE_DRAIN: begin
           step <= step + 6'd1;
           if (step == CORRECTION_DRAIN - 6'd1) begin
-            state <= SERVICE_MAGNITUDE;
+            state <= rewritten != 2'b00 ? SERVICE_LEAD : SERVICE_MAGNITUDE;
           end
         end
 
@@ -695,6 +750,36 @@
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
@@ -891,15 +976,15 @@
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
@@ -1178,7 +1263,7 @@
 
   assign next_state_magnitude = (state == SERVICE_READ && le_rd_return_valid && return_slot == 4'd11
                                  && contribute == 2'b00)
-                             || (state == SERVICE_DRAIN && step == CORRECTION_DRAIN - 6'd1);
+                             || (state == SERVICE_DRAIN && step == CORRECTION_DRAIN - 6'd1 && rewritten == 2'b00);
 
   assign cordic_start = state == SERVICE_MAGNITUDE
                      && (magnitude_begin || (cordic_done && magnitude_run != 2'd2));
