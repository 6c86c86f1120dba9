--- a/rtl/fcrx_rob.sv
+++ b/rtl/fcrx_rob.sv
@@ -304,16 +304,21 @@
   end
 
   // BANK ARBITRATION
-  // With the slot rotation the two writers do not stay a bank apart, so a writer whose oldest
-  // word is blocked writes one of its next two words and marks it done. Its frame still ends
-  // in queue order. A writer with one word queued also leaves the reader's next two banks
+  // The writer with more words queued chooses its bank first, port 0 on a tie, so the
+  // fuller queue always writes its oldest word and never grows. With the slot rotation the
+  // two writers do not stay a bank apart, so a writer whose oldest word is blocked writes
+  // one of its next two words and marks it done, and a later pop takes it with the oldest.
+  // Two pops in one cycle end at most one frame, because the completions take one frame
+  // end a cycle. A writer with one word queued also leaves the reader's next two banks
   // alone, because at line rate the reader finds too few free banks otherwise.
+  logic               write_lead;               // port 1 chooses first
   logic [1:0][2:0]    write_need;
   logic [1:0][WRITE_DEPTH-1:0] write_done_set;  // with this cycle's writes ahead of the oldest
   logic [1:0][2:0]    write_go;
   logic [1:0]         write_pop;
   logic [1:0]         write_pop_second;
-  write_entry_t [1:0] write_top;
+  logic [1:0]         write_second_ready;      // entry 1 written, now or before, or not a write
+  write_entry_t [1:0] write_top;                // entry whose frame end the pops report
   logic [1:0][1:0]    write_bank;
   logic [1:0][7:0]    write_row;
   logic [1:0][63:0]   write_data;
@@ -324,13 +329,21 @@
   logic [3:0][8:0]    read_address;
 
   always_comb begin
+    write_lead = write_count[1] > write_count[0];
     bank_free = 4'hF;
-    for (int p = 0; p < 2; p++) begin
+    write_need = '0;
+    write_go = '0;
+    write_bank = '0;
+    write_row = '0;
+    write_data = '0;
+    write_done_set = '0;
+    write_pop = '0;
+    write_second_ready = '0;
+    write_pop_second = '0;
+    write_top = '0;
+    for (int step = 0; step < 2; step++) begin
+      automatic logic p = 1'(step) ^ write_lead;
       bank_open = write_count[p] <= WRITE_COUNT_BITS'(1) ? bank_free & ~bank_wanted : bank_free;
-      write_go[p] = '0;
-      write_bank[p] = '0;
-      write_row[p] = '0;
-      write_data[p] = '0;
       for (int e = 0; e < 3; e++) begin
         write_need[p][e] = write_count[p] > WRITE_COUNT_BITS'(e) && write_queue[p][e].write && !write_done[p][e];
       end
@@ -345,11 +358,12 @@
       if (write_go[p] != '0) begin
         bank_free[write_bank[p]] = 1'b0;
       end
-      write_top[p] = write_queue[p][0];
       write_done_set[p] = write_done[p] | WRITE_DEPTH'({write_go[p][2:1], 1'b0});
       write_pop[p] = write_count[p] != '0 && (!write_need[p][0] || write_go[p][0]);
-      write_pop_second[p] = write_pop[p] && write_count[p] >= WRITE_COUNT_BITS'(2) && !write_queue[p][1].finish
-                            && write_done[p][1];
+      write_second_ready[p] = !write_need[p][1] || write_go[p][1];
+      write_pop_second[p] = write_pop[p] && write_count[p] >= WRITE_COUNT_BITS'(2) && write_second_ready[p]
+                            && !(write_queue[p][0].finish && write_queue[p][1].finish);
+      write_top[p] = write_pop_second[p] && write_queue[p][1].finish ? write_queue[p][1] : write_queue[p][0];
     end
   end
 
@@ -616,7 +630,6 @@
   logic [MSLOTS-1:0]            grant_mask;
   logic                         pop_valid;        // the grant of the previous cycle
   logic                         pop_marker;
