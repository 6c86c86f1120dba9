--- a/rtl/fcrx_cdc_fifo.sv
+++ b/rtl/fcrx_cdc_fifo.sv
@@ -5,6 +5,7 @@
   // WRITE SIDE
   input  logic             clk_write,
   input  logic             rst_write_n,
+  input  logic             rst_entry_n,        // the read side's reset in the write clock
   input  logic             test_mode,
   input  logic             write,
   input  logic [WIDTH-1:0] write_data,
@@ -23,12 +24,6 @@
   localparam int MAX_OCCUPANCY = 4;
 
   // WRITE POINTER
-  // A write-side reset clears the pointer and the entries at once. The reader
-  // holds its own pointer at zero while writer_up is low, and words written
-  // after the release wait until it rises. Until writer_up has fallen, up to
-  // three cleared words can still be read. They carry no SOF or EOF, and the
-  // parser aborts the frame that they fall into.
-  logic       write_alive;
   logic [3:0] write_bin;
   logic [3:0] write_bin_next;
   logic [3:0] write_gray;
@@ -37,21 +32,19 @@
 
   always_ff @(posedge clk_write or negedge rst_write_n) begin
     if (!rst_write_n) begin
-      write_alive <= 1'b0;
       write_bin <= '0;
       write_gray <= '0;
-    end else begin
-      write_alive <= 1'b1;
-      if (write) begin
-        write_bin <= write_bin_next;
-        write_gray <= write_bin_next ^ (write_bin_next >> 1);
-      end
+    end else if (write) begin
+      write_bin <= write_bin_next;
+      write_gray <= write_bin_next ^ (write_bin_next >> 1);
     end
   end
 
   // ENTRIES
   // Each entry has its own clock gate, so the MAC inputs reach the flops with
-  // only the write decode in front of them.
+  // only the write decode in front of them. A write-side reset leaves the
+  // entries as they are, since the reader may be taking a word at the moment
+  // it falls. Only the read side's reset clears them.
   logic [DEPTH-1:0][WIDTH-1:0] entry;
 
   for (genvar index = 0; index < DEPTH; index++) begin : g_entry
@@ -65,8 +58,8 @@
       .gated_clk   (entry_clk)
     );
 
-    always_ff @(posedge entry_clk or negedge rst_write_n) begin
-      if (!rst_write_n) begin
+    always_ff @(posedge entry_clk or negedge rst_entry_n) begin
+      if (!rst_entry_n) begin
         value <= '0;
       end else begin
         value <= write_data;
@@ -77,15 +70,19 @@
   end
 
   // READ POINTER
+  // The write-side reset reaches the reader through a reset synchronizer, so
+  // writer_up falls at once with it and the reader stops before the cleared
+  // write pointer can reach it. The pointer synchronizer keeps the read reset,
+  // so that a word written just after the release is not held back.
   logic [3:0] write_gray_sync;
   logic [3:0] read_bin;
   logic [3:0] read_gray;
 
