--- a/rtl/fcrx.sv
+++ b/rtl/fcrx.sv
@@ -98,6 +98,9 @@
   logic [39:0]          retire_key;
   logic [10:0]          retire_entry;
   logic                 retire_ready;
+  logic [2:0]           retire_claims;
+  logic                 retire_drop;
+  logic [39:0]          retire_drop_key;
   logic                 marker_valid;
   logic [1:0]           marker_slot;
   logic                 marker_internal;
@@ -208,6 +211,9 @@
     .retire_key       (retire_key),
     .retire_entry     (retire_entry),
     .retire_ready     (retire_ready),
+    .retire_claims    (retire_claims),
+    .retire_drop      (retire_drop),
+    .retire_drop_key  (retire_drop_key),
     .marker_valid     (marker_valid),
     .marker_slot      (marker_slot),
     .marker_internal  (marker_internal),
@@ -244,6 +250,9 @@
     .retire_key      (retire_key),
     .retire_entry    (retire_entry),
     .retire_ready    (retire_ready),
+    .retire_claims   (retire_claims),
+    .retire_drop     (retire_drop),
+    .retire_drop_key (retire_drop_key),
     .marker_valid    (marker_valid),
     .marker_slot     (marker_slot),
     .marker_internal (marker_internal),
--- a/rtl/fcrx_rob.sv
+++ b/rtl/fcrx_rob.sv
@@ -25,6 +25,9 @@
   output logic [39:0]            retire_key,
   output logic [10:0]            retire_entry,
   input  logic                   retire_ready,
+  output logic [2:0]             retire_claims,
+  input  logic                   retire_drop,
+  input  logic [39:0]            retire_drop_key,
   output logic                   marker_valid,
   output logic [1:0]             marker_slot,
   output logic                   marker_internal,
@@ -1261,15 +1264,42 @@
   end
 
   // RETIRE REQUESTS
+  // A retire splice drops every queued retire of its key. A dropped retire is pointed at
+  // the neighbouring set, which can never hold its key, so its lookup finds nothing.
+  logic [RETIRE_DEPTH-1:0][50:0] retire_kept;
+
+  always_comb begin
+    for (int e = 0; e < RETIRE_DEPTH; e++) begin
+      retire_kept[e] = retire_queue[e];
+      if (retire_drop && retire_queue[e][50:11] == retire_drop_key) begin
+        retire_kept[e][2] = !retire_queue[e][2];
+      end
+    end
+  end
+
+  // Claims on the retire queue: its requests, and the allocating frames linked or waiting
+  // to link that may still end in a retire. The lookup keeps them under the queue's depth,
+  // so that one place stays free for the frame at the head of the link queue.
+  always_comb begin
+    retire_claims = retire_count;
+    for (int p = 0; p < 2; p++) begin
+      retire_claims = retire_claims + 3'(open_linked[p] && open_alloc[p]) + 3'(pending_valid[p] && pending_alloc[p]);
+    end
+    for (int i = 0; i < LINK_DEPTH; i++) begin
+      retire_claims = retire_claims + 3'(link_count > 2'(i) && link_queue[i].alloc);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       retire_queue <= '0;
       retire_count <= '0;
     end else begin
       automatic logic retire_pop = retire_valid && retire_ready;
+      retire_queue <= retire_kept;
       if (retire_pop) begin
         for (int e = 0; e < RETIRE_DEPTH - 1; e++) begin
-          retire_queue[e] <= retire_queue[e + 1];
+          retire_queue[e] <= retire_kept[e + 1];
         end
       end
       if (retire_push) begin
@@ -1281,7 +1311,7 @@
 
   assign retire_valid = retire_count != 3'd0;
   assign retire_key = retire_queue[0][50:11];
-  assign retire_entry = retire_queue[0][10:0];
+  assign retire_entry = retire_kept[0][10:0];
 
   // OUTPUT SCHEDULER
   logic [EVENTS-1:0] sched_events;
@@ -1398,6 +1428,11 @@
     !(retire_push && retire_count == 3'(RETIRE_DEPTH))
   );
 
+  retire_link_free : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    !(current_valid && current.op == LINK_FRAME && current.alloc && retire_count >= 3'(RETIRE_DEPTH - 1))
+  );
+
   frame_in_own_ring : assert property (
     @(posedge clk) disable iff (!rst_n)
     !(link_go && current.op == LINK_FRAME && current.slot[8] != current.port)
--- a/rtl/fcrx_xlookup.sv
+++ b/rtl/fcrx_xlookup.sv
@@ -26,6 +26,9 @@
   input  logic [39:0]            retire_key,
   input  logic [10:0]            retire_entry,
   output logic                   retire_ready,
+  input  logic [2:0]             retire_claims,     // retire requests and allocating frames in the reorder buffer
+  output logic                   retire_drop,
+  output logic [39:0]            retire_drop_key,
   input  logic                   marker_valid,
   input  logic [1:0]             marker_slot,
   input  logic                   marker_internal,
@@ -292,8 +295,11 @@
   end
 
   // A retire splice removes the entry that a waiting retire was meant for. The waiting
-  // retire is dropped then, or it could later remove a new entry of the same key.
-  assign retire_cancel = splice_finish && s2.retire && s2.key == retire_key_q;
+  // retire is dropped then, or it could later remove a new entry of the same key. The
+  // reorder buffer drops the retires of the key that it still holds.
+  assign retire_cancel = retire_pending && splice_finish && s2.retire && s2.key == retire_key_q;
+  assign retire_drop = splice_finish && s2.retire;
+  assign retire_drop_key = s2.key;
 
   // MIGRATION SLOTS
   logic        free_valid;
@@ -407,12 +413,22 @@
   logic    prefer_port1;
   logic    issue;
   lookup_t issue_lookup;
+  logic [2:0] allocating;
+  logic    retire_hold;
+
+  // Every frame that allocates may end in an automatic retire. Headers wait while the
+  // retire queue has no room for one more beyond those already under way, so that a link
+  // never waits for the queue. Control lookups go on, since they drain it. The hold is
+  // registered, so it also counts the header issued in its cycle, and frames that leave
+  // are seen one cycle late.
+  assign allocating = 3'(s1_valid && s1.allocate) + 3'(s2_valid && s2.allocate) + 3'(link_valid && link.alloc)
+                      + 3'(issue_header && header_lookup[header_port].allocate);
 
   assign issue_open = !sweep_busy && link_ready && !s2_valid;
   assign control_request = splice_valid || fw_issue || (retire_pending && !retire_wait);
   assign control_busy = (s1_valid && s1.op != OP_FRAME) || (s2_valid && s2.op != OP_FRAME);
   assign issue_control = issue_open && control_request && !control_busy;
-  assign issue_header = issue_open && !issue_control && (hdr_valid != 2'b00);
+  assign issue_header = issue_open && !issue_control && (hdr_valid != 2'b00) && !retire_hold;
   assign header_port = hdr_valid[1] && (!hdr_valid[0] || prefer_port1);
   assign hdr_ready[0] = issue_header && !header_port;
   assign hdr_ready[1] = issue_header && header_port;
@@ -427,7 +443,9 @@
       prefer_port1 <= 1'b0;
       s1_valid <= 1'b0;
       s2_valid <= 1'b0;
+      retire_hold <= 1'b0;
     end else begin
+      retire_hold <= retire_claims + allocating >= 3'd3;
       if (issue_header) begin
         prefer_port1 <= !header_port;
       end