-  logic                         pop_deep;
   list_index_t                  pop_index;
   logic [MSLOTS-1:0]            pop_marker_bit;   // a marker linked after the grant may sit lower
   logic                         read_blocked;
@@ -644,15 +657,47 @@
   logic [8:0]          desc_address_next;
   logic [31:0]         desc_data_next;
   logic [31:0]         desc_mask_next;
-  logic [2:0]          track_valid;
-  list_index_t [2:0]   track_list;
-  logic [2:0][8:0]     track_slot;
+  logic [1:0]          track_valid;
+  list_index_t [1:0]   track_list;
+  logic [1:0][8:0]     track_slot;
   logic                track_issue;
   logic [8:0]          track_issue_slot;
   list_index_t         track_issue_list;
   logic [SCHED_LISTS-1:0] prefetch_want;
   logic                prefetch_go;
   list_index_t         prefetch_index;
+  // The two spare bits of a returned descriptor are not used.
+  /* verilator lint_off UNUSEDSIGNAL */
+  fcrx_desc_t          read_word;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [LISTS-1:0]    head_returned;            // the head's descriptor arrives this cycle
+  logic [LISTS-1:0]    second_returned;          // the read-ahead arrives this cycle
+  logic [(1 << LIST_BITS)-1:0][8:0] head_next_now;  // by list index, zero past the last list
+  logic [(1 << LIST_BITS)-1:0][8:0] second_next_now;
+
+  // DESCRIPTOR READ RETURN
+  // A descriptor is used in the cycle it arrives, and its next field can address the
+  // following read at once. A list is then popped every two cycles, because each pop starts
+  // the read of the item after its new head and that read returns two cycles later.
+  always_comb begin
+    read_word = desc_read_data;
+    head_returned = '0;
+    second_returned = '0;
+    head_next_now = '0;
+    second_next_now = '0;
+    for (int i = 0; i < LISTS; i++) begin
+      head_next_now[i] = lists[i].head_next;
+      second_next_now[i] = lists[i].second_next;
+    end
+    for (int i = 0; i < SCHED_LISTS; i++) begin
+      head_returned[i] = track_valid[1] && track_list[1] == list_index_t'(i) && !lists[i].head_loaded
+                         && lists[i].head == track_slot[1];
+      second_returned[i] = track_valid[1] && track_list[1] == list_index_t'(i) && !head_returned[i]
+                           && lists[i].second_pending && lists[i].head_next == track_slot[1];
+      head_next_now[i] = head_returned[i] ? read_word.next : lists[i].head_next;
+      second_next_now[i] = second_returned[i] ? read_word.next : lists[i].second_next;
+    end
+  end
 
   always_comb begin
     completion_go = pending_valid != 2'b00 && !pop_access;
