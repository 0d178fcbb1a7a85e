--- a/rtl/trk_loop_engine.sv
+++ b/rtl/trk_loop_engine.sv
@@ -236,6 +236,7 @@
   logic signed [31:0] lead_latest [2];
   logic signed [31:0] lead_previous [2];
   logic [1:0]         contribute;
+  logic [1:0]         late;
   logic [1:0]         use_latest;
   logic [1:0]         use_previous;
   logic signed [32:0] lead_sum [2];
@@ -665,6 +666,17 @@
     end
   end
 
+  // A contributing strong channel is late where none of its known epochs lay at or after the
+  // served epoch when the service started, so that its record comes from a wait ended at a limit.
+  // The lead registers hold the known epochs of that moment until the next service starts. A
+  // channel contributes only with a known epoch, and the latest known epoch is the last one, so
+  // the latest one's lead alone decides.
+  always_comb begin
+    for (int j = 0; j < 2; j++) begin
+      late[j] = contribute[j] && lead_latest[j] < 0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (state == SERVICE_CHOOSE) begin
       for (int j = 0; j < 2; j++) begin
@@ -1270,7 +1282,7 @@
     meas_write_address <= channel_times5 + {5'd0, record_word};
     case (record_word)
       3'd0: meas_write_data <= epoch;
-      3'd1: meas_write_data <= {epoch_count, 10'd0, contribute, 2'd0, channel_generation};
+      3'd1: meas_write_data <= {epoch_count, 10'd0, contribute, late, channel_generation};
       3'd2: meas_write_data <= frequency;
       3'd3: meas_write_data <= rate;
       default: meas_write_data <= {phase_error, code_error};
