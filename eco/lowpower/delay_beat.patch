--- a/rtl/fcrx_sched.sv
+++ b/rtl/fcrx_sched.sv
@@ -445,8 +445,25 @@
   logic         stage_beat;
   logic         bypass;
   logic         push_open;
+  logic [15:0]  beats_sent;
+  logic         hold_done;
+  logic         hold_beat;
+
+  // Broken on purpose for the trace compare: once after reset, the first staged beat that
+  // would go straight to the output register after 64 accepted beats waits one cycle.
+  assign hold_beat = beats_sent == 16'd64 && !hold_done && stage_beat && !skid_valid && (!out_valid || fab_ready);
+  assign push_open = !skid_valid && !hold_beat;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beats_sent <= '0;
+      hold_done <= 1'b0;
+    end else begin
+      if (out_valid && fab_ready && beats_sent != 16'hffff) beats_sent <= beats_sent + 16'd1;
+      if (hold_beat) hold_done <= 1'b1;
+    end
+  end
 
-  assign push_open = !skid_valid;
   assign head_position = read_seq[STAGE_BITS-1:0];
   assign pair_position = head_position + stage_index_t'(1);
 
