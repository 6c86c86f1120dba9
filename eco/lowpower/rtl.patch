--- a/rtl/fcrx.sv
+++ b/rtl/fcrx.sv
@@ -318,6 +318,7 @@
     fcrx_sram_512x64 u_way (
       .clk        (clk_core),
       .rst_n      (core_rst_n),
+      .test_mode  (test_mode),
       .enable     (owner_enable[way]),
       .write      (owner_write[way]),
       .address    (owner_address[way]),
@@ -329,9 +330,12 @@
 
   // FRAME STORE BANKS
   for (genvar bank = 0; bank < 4; bank++) begin : g_frame
-    fcrx_sram_512x64 u_bank (
+    fcrx_sram_512x64 #(
+      .GATED (1'b0)
+    ) u_bank (
       .clk        (clk_core),
       .rst_n      (core_rst_n),
+      .test_mode  (test_mode),
       .enable     (bank_enable[bank]),
       .write      (bank_write[bank]),
       .address    (bank_address[bank]),
@@ -345,6 +349,7 @@
   fcrx_sram_512x32 u_desc (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
+    .test_mode  (test_mode),
     .enable     (desc_enable),
     .write      (desc_write),
     .address    (desc_address),
--- a/rtl/fcrx_rob.sv
+++ b/rtl/fcrx_rob.sv
@@ -451,7 +451,6 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      released <= '0;
       retire <= '0;
       ring_blocked <= '0;
       release_valid_q <= '0;
@@ -466,16 +465,62 @@
           ring_blocked[p] <= 1'b0;
         end
         if (retire_step[p]) begin
-          released[retire_slot[p]] <= 1'b0;
           retire[p] <= retire[p] + 9'd1;
         end
       end
+    end
+  end
+
+  // RELEASED FLAGS
+  // Kept in groups of 16 slots, each behind a clock gate that opens when a flag of the
+  // group is set or cleared. A release of the retiring slot wins.
+  logic [SLOTS-1:0] released_next;
+
+  always_comb begin
+    released_next = released;
+    for (int p = 0; p < 2; p++) begin
+      if (retire_step[p]) begin
+        released_next[retire_slot[p]] = 1'b0;
+      end
+    end
+    for (int r = 0; r < 3; r++) begin
+      if (release_valid_q[r]) begin
+        released_next[release_slot_q[r]] = 1'b1;
+      end
+    end
+  end
+
+  for (genvar group = 0; group < SLOTS / 16; group++) begin : g_released
+    logic        touch;
+    logic [15:0] flags;
+    logic        released_clk;
+
+    always_comb begin
+      touch = 1'b0;
+      for (int p = 0; p < 2; p++) begin
+        touch = touch || (retire_step[p] && retire_slot[p][8:4] == 5'(group));
+      end
       for (int r = 0; r < 3; r++) begin
-        if (release_valid_q[r]) begin
-          released[release_slot_q[r]] <= 1'b1;
-        end
+        touch = touch || (release_valid_q[r] && release_slot_q[r][8:4] == 5'(group));
       end
     end
+
+    fcrx_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (touch),
+      .test_enable (test_mode),
+      .gated_clk   (released_clk)
+    );
+
+    always_ff @(posedge released_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        flags <= '0;
+      end else begin
+        flags <= released_next[16 * group +: 16];
+      end
+    end
+
+    assign released[16 * group +: 16] = flags;
   end
 
   // COMPLETIONS
@@ -1165,24 +1210,56 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      link_queue <= '0;
       link_count <= '0;
       link_ready <= 1'b0;
     end else begin
-      if (link_go && link_count != 2'd0) begin
-        link_queue[0] <= link_queue[1];
-      end
-      if (link_valid && !link_taken) begin
-        link_queue[link_count - 2'(link_go)] <= arriving;
-      end
       link_count <= link_count + link_stored - 2'(link_go && link_count != 2'd0);
       link_ready <= link_count + link_stored - 2'(link_go && link_count != 2'd0) == 2'd0;
     end
   end
 
+  // LINK QUEUE ENTRIES
+  // Each entry has its own clock gate, open for the shift and for the arriving link.
+  queued_link_t [LINK_DEPTH-1:0] link_queue_next;
+  logic [LINK_DEPTH-1:0]         link_load;
+
+  always_comb begin
+    link_queue_next = link_queue;
+    link_load = '0;
+    if (link_go && link_count != 2'd0) begin
+      link_queue_next[0] = link_queue[1];
+      link_load[0] = 1'b1;
+    end
+    if (link_valid && !link_taken) begin
+      link_queue_next[link_count - 2'(link_go)] = arriving;
+      link_load[link_count - 2'(link_go)] = 1'b1;
+    end
+  end
+
+  for (genvar entry = 0; entry < LINK_DEPTH; entry++) begin : g_link
+    queued_link_t value;
+    logic         link_clk;
+
+    fcrx_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (link_load[entry]),
+      .test_enable (test_mode),
+      .gated_clk   (link_clk)
+    );
+
+    always_ff @(posedge link_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        value <= '0;
+      end else begin
+        value <= link_queue_next[entry];
+      end
+    end
+
+    assign link_queue[entry] = value;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      done_queue <= '0;
       done_head <= '0;
       done_count <= '0;
       open_linked <= '0;
@@ -1200,7 +1277,6 @@
       pending_entry <= '0;
       held_valid <= '0;
       held_slot <= '0;
-      held_words <= '0;
       marker_key <= '0;
       marker_quiet <= '0;
     end else begin
@@ -1214,9 +1290,6 @@
           pending_list[p] <= target;
         end
 
-        if (done_push[p]) begin
-          done_queue[p][3'(done_head[p] + done_count[p][2:0])] <= emit_finish[p];
-        end
         if (done_pop[p]) begin
           done_head[p] <= done_head[p] + 3'd1;
         end
@@ -1241,7 +1314,6 @@
         if (link_valid && link.op == LINK_FRAME && link.port == 1'(p)) begin
           held_valid[p] <= 1'b1;
           held_slot[p] <= link.slot;
-          held_words[p] <= link.head_words;
         end
 
         if (linked_frame[p]) begin
@@ -1263,6 +1335,58 @@
     end
   end
 
+  // HELD WORDS AND DONE QUEUES
+  // Each behind a clock gate that opens only when it is written.
+  for (genvar p = 0; p < 2; p++) begin : g_port_state
+    logic         held_load;
+    logic [127:0] words;
+    logic         held_clk;
+
+    assign held_load = link_valid && link.op == LINK_FRAME && link.port == 1'(p);
+
+    fcrx_clock_gate u_held_gate (
+      .clk         (clk),
+      .enable      (held_load),
+      .test_enable (test_mode),
+      .gated_clk   (held_clk)
+    );
+
+    always_ff @(posedge held_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        words <= '0;
+      end else begin
+        words <= link.head_words;
+      end
+    end
+
+    assign held_words[p] = words;
+
+    for (genvar entry = 0; entry < DONE_DEPTH; entry++) begin : g_done
+      logic    done_load;
+      finish_t value;
+      logic    done_clk;
+
+      assign done_load = done_push[p] && 3'(done_head[p] + done_count[p][2:0]) == 3'(entry);
+
+      fcrx_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (done_load),
+        .test_enable (test_mode),
+        .gated_clk   (done_clk)
+      );
+
+      always_ff @(posedge done_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          value <= '0;
+        end else begin
+          value <= emit_finish[p];
+        end
+      end
+
+      assign done_queue[p][entry] = value;
+    end
+  end
+
   // RETIRE REQUESTS
   // A retire splice drops every queued retire of its key. A dropped retire is pointed at
   // the neighbouring set, which can never hold its key, so its lookup finds nothing.
@@ -1290,21 +1414,46 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The queue's clock is gated to the cycles that push, pop or drop.
+  logic                          retire_pop;
+  logic [RETIRE_DEPTH-1:0][50:0] retire_queue_next;
+  logic                          retire_touch;
+  logic                          retire_clk;
+
+  assign retire_pop = retire_valid && retire_ready;
+  assign retire_touch = retire_drop || retire_pop || retire_push;
+
+  always_comb begin
+    retire_queue_next = retire_kept;
+    if (retire_pop) begin
+      for (int e = 0; e < RETIRE_DEPTH - 1; e++) begin
+        retire_queue_next[e] = retire_kept[e + 1];
+      end
+    end
+    if (retire_push) begin
+      retire_queue_next[2'(retire_count - 3'(retire_pop))] = retire_new;
+    end
+  end
+
+  fcrx_clock_gate u_retire_gate (
+    .clk         (clk),
+    .enable      (retire_touch),
+    .test_enable (test_mode),
+    .gated_clk   (retire_clk)
+  );
+
+  always_ff @(posedge retire_clk or negedge rst_n) begin
     if (!rst_n) begin
       retire_queue <= '0;
+    end else begin
+      retire_queue <= retire_queue_next;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       retire_count <= '0;
     end else begin
-      automatic logic retire_pop = retire_valid && retire_ready;
-      retire_queue <= retire_kept;
-      if (retire_pop) begin
-        for (int e = 0; e < RETIRE_DEPTH - 1; e++) begin
-          retire_queue[e] <= retire_kept[e + 1];
-        end
-      end
-      if (retire_push) begin
-        retire_queue[2'(retire_count - 3'(retire_pop))] <= retire_new;
-      end
       retire_count <= retire_count + 3'(retire_push) - 3'(retire_pop);
     end
   end
@@ -1322,6 +1471,7 @@
   ) u_sched (
     .clk             (clk),
     .rst_n           (rst_n),
+    .test_mode       (test_mode),
     .frame_request   (frame_offer),
     .marker_request  (marker_offer),
     .head_deep       (head_deep),
--- a/rtl/fcrx_sched.sv
+++ b/rtl/fcrx_sched.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    test_mode,
 
   // LIST HEADS
   input  logic [LISTS-1:0]        frame_request,   // head frame complete, no marker ahead of it
@@ -509,7 +510,6 @@
   // STAGING UPDATE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage_data <= '0;
       stage_tag <= '0;
       stage_ready <= '0;
       alloc_seq <= '0;
@@ -521,7 +521,6 @@
       if (insert_valid) begin
         for (int w = 0; w < 2; w++) begin
           if (w < int'(insert_count)) begin
-            stage_data[stage_index_t'(alloc_seq + 10'(w))] <= insert_data[w];
             stage_tag[stage_index_t'(alloc_seq + 10'(w))] <= insert_tag[w];
             if (!bypass) begin
               stage_ready[stage_index_t'(alloc_seq + 10'(w))] <= 1'b1;
@@ -545,7 +544,6 @@
 
       for (int b = 0; b < 4; b++) begin
         if (track_valid[2][b]) begin
-          stage_data[track_position[2][b]] <= bank_read_data[b];
           stage_ready[track_position[2][b]] <= 1'b1;
         end
       end
@@ -628,6 +626,52 @@
     end
   end
 
+  // STAGING DATA
+  // Each position sits behind a clock gate that opens only for a write to it. The later
+  // write wins, as in the staging update above.
+  for (genvar position = 0; position < STAGE; position++) begin : g_stage
+    logic        load;
+    logic [63:0] value;
+    logic [63:0] data;
+    logic        stage_clk;
+
+    always_comb begin
+      load = 1'b0;
+      value = data;
+      if (insert_valid) begin
+        for (int w = 0; w < 2; w++) begin
+          if (w < int'(insert_count) && stage_index_t'(alloc_seq + 10'(w)) == stage_index_t'(position)) begin
+            load = 1'b1;
+            value = insert_data[w];
+          end
+        end
+      end
+      for (int b = 0; b < 4; b++) begin
+        if (track_valid[2][b] && track_position[2][b] == stage_index_t'(position)) begin
+          load = 1'b1;
+          value = bank_read_data[b];
+        end
+      end
+    end
+
+    fcrx_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (test_mode),
+      .gated_clk   (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        data <= '0;
+      end else begin
+        data <= value;
+      end
+    end
+
+    assign stage_data[position] = data;
+  end
+
   // OUTPUT REGISTER AND SKID BUFFER
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/fcrx_sram_512x32.sv
+++ b/rtl/fcrx_sram_512x32.sv
@@ -2,6 +2,7 @@
 module fcrx_sram_512x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [8:0]  address,
@@ -33,9 +34,29 @@
     .A_BIST_BM   (32'd0)
   );
 
-  // Read data is captured at the edge after the read, with no logic in front.
+  // Read data is captured at the edge after an access, with no logic in front. The
+  // macro's output changes only at an enabled edge, so the capture is gated to the edge
+  // that follows one.
+  logic accessed;
+  logic capture_clk;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      accessed <= 1'b0;
+    end else begin
+      accessed <= enable;
+    end
+  end
+
+  fcrx_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (accessed),
+    .test_enable (test_mode),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
       read_data <= '0;
     end else begin
       read_data <= macro_data;
--- a/rtl/fcrx_sram_512x64.sv
+++ b/rtl/fcrx_sram_512x64.sv
@@ -1,7 +1,10 @@
 // Single-port 512x64 SRAM macro with its read data registered.
-module fcrx_sram_512x64 (
+module fcrx_sram_512x64 #(
+  parameter bit GATED = 1'b1                   // capture clock gated to the edge after an access
+) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [8:0]  address,
@@ -33,8 +36,33 @@
     .A_BIST_BM   (64'd0)
   );
 
-  // Read data is captured at the edge after the read, with no logic in front.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Read data is captured at the edge after an access, with no logic in front. The
+  // macro's output changes only at an enabled edge, so the capture may be gated to the
+  // edge that follows one.
+  logic capture_clk;
+
+  if (GATED) begin : g_gated
+    logic accessed;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        accessed <= 1'b0;
+      end else begin
+        accessed <= enable;
+      end
+    end
+
+    fcrx_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (accessed),
+      .test_enable (test_mode),
+      .gated_clk   (capture_clk)
+    );
+  end else begin : g_free
+    assign capture_clk = clk;
+  end
+
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_data <= '0;
     end else begin