-  fcrx_sync u_alive_sync (
-    .clk      (clk_read),
-    .rst_n    (rst_read_n),
-    .async_in (write_alive),
-    .sync_out (writer_up)
+  fcrx_reset_sync u_writer_reset_sync (
+    .clk       (clk_read),
+    .rst_in_n  (rst_write_n),
+    .test_mode (test_mode),
+    .rst_out_n (writer_up)
   );
 
   fcrx_sync #(
@@ -134,4 +131,7 @@
   assert property (@(posedge clk_read) disable iff (!rst_read_n) writer_up !== 1'b1 || !(read && empty))
     else $error("fcrx_cdc_fifo: read while empty");
 
+  assert property (@(posedge clk_read) disable iff (!rst_read_n) !rst_write_n |-> !writer_up && !read)
+    else $error("fcrx_cdc_fifo: read side open while the write side is in reset");
+
 endmodule
--- a/rtl/fcrx_regs.sv
+++ b/rtl/fcrx_regs.sv
@@ -106,6 +106,10 @@
   // the core is out of reset and idle, which also covers an access that the
   // core still finishes after a register reset. A core reset during an access
   // withdraws the request, and the access starts again once the core is back.
+  logic request_rise;
+
+  assign request_rise = !reg_ack && !request && reg_req && core_up_sync && !core_busy_sync;
+
   always_ff @(posedge clk_reg or negedge rst_reg_n) begin
     if (!rst_reg_n) begin
       request <= 1'b0;
@@ -127,18 +131,21 @@
         reg_rdata <= result_data;
         reg_error <= result_error;
       end
-    end else if (reg_req && core_up_sync && !core_busy_sync) begin
+    end else if (request_rise) begin
       request <= 1'b1;
     end
   end
 
-  // Held for the core until the acknowledge comes back.
-  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
-    if (!rst_reg_n) begin
+  // REQUEST FIELDS
+  // Loaded only as the request rises, and kept until the next one. The core
+  // may still start on them as the register reset falls, so only the core
+  // reset clears them.
+  always_ff @(posedge clk_reg or negedge core_rst_reg_n) begin
+    if (!core_rst_reg_n) begin
       hold_write <= 1'b0;
       hold_addr <= '0;
       hold_wdata <= '0;
-    end else if (!request && !reg_ack) begin
+    end else if (request_rise) begin
       hold_write <= reg_write;
       hold_addr <= reg_addr;
       hold_wdata <= reg_wdata;
@@ -146,6 +153,21 @@
   end
 
   // CORE CLOCK SIDE
+
+  // REGISTER RESET IN THE CORE CLOCK
+  // Clears the copy of the request at once, so that the core starts no access
+  // once the register side has dropped it, and clears the result.
+  logic reg_rst_core_n;
+  logic request_rst_n;
+
+  fcrx_reset_sync u_reg_reset_sync (
+    .clk       (clk_core),
+    .rst_in_n  (rst_reg_n),
+    .test_mode (test_mode),
+    .rst_out_n (reg_rst_core_n)
+  );
+
+  assign request_rst_n = rst_core_n & reg_rst_core_n;
 
   // REQUEST IN THE CORE CLOCK
   // After a core reset a request is served only once it has been seen low, so
@@ -157,7 +179,7 @@
 
   fcrx_sync u_request_sync (
     .clk      (clk_core),
-    .rst_n    (rst_core_n),
+    .rst_n    (request_rst_n),
     .async_in (request),
     .sync_out (request_sync)
   );
@@ -348,8 +370,6 @@
       access_state <= ACCESS_IDLE;
       core_busy <= 1'b0;
       core_ack <= 1'b0;
-      result_data <= '0;
-      result_error <= 1'b0;
       fw_valid <= 1'b0;
       fw_req <= '0;
       command_op <= 1'b0;
@@ -374,7 +394,6 @@
         ACCESS_IDLE: begin
           if (issue) begin
             core_busy <= 1'b1;
-            result_data <= '0;
             fw_valid <= 1'b1;
             fw_req.op <= hold_addr == ADDR_DRAIN_ACK ? FW_DRAIN_ACK : hold_wdata[2:0];
             fw_req.s_id <= cmd_sid;
@@ -385,8 +404,6 @@
           end else if (start) begin
             core_busy <= 1'b1;
             core_ack <= 1'b1;
-            result_data <= hold_write ? '0 : read_value;
-            result_error <= hold_write ? !writable : !readable;
             access_state <= ACCESS_ACK;
           end
         end
@@ -396,10 +413,27 @@
       endcase
 
       if (finish) begin
-        result_error <= fw_rsp.error;
         core_ack <= 1'b1;
         access_state <= ACCESS_ACK;
       end
+    end
+  end
+
+  // RESULT
+  // Written only while core_ack is low or as it rises. The register side may
+  // take it at the moment the core reset falls, so only the register reset
+  // clears it.
+  always_ff @(posedge clk_core or negedge reg_rst_core_n) begin
+    if (!reg_rst_core_n) begin
+      result_data <= '0;
+      result_error <= 1'b0;
+    end else if (issue) begin
+      result_data <= '0;
+    end else if (start) begin
+      result_data <= hold_write ? '0 : read_value;
+      result_error <= hold_write ? !writable : !readable;
+    end else if (finish) begin
+      result_error <= fw_rsp.error;
     end
   end
 
@@ -438,4 +472,15 @@
     end
   end
 
+  // CROSSING CHECKS
+  fields_held_for_core : assert property (
+    @(posedge clk_core) disable iff (!rst_core_n)
+    !request_sync || $stable({hold_write, hold_addr, hold_wdata})
+  );
+
+  result_held_for_register : assert property (
+    @(posedge clk_reg) disable iff (!rst_reg_n)
+    !(request && core_up_sync && core_ack_sync) || $stable({result_data, result_error})
+  );
+
 endmodule
--- a/rtl/fcrx_rob.sv
+++ b/rtl/fcrx_rob.sv
@@ -71,7 +71,8 @@
   localparam int LIST_BITS = $clog2(LISTS);
   localparam int EXCEPTION_INDEX = QUEUES;
   localparam int PARK_INDEX = QUEUES + 1;
-  localparam int WRITE_DEPTH = 4;
+  localparam int WRITE_DEPTH = 8;              // port 1 held five words at most under short frames with no gap
+  localparam int WRITE_COUNT_BITS = $clog2(WRITE_DEPTH + 1);
   localparam int DONE_DEPTH = 8;
   localparam int RETIRE_DEPTH = 4;
   localparam int LINK_DEPTH = 2;
@@ -225,7 +226,7 @@
 
   write_entry_t [1:0][WRITE_DEPTH-1:0] write_queue; // oldest first, shifted on each pop
   logic [1:0][WRITE_DEPTH-1:0] write_done;      // written ahead of an older word
-  logic [1:0][2:0]     write_count;
+  logic [1:0][WRITE_COUNT_BITS-1:0] write_count;
 
   logic [1:0]          write_push;
   write_entry_t [1:0]  write_new;
@@ -325,13 +326,13 @@
   always_comb begin
     bank_free = 4'hF;
     for (int p = 0; p < 2; p++) begin
-      bank_open = write_count[p] <= 3'd1 ? bank_free & ~bank_wanted : bank_free;
+      bank_open = write_count[p] <= WRITE_COUNT_BITS'(1) ? bank_free & ~bank_wanted : bank_free;
       write_go[p] = '0;
       write_bank[p] = '0;
       write_row[p] = '0;
       write_data[p] = '0;
       for (int e = 0; e < 3; e++) begin
-        write_need[p][e] = write_count[p] > 3'(e) && write_queue[p][e].write && !write_done[p][e];
+        write_need[p][e] = write_count[p] > WRITE_COUNT_BITS'(e) && write_queue[p][e].write && !write_done[p][e];
       end
       for (int e = 0; e < 3; e++) begin
         if (write_need[p][e] && bank_open[write_queue[p][e].bank] && write_go[p] == '0) begin
@@ -345,9 +346,9 @@
         bank_free[write_bank[p]] = 1'b0;
       end
       write_top[p] = write_queue[p][0];
-      write_done_set[p] = write_done[p] | {1'b0, write_go[p][2:1], 1'b0};
-      write_pop[p] = write_count[p] != 3'd0 && (!write_need[p][0] || write_go[p][0]);
-      write_pop_second[p] = write_pop[p] && write_count[p] >= 3'd2 && !write_queue[p][1].finish
+      write_done_set[p] = write_done[p] | WRITE_DEPTH'({write_go[p][2:1], 1'b0});
+      write_pop[p] = write_count[p] != '0 && (!write_need[p][0] || write_go[p][0]);
+      write_pop_second[p] = write_pop[p] && write_count[p] >= WRITE_COUNT_BITS'(2) && !write_queue[p][1].finish
                             && write_done[p][1];
     end
   end
@@ -403,18 +404,21 @@
         word_count[p] <= count_next[p];
         unlinked[p] <= unlinked[p] + 4'(admitted[p]) - 4'(linked_frame[p]);
         for (int e = 0; e < WRITE_DEPTH; e++) begin
-          automatic logic [2:0] from = 3'(e) + 3'(write_pop[p]) + 3'(write_pop_second[p]);
-          if (write_push[p] && 3'(e) == write_count[p] - 3'(write_pop[p]) - 3'(write_pop_second[p])) begin
+          automatic logic [WRITE_COUNT_BITS-1:0] from = WRITE_COUNT_BITS'(e) + WRITE_COUNT_BITS'(write_pop[p])
+                                                        + WRITE_COUNT_BITS'(write_pop_second[p]);
+          if (write_push[p] && WRITE_COUNT_BITS'(e) == write_count[p] - WRITE_COUNT_BITS'(write_pop[p])
+                                                     - WRITE_COUNT_BITS'(write_pop_second[p])) begin
             write_queue[p][e] <= write_new[p];
             write_done[p][e] <= 1'b0;
-          end else if (from < 3'(WRITE_DEPTH)) begin
-            write_queue[p][e] <= write_queue[p][2'(from)];
-            write_done[p][e] <= write_done_set[p][2'(from)];
+          end else if (from < WRITE_COUNT_BITS'(WRITE_DEPTH)) begin
+            write_queue[p][e] <= write_queue[p][from[$clog2(WRITE_DEPTH)-1:0]];
+            write_done[p][e] <= write_done_set[p][from[$clog2(WRITE_DEPTH)-1:0]];
           end else begin
             write_done[p][e] <= 1'b0;
           end
         end
-        write_count[p] <= write_count[p] + 3'(write_push[p]) - 3'(write_pop[p]) - 3'(write_pop_second[p]);
+        write_count[p] <= write_count[p] + WRITE_COUNT_BITS'(write_push[p]) - WRITE_COUNT_BITS'(write_pop[p])
+                          - WRITE_COUNT_BITS'(write_pop_second[p]);
       end
     end
   end
@@ -857,6 +861,9 @@
             next.head_complete = read_word.spare[0];
             next.head_aborted = read_word.spare[1];
             next.head_length = read_word.length;
+          end
+          // A completion during the read gives the reason only for a CRC error.
+          if (!lists[i].head_known || lists[i].head_reason != REASON_CRC) begin
             next.head_reason = read_word.reason;
           end
         end else if (lists[i].second_pending && lists[i].head_next == track_slot[2]) begin
@@ -868,6 +875,8 @@
             next.second_complete = read_word.spare[0];
             next.second_aborted = read_word.spare[1];
             next.second_length = read_word.length;
+          end
+          if (!lists[i].second_known || lists[i].second_reason != REASON_CRC) begin
             next.second_reason = read_word.reason;
           end
         end
@@ -878,6 +887,7 @@
         next.second_pending = 1'b1;
         next.second_known = 1'b0;
         next.second_complete = 1'b0;
+        next.second_reason = REASON_NONE;
       end
 
       // Pop at the head
@@ -904,20 +914,26 @@
           next.head_next = next.second_next;
           next.head_markers = next.second_markers;
           next.second_valid = 1'b0;
+          next.second_known = 1'b0;
           if (pop_chain) begin
             next.second_pending = 1'b1;
-            next.second_known = 1'b0;
             next.second_complete = 1'b0;
+            next.second_reason = REASON_NONE;
           end
         end else begin
-          // A read-ahead still in flight becomes the read of the new head.
+          // The pop reads the new head, unless a read-ahead still in flight becomes that read.
           next.head = lists[i].head_next;
           next.head_loaded = 1'b0;
-          next.head_known = next.second_known;
-          next.head_complete = next.second_complete;
-          next.head_aborted = next.second_aborted;
-          next.head_length = next.second_length;
-          next.head_reason = next.second_reason;
+          next.head_known = 1'b0;
+          next.head_complete = 1'b0;
+          next.head_reason = REASON_NONE;
+          if (next.second_pending) begin
+            next.head_known = next.second_known;
+            next.head_complete = next.second_complete;
+            next.head_aborted = next.second_aborted;
+            next.head_length = next.second_length;
+            next.head_reason = next.second_reason;
+          end
           next.second_pending = 1'b0;
           next.second_known = 1'b0;
         end
@@ -965,19 +981,35 @@
 
       // Link in lookup order
       // The old tail of a two-item list becomes its second item, and its descriptor is at
-      // hand, so it fills the read-ahead and a list of three needs no descriptor read.
+      // hand, so a frame link or a splice fills the read-ahead and a list of three needs no
+      // descriptor read. A splice onto one item fills it from the park list's head. A pop
+      // granted in the link cycle relies on this, because the grant saw a list that needed
+      // no descriptor read.
+      if (i < SCHED_LISTS && linked && current.op == LINK_SPLICE && parked.filled && !parked.single
+          && next.filled && next.single) begin
+        next.second_valid = 1'b1;
+        next.second_known = 1'b0;
+        next.second_complete = parked.head_complete;
+        next.second_aborted = parked.head_aborted;
+        next.second_length = parked.head_length;
+        next.second_reason = parked.head_reason;
+        next.second_markers = parked.head_markers;
+        next.second_next = parked.head_next;
+      end
+      if (i < SCHED_LISTS && linked && (current.op == LINK_FRAME || (current.op == LINK_SPLICE && parked.filled))
+          && next.filled && !next.single && next.head_next == next.tail
+          && !next.second_valid && !next.second_pending) begin
+        next.second_valid = 1'b1;
+        next.second_known = 1'b0;
+        next.second_complete = next.tail_complete;
+        next.second_aborted = next.tail_aborted;
+        next.second_length = next.tail_length;
+        next.second_reason = next.tail_reason;
+        next.second_markers = next.tail_markers;
+        next.second_next = current.op == LINK_FRAME ? current.slot : parked.head;
+      end
+
       if (linked && current.op == LINK_FRAME) begin
-        if (i < SCHED_LISTS && next.filled && !next.single && next.head_next == next.tail
-            && !next.second_valid && !next.second_pending) begin
-          next.second_valid = 1'b1;
-          next.second_known = 1'b0;
-          next.second_complete = next.tail_complete;
-          next.second_aborted = next.tail_aborted;
-          next.second_length = next.tail_length;
-          next.second_reason = next.tail_reason;
-          next.second_markers = next.tail_markers;
-          next.second_next = current.slot;
-        end
         if (!next.filled) begin
           next.filled = 1'b1;
           next.single = 1'b1;
@@ -1382,7 +1414,7 @@
   for (genvar p = 0; p < 2; p++) begin : g_port_checks
     write_queue_room : assert property (
       @(posedge clk) disable iff (!rst_n)
-      !(write_push[p] && write_count[p] == 3'(WRITE_DEPTH) && !write_pop[p])
+      !(write_push[p] && write_count[p] == WRITE_COUNT_BITS'(WRITE_DEPTH) && !write_pop[p])
     );
 
     one_frame_end_per_cycle : assert property (
@@ -1418,6 +1450,37 @@
     );
   end
 
+  // The descriptor reads are passed in, so that the assertions see their sampled values.
+  function automatic logic read_in_flight(input logic [2:0] valid, input list_index_t [2:0] read_list,
+                                          input logic [2:0][8:0] read_slot, input list_index_t list,
+                                          input logic [8:0] slot);
+    logic found;
+    found = 1'b0;
+    for (int k = 0; k < 3; k++) begin
+      found = found || (valid[k] && read_list[k] == list && read_slot[k] == slot);
+    end
+    return found;
+  endfunction
+
+  for (genvar i = 0; i < SCHED_LISTS; i++) begin : g_read_checks
+    head_read_in_flight : assert property (
+      @(posedge clk) disable iff (!rst_n)
+      !lists[i].filled || lists[i].single || lists[i].head_loaded
+      || read_in_flight(track_valid, track_list, track_slot, list_index_t'(i), lists[i].head)
+    );
+
+    second_read_in_flight : assert property (
+      @(posedge clk) disable iff (!rst_n)
+      !lists[i].second_pending
+      || read_in_flight(track_valid, track_list, track_slot, list_index_t'(i), lists[i].head_next)
+    );
+
+    second_known_own_item : assert property (
+      @(posedge clk) disable iff (!rst_n)
+      !lists[i].second_known || lists[i].second_valid || lists[i].second_pending
+    );
+  end
+
   link_queue_room : assert property (
     @(posedge clk) disable iff (!rst_n)
     !(link_valid && !link_taken && link_count == 2'(LINK_DEPTH))
--- a/rtl/fcrx_rx_port.sv
+++ b/rtl/fcrx_rx_port.sv
@@ -116,6 +116,7 @@
   ) u_fifo (
     .clk_write   (clk_mac),
     .rst_write_n (writer_rst_n),
+    .rst_entry_n (fifo_write_rst_n),
     .test_mode   (test_mode),
     .write       (fifo_write),
     .write_data  (write_word),
