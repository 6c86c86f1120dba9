--- a/rtl/fcrx_rob.sv
+++ b/rtl/fcrx_rob.sv
@@ -75,7 +75,7 @@
   localparam int WRITE_COUNT_BITS = $clog2(WRITE_DEPTH + 1);
   localparam int DONE_DEPTH = 8;
   localparam int RETIRE_DEPTH = 4;
-  localparam int LINK_DEPTH = 2;
+  localparam int LINK_DEPTH = 3;               // one waiting link and the two lookups under way
 
   typedef logic [LIST_BITS-1:0] list_index_t;
 
@@ -309,8 +309,9 @@
   // two writers do not stay a bank apart, so a writer whose oldest word is blocked writes
   // one of its next two words and marks it done, and a later pop takes it with the oldest.
   // Two pops in one cycle end at most one frame, because the completions take one frame
-  // end a cycle. A writer with one word queued also leaves the reader's next two banks
-  // alone, because at line rate the reader finds too few free banks otherwise.
+  // end a cycle. A writer with at most two words queued also leaves the reader's next two
+  // banks alone, because at line rate, and under overload on a deep list, the reader finds
+  // too few free banks otherwise.
   logic               write_lead;               // port 1 chooses first
   logic [1:0][2:0]    write_need;
   logic [1:0][WRITE_DEPTH-1:0] write_done_set;  // with this cycle's writes ahead of the oldest
@@ -343,7 +344,7 @@
     write_top = '0;
     for (int step = 0; step < 2; step++) begin
       automatic logic p = 1'(step) ^ write_lead;
-      bank_open = write_count[p] <= WRITE_COUNT_BITS'(1) ? bank_free & ~bank_wanted : bank_free;
+      bank_open = write_count[p] <= WRITE_COUNT_BITS'(2) ? bank_free & ~bank_wanted : bank_free;
       for (int e = 0; e < 3; e++) begin
         write_need[p][e] = write_count[p] > WRITE_COUNT_BITS'(e) && write_queue[p][e].write && !write_done[p][e];
       end
@@ -542,6 +543,11 @@
   // A queued link keeps no first words, because they are taken into the port's held words
   // on arrival. The queue tag follows from the list and the frame's end from the writer, so
   // those fields are not kept either.
+  // The lookup issues while the queue holds at most one link. A lookup's link arrives three
+  // cycles after its issue, and no lookup issues two cycles after another, so of the links
+  // that arrive in the three cycles after an issue at most one is an earlier lookup's, and
+  // the issued lookup's link finds at most two queued. A link that waits a cycle behind a
+  // pop's descriptor read therefore costs the lookup no issue slot.
   typedef struct packed {
     logic [1:0]   op;
     logic         port;
@@ -1257,13 +1263,15 @@
       link_ready <= 1'b0;
     end else begin
       if (link_go && link_count != 2'd0) begin
-        link_queue[0] <= link_queue[1];
+        for (int e = 0; e < LINK_DEPTH - 1; e++) begin
+          link_queue[e] <= link_queue[e + 1];
+        end
       end
       if (link_valid && !link_taken) begin
         link_queue[link_count - 2'(link_go)] <= arriving;
       end
       link_count <= link_count + link_stored - 2'(link_go && link_count != 2'd0);
-      link_ready <= link_count + link_stored - 2'(link_go && link_count != 2'd0) == 2'd0;
+      link_ready <= link_count + link_stored - 2'(link_go && link_count != 2'd0) <= 2'd1;
     end
   end
 
--- a/rtl/fcrx_xlookup.sv
+++ b/rtl/fcrx_xlookup.sv
@@ -35,7 +35,7 @@
   input  logic [QUEUES-1:0][9:0] queue_load,
   output logic                   link_valid,
   output fcrx_link_t             link,
-  input  logic                   link_ready,
+  input  logic                   link_ready,        // at most one link queued in the reorder buffer
 
   // OWNER TABLE
   output logic [3:0]             owner_enable,
@@ -762,7 +762,11 @@
       forward_select <= '0;
       link_valid <= 1'b0;
     end else begin
-      forward_entry <= new_entry;
+      // Only a lookup's entry is kept, so that the register never takes the owner table's
+      // unwritten contents after reset.
+      if (s2_valid) begin
+        forward_entry <= new_entry;
+      end
       forward_select <= write_way & {WAYS{same_set}};
       link_valid <= link_fire;
     end
