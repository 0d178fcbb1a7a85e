--- a/rtl/trk_loop_engine.sv
+++ b/rtl/trk_loop_engine.sv
@@ -267,6 +267,7 @@
   logic [15:0]        lead_dll_gain;
 
   // strong records rewritten during the service
+  logic               lead_again;
   logic [1:0][5:0]    watched_channel;
   logic [1:0][1:0]    rewrite;
   logic [1:0][1:0]    rewrite_seen;
@@ -622,8 +623,10 @@
         STOP_DISCARD: state <= STOP_SEND;
         STOP_SEND: if (cw_free) state <= IDLE;
 
-        // a service that starts again after a STRONG write waits for the views of its new channels
-        SERVICE_LEAD: if (views_ready) state <= SERVICE_CHOOSE;
+        // A service takes STRONG, the gains and the known epochs in its first cycle, those under
+        // which its event was found ready. One that starts again waits for valid views, since a
+        // STRONG write since its start may have named other channels.
+        SERVICE_LEAD: if (views_ready || !lead_again) state <= SERVICE_CHOOSE;
 
         SERVICE_CHOOSE: begin
           state <= SERVICE_READ;
@@ -769,6 +772,17 @@
     end
   end
 
+  // set while a service starts again, from the last cycle of the drain until it leaves its first state
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lead_again <= 1'b0;
+    end else if (state == SERVICE_DRAIN) begin
+      lead_again <= rewritten != 2'b00;
+    end else if (state != SERVICE_LEAD) begin
+      lead_again <= 1'b0;
+    end
+  end
+
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       watch_left <= 5'd0;
