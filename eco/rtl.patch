--- a/rtl/trk_event_queue.sv
+++ b/rtl/trk_event_queue.sv
@@ -16,6 +16,7 @@
   input  logic [15:0]               strong_config,
 
   input  logic                      discard_valid,
+  input  logic                      discard_stop,
   input  logic [5:0]                discard_channel,
   input  logic                      dequeue_valid,
 
@@ -53,6 +54,7 @@
   logic [CHANNELS-1:0][1:0]  generation_q;
   logic [CHANNELS-1:0]       queued;
   logic [CHANNELS-1:0]       touched;
+  logic [CHANNELS-1:0]       running;
   logic [CHANNELS-1:0][1:0]  known;
   logic [31:0]               epoch_latest [CHANNELS];
   logic [31:0]               epoch_previous [CHANNELS];
@@ -79,6 +81,7 @@
   // scan over the channels
   logic                      restart;
   logic [15:0]               config_q;
+  logic [1:0]                strong_running;
   logic                      config_change;
   logic [5:0]                scan_channel;
   logic                      scan_queued;
@@ -190,6 +193,7 @@
       queued <= '0;
       touched <= '0;
       known <= '0;
+      running <= '0;
     end else begin
       for (int n = 0; n < CHANNELS; n++) begin
         if (discard_hit[n]) begin
@@ -205,6 +209,10 @@
           queued[n] <= 1'b0;
         end
 
+        if (discard_hit[n]) begin
+          running[n] <= !discard_stop;
+        end
+
         if (accept[n]) begin
           touched[n] <= 1'b1;
         end else if (visit_hit[n]) begin
@@ -275,7 +283,20 @@
 
   assign strong_channel[0] = config_q[5:0];
   assign strong_channel[1] = config_q[13:8];
-  assign strong_enable = {config_q[15], config_q[7]};
+
+  // a strong channel that is not running counts as disabled
+  always_comb begin
+    for (int j = 0; j < 2; j++) begin
+      strong_running[j] = 1'b0;
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (strong_channel[j] == 6'(n)) begin
+          strong_running[j] = running[n];
+        end
+      end
+    end
+  end
+
+  assign strong_enable = {config_q[15] && strong_running[1], config_q[7] && strong_running[0]};
 
   // scan read
   assign restart = discard_valid || dequeue_valid || config_change;
--- a/rtl/trk_loop_engine.sv
+++ b/rtl/trk_loop_engine.sv
@@ -184,6 +184,7 @@
 
   // event queue
   logic        discard_valid;
+  logic        discard_stop;
   logic        dequeue_valid;
   logic [5:0]  generation_channel;
   logic [1:0]  generation;
@@ -385,6 +386,7 @@
     .ev_stamp              (ev_stamp),
     .strong_config         (strong_config),
     .discard_valid         (discard_valid),
+    .discard_stop          (discard_stop),
     .discard_channel       (channel),
     .dequeue_valid         (dequeue_valid),
     .generation_channel    (generation_channel),
@@ -448,6 +450,7 @@
   assign phase_start = (take_host_start || take_acq_start) && request_channel <= LAST_CHANNEL;
   assign dequeue_valid = take_service;
   assign discard_valid = state == START_DISCARD || state == STOP_DISCARD;
+  assign discard_stop = state == STOP_DISCARD;
   assign generation_channel = state == IDLE ? candidate_channel : channel;
 
   trk_phase_advance u_phase_advance (