@@ -682,10 +727,6 @@
               && !(current.op == LINK_FRAME && open_linked[current_port])
               && !(current.op == LINK_FRAME && current.alloc && retire_count >= 3'(RETIRE_DEPTH - 1));
 
-    // A pending completion or a waiting link keeps the scheduler off lists whose pop reads the
-    // descriptor RAM, so that neither waits behind a run of such pops.
-    read_blocked = pending_valid != 2'b00 || link_count != 2'd0;
-
     // A granted list is popped at the next edge and is not offered in between. This keeps the
     // round robin out of the descriptor port decision.
     grant_index = '0;
@@ -700,10 +741,12 @@
     marker_offer = marker_request & ~pop_hold;
 
     // Read-ahead
+    // A head that arrives now starts its read-ahead in the same cycle. A granted list that
+    // wants one reads at its pop instead.
     prefetch_index = '0;
     for (int i = SCHED_LISTS - 1; i >= 0; i--) begin
-      prefetch_want[i] = lists[i].filled && !lists[i].single && lists[i].head_loaded
-                         && lists[i].head_next != lists[i].tail
+      prefetch_want[i] = lists[i].filled && !lists[i].single && (lists[i].head_loaded || head_returned[i])
+                         && head_next_now[i] != lists[i].tail
                          && !lists[i].second_valid && !lists[i].second_pending;
       if (prefetch_want[i]) begin
         prefetch_index = list_index_t'(i);
@@ -717,10 +760,6 @@
   // of one list can share a cycle.
   logic                pop_frame;
   logic                target_popped;
-  // The two spare bits of a returned descriptor are not used.
-  /* verilator lint_off UNUSEDSIGNAL */
-  fcrx_desc_t          read_word;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic                target_filled;
   logic                target_single;
   logic                link_frame;
@@ -731,7 +770,6 @@
 
   always_comb begin
     pop_frame = pop_valid && !pop_marker;
-    read_word = desc_read_data;
     target_popped = pop_frame && pop_index == target;
     target_filled = lists[target].filled && !(target_popped && lists[target].single);
     target_single = lists[target].single || (target_popped && lists[target].head_next == lists[target].tail);
@@ -762,9 +800,9 @@
       track_issue_list = pop_index;
     end else if (pop_chain) begin
       desc_enable_next = 1'b1;
-      desc_address_next = lists[pop_index].second_next;
+      desc_address_next = second_next_now[pop_index];
       track_issue = 1'b1;
-      track_issue_slot = lists[pop_index].second_next;
+      track_issue_slot = second_next_now[pop_index];
       track_issue_list = pop_index;
     end else if (frame_write || splice_write) begin
       desc_enable_next = 1'b1;
@@ -776,9 +814,9 @@
       desc_mask_next = '1;
     end else if (prefetch_go) begin
       desc_enable_next = 1'b1;
-      desc_address_next = lists[prefetch_index].head_next;
+      desc_address_next = head_next_now[prefetch_index];
       track_issue = 1'b1;
-      track_issue_slot = lists[prefetch_index].head_next;
+      track_issue_slot = head_next_now[prefetch_index];
       track_issue_list = prefetch_index;
     end
 
@@ -799,17 +837,19 @@
   logic [LISTS-1:0] pop_mask;
 
   assign pop_mask = LISTS'(pop_hold);
-  assign pop_read = pop_valid && !pop_marker && pop_deep;
   logic [SCHED_LISTS-1:0] chain_ready;             // a pop would use the read-ahead and fetch the next
 
   always_comb begin
     for (int i = 0; i < SCHED_LISTS; i++) begin
-      chain_ready[i] = !lists[i].single && lists[i].head_next != lists[i].tail && lists[i].second_valid
-                       && lists[i].second_next != lists[i].tail;
+      chain_ready[i] = !lists[i].single && lists[i].head_next != lists[i].tail
+                       && (lists[i].second_valid || second_returned[i]) && second_next_now[i] != lists[i].tail;
     end
   end
 
-  assign pop_chain = pop_valid && !pop_marker && !pop_deep && (pop_hold & chain_ready) != '0;
+  // The pop's read is decided from the list as it is at the pop, because a read-ahead
+  // started after the grant already fetches the new head.
+  assign pop_read = pop_valid && !pop_marker && (pop_hold & prefetch_want) != '0;
+  assign pop_chain = pop_valid && !pop_marker && (pop_hold & chain_ready) != '0;
   assign pop_access = pop_read || pop_chain;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -817,14 +857,12 @@
       pop_valid <= 1'b0;
       pop_hold <= '0;
       pop_marker <= 1'b0;
-      pop_deep <= 1'b0;
       pop_index <= '0;
       pop_marker_bit <= '0;
     end else begin
       pop_valid <= grant_valid;
       pop_hold <= grant_list;
       pop_marker <= grant_marker;
-      pop_deep <= (grant_list & head_deep) != '0;
       pop_index <= grant_index;
       pop_marker_bit <= grant_mask & (~grant_mask + 4'd1);
     end
@@ -834,7 +872,6 @@
     logic  list_clk;
     list_t list_state;
     list_t next;
-    logic  returned;
     logic  prefetched;
     logic  popped;
     logic  completed;
@@ -842,18 +879,17 @@
     logic  emptied;
 
     always_comb begin
-      returned = i < SCHED_LISTS && track_valid[2] && track_list[2] == list_index_t'(i);
       prefetched = i < SCHED_LISTS && prefetch_go && prefetch_index == list_index_t'(i);
       popped = i < SCHED_LISTS && pop_mask[i];
       completed = completion_go && completion_list == list_index_t'(i);
       linked = link_go && target == list_index_t'(i);
       emptied = i >= PARK_INDEX && link_splice && current.source[1:0] == 2'(i - PARK_INDEX);
-      touch[i] = returned || prefetched || popped || completed || linked || emptied;
+      touch[i] = head_returned[i] || second_returned[i] || prefetched || popped || completed || linked || emptied;
       next = lists[i];
 
       // Descriptor read return
-      if (returned) begin
-        if (!lists[i].head_loaded && lists[i].head == track_slot[2]) begin
+      if (head_returned[i] || second_returned[i]) begin
+        if (head_returned[i]) begin
           next.head_loaded = 1'b1;
           next.head_next = read_word.next;
           next.head_markers = read_word.markers;
@@ -866,7 +902,7 @@
           if (!lists[i].head_known || lists[i].head_reason != REASON_CRC) begin
             next.head_reason = read_word.reason;
           end
-        end else if (lists[i].second_pending && lists[i].head_next == track_slot[2]) begin
+        end else begin
           next.second_valid = 1'b1;
           next.second_pending = 1'b0;
           next.second_next = read_word.next;
@@ -1155,26 +1191,24 @@
     end
   end
 
-  // DESCRIPTOR PORT REGISTERS
+  // DESCRIPTOR PORT
+  // The descriptor RAM takes its access in the cycle it is chosen, so that a read returns
+  // two cycles after its issue.
+  assign desc_enable = desc_enable_next;
+  assign desc_write = desc_write_next;
+  assign desc_address = desc_address_next;
+  assign desc_write_data = desc_data_next;
+  assign desc_write_mask = desc_mask_next;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      desc_enable <= 1'b0;
-      desc_write <= 1'b0;
-      desc_address <= '0;
-      desc_write_data <= '0;
-      desc_write_mask <= '0;
       track_valid <= '0;
       track_list <= '0;
       track_slot <= '0;
     end else begin
-      desc_enable <= desc_enable_next;
-      desc_write <= desc_write_next;
-      desc_address <= desc_address_next;
-      desc_write_data <= desc_data_next;
-      desc_write_mask <= desc_mask_next;
-      track_valid <= {track_valid[1:0], track_issue};
-      track_list <= {track_list[1:0], track_issue_list};
-      track_slot <= {track_slot[1:0], track_issue_slot};
+      track_valid <= {track_valid[0], track_issue};
+      track_list <= {track_list[0], track_issue_list};
+      track_slot <= {track_slot[0], track_issue_slot};
     end
   end
 
@@ -1195,6 +1229,27 @@
     link_stored = 2'(link_valid && !link_taken);
   end
 
+  // SCHEDULER BLOCK
+  // A pending completion or a waiting link keeps the scheduler off lists whose pop reads the
+  // descriptor RAM, so that neither waits behind a run of such pops. The block is registered
+  // from the next state of both, which gives the same value a cycle earlier and keeps it off
+  // the grant's path.
+  logic [1:0] pending_next;
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      pending_next[p] = (emit[p] && open_linked[p]) || (pending_valid[p] && !(completion_go && completion_port == 1'(p)));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_blocked <= 1'b0;
+    end else begin
+      read_blocked <= pending_next != 2'b00 || link_count + link_stored - 2'(link_go && link_count != 2'd0) != 2'd0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       link_queue <= '0;
@@ -1419,7 +1474,7 @@
 
     one_frame_end_per_cycle : assert property (
       @(posedge clk) disable iff (!rst_n)
-      !(write_pop_second[p] && write_queue[p][1].finish)
+      !(write_pop_second[p] && write_queue[p][0].finish && write_queue[p][1].finish)
     );
 
     done_queue_room : assert property (
@@ -1451,12 +1506,12 @@
   end
 
   // The descriptor reads are passed in, so that the assertions see their sampled values.
-  function automatic logic read_in_flight(input logic [2:0] valid, input list_index_t [2:0] read_list,
-                                          input logic [2:0][8:0] read_slot, input list_index_t list,
+  function automatic logic read_in_flight(input logic [1:0] valid, input list_index_t [1:0] read_list,
+                                          input logic [1:0][8:0] read_slot, input list_index_t list,
                                           input logic [8:0] slot);
     logic found;
     found = 1'b0;
-    for (int k = 0; k < 3; k++) begin
+    for (int k = 0; k < 2; k++) begin
       found = found || (valid[k] && read_list[k] == list && read_slot[k] == slot);
     end
     return found;
@@ -1481,6 +1536,11 @@
     );
   end
 
+  read_blocked_current : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    read_blocked == (pending_valid != 2'b00 || link_count != 2'd0)
+  );
+
   link_queue_room : assert property (
     @(posedge clk) disable iff (!rst_n)
     !(link_valid && !link_taken && link_count == 2'(LINK_DEPTH))
--- a/rtl/fcrx_sched.sv
+++ b/rtl/fcrx_sched.sv
@@ -136,21 +136,23 @@
   // The round robin gives a one-hot grant, and the head fields are picked by AND-OR. The
   // room in staging and the job queue gates the grant after the round robin, not before.
   logic [LISTS-1:0]       eligible;
-  logic [LISTS-1:0]       upper;
+  logic [LISTS-1:0]       upper;                 // lists after the last grant
   logic [LISTS-1:0]       upper_eligible;
   logic [LISTS-1:0]       grant;
   logic [LIST_BITS-1:0]   grant_index;
-  logic [LIST_BITS-1:0]   last_grant;
   logic                   grant_open;
   logic [LISTS-1:0]       head_held;             // first words of the head frame are held
+  logic [LISTS-1:0]       head_single;           // head frame of one word
+  logic [LISTS-1:0]       head_double;           // head frame of two words
 
   assign grant_open = (job_count != 2'd2) && (stage_used <= 10'(STAGE - 2)) && !quiet_pending;
 
   always_comb begin
     for (int i = 0; i < LISTS; i++) begin
       eligible[i] = marker_request[i] || (frame_request[i] && !(head_deep[i] && read_blocked));
-      upper[i] = i > int'(last_grant);
       head_held[i] = held_valid[head_slot[i][8]] && held_slot[head_slot[i][8]] == head_slot[i];
+      head_single[i] = head_length[i] != '0 && head_length[i] <= 12'd8;
+      head_double[i] = head_length[i] > 12'd8 && head_length[i] <= 12'd16;
     end
     upper_eligible = eligible & upper;
 
@@ -228,8 +230,9 @@
     end
 
     pick_words = 10'((13'(pick_length) + 13'd7) >> 3);
-    pick_single = pick_length != '0 && pick_length <= 12'd8;
-    pick_double = pick_length > 12'd8 && pick_length <= 12'd16;
+    // The lengths are sized per list ahead of the grant, to keep the compares off its path.
+    pick_single = (grant & head_single) != '0;
+    pick_double = (grant & head_double) != '0;
     pick_port = pick_slot[8];
   end
 
@@ -594,7 +597,7 @@
       fetch_remaining <= '0;
       fetch_bank <= '0;
       fetch_room <= '0;
-      last_grant <= '0;
+      upper <= ~LISTS'(1);
     end else begin
       if (load) begin
         job_queue[0] <= job_queue[1];
@@ -622,8 +625,12 @@
         fetch_room <= fetch_room - 11'(advance) + 11'(stage_consume);
       end
 
+      // The lists after the grant are registered rather than its index, to keep a compare
+      // off the grant's path.
       if (pop_valid) begin
-        last_grant <= grant_index;
+        for (int i = 0; i < LISTS; i++) begin
+          upper[i] <= i > int'(grant_index);
+        end
       end
     end
   end
