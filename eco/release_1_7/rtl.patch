--- a/rtl/trk_event_queue.sv
+++ b/rtl/trk_event_queue.sv
@@ -14,6 +14,7 @@
   input  logic [GROUPS-1:0][7:0]    ev_stamp,
 
   input  logic [15:0]               strong_config,
+  input  logic                      config_hold,
 
   input  logic                      discard_valid,
   input  logic                      discard_stop,
@@ -38,7 +39,6 @@
 
   output logic [CHANNELS-1:0]       accepted,
   output logic [GROUPS-1:0]         accepted_bank,
-  output logic                      views_ready,
 
   input  logic                      overrun_clear_request,
   output logic                      overrun_clear_done,
@@ -189,7 +189,6 @@
 
   assign accepted = accept;
   assign accepted_bank = stamped_bank;
-  assign views_ready = view_valid == 2'b11 && !config_change;
 
   always_comb begin
     group_replaced = '0;
@@ -282,13 +281,15 @@
   end
 
   // strong channel settings
-  // A change restarts the scan and reloads the views.
-  assign config_change = strong_config != config_q;
+  // A STRONG write is taken while the loop engine is idle, so that a service, and a service that
+  // starts again, keeps the value under which its event was found ready. A change restarts the
+  // scan and reloads the views.
+  assign config_change = strong_config != config_q && !config_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_q <= 16'd0;
-    end else begin
+    end else if (!config_hold) begin
       config_q <= strong_config;
     end
   end
--- a/rtl/trk_loop_engine.sv
+++ b/rtl/trk_loop_engine.sv
@@ -209,7 +209,6 @@
   logic [1:0]        strong_bank_previous;
   logic [CHANNELS-1:0] accepted;
   logic [GROUPS-1:0]   accepted_bank;
-  logic                views_ready;
 
   // channel being started, stopped or served
   logic [5:0]  channel;
@@ -267,7 +266,6 @@
   logic [15:0]        lead_dll_gain;
 
   // strong records rewritten during the service
-  logic               lead_again;
   logic [1:0][5:0]    watched_channel;
   logic [1:0][1:0]    rewrite;
   logic [1:0][1:0]    rewrite_seen;
@@ -446,6 +444,7 @@
     .ev_gen                (ev_gen),
     .ev_stamp              (ev_stamp),
     .strong_config         (strong_config),
+    .config_hold           (state != IDLE),
     .discard_valid         (discard_valid),
     .discard_stop          (discard_stop),
     .discard_channel       (channel),
@@ -465,7 +464,6 @@
     .strong_bank_previous  (strong_bank_previous),
     .accepted              (accepted),
     .accepted_bank         (accepted_bank),
-    .views_ready           (views_ready),
     .overrun_clear_request (overrun_clear_request),
     .overrun_clear_done    (overrun_clear_done),
     .overrun_count         (overrun_count)
@@ -623,10 +621,11 @@
         STOP_DISCARD: state <= STOP_SEND;
         STOP_SEND: if (cw_free) state <= IDLE;
 
-        // A service takes STRONG, the gains and the known epochs in its first cycle, those under
-        // which its event was found ready. One that starts again waits for valid views, since a
-        // STRONG write since its start may have named other channels.
-        SERVICE_LEAD: if (views_ready || !lead_again) state <= SERVICE_CHOOSE;
+        // A service takes STRONG, the gains and the known epochs in its first cycle. STRONG is the
+        // value under which its event was found ready, held by the event queue until the loop
+        // engine is idle again, so a service that starts again reads it too, with the gains and
+        // the known epochs of its restart.
+        SERVICE_LEAD: state <= SERVICE_CHOOSE;
 
         SERVICE_CHOOSE: begin
           state <= SERVICE_READ;
@@ -772,17 +771,6 @@
     end
   end
 
-  // set while a service starts again, from the last cycle of the drain until it leaves its first state
-  always_ff @(posedge core_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      lead_again <= 1'b0;
-    end else if (state == SERVICE_DRAIN) begin
-      lead_again <= rewritten != 2'b00;
-    end else if (state != SERVICE_LEAD) begin
-      lead_again <= 1'b0;
-    end
-  end
-
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       watch_left <= 5'd0;
