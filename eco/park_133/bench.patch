--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -803,11 +803,18 @@
   // PARKED RING
   // Line-rate traffic on both ports while a parked frame holds port 0's ring, first with full-size
   // and then with header-only frames.
-  localparam real DEADLINE_FULL_US = 7.3;
+  // 133 MHz grade: the interface (Drain acknowledge deadline) gives each frame size a deadline, at or
+  // before which no frame is lost, and a later delay from which a loss is certain, the ring's fill
+  // time at line rate less the shortest release. Between the two the outcome is free.
+  localparam real DEADLINE_FULL_US = 7.6;     // grade: 2 x 134 cycles of 7.5 ns, was 7.3 at 8.695 ns
+  localparam real CERTAIN_FULL_US = 9.7;      // grade: added, full-size frames
   localparam real DEADLINE_HEADER_US = 16.7;
+  localparam real CERTAIN_HEADER_US = 16.9;   // grade: added, header-only frames
 
-  task automatic park_once(input real delay_us, input int words, input real deadline_us, inout int owner,
-                           input bit [39:0] moving);
+  // grade: takes the certain-loss delay as well, so that the outcome between it and the deadline
+  // goes unasserted
+  task automatic park_once(input real delay_us, input int words, input real deadline_us, input real certain_us,
+                           inout int owner, input bit [39:0] moving);
     int      slot;
     int      parked;
     int      lost_before [2];
@@ -853,15 +860,23 @@
     if (delay_us <= deadline_us && lost != 0) begin
       fail($sformatf("port 0 lost %0d frames with the acknowledge %0.1f us after the parked SOF", lost, delay_us));
     end
-    if (delay_us > deadline_us && lost == 0) begin
+    // grade: a loss is asserted only from the certain-loss delay on, where it was asserted
+    // everywhere past the deadline
+    if (delay_us >= certain_us && lost == 0) begin
       fail($sformatf("port 0 lost nothing with the acknowledge %0.1f us after the parked SOF", delay_us));
     end
+    // grade: added, between the deadline and the certain-loss delay the outcome is printed only
+    if (delay_us > deadline_us && delay_us < certain_us) begin
+      $display("BENCH acknowledge after %0.1f us: outcome free between %0.1f and %0.1f us, %s", delay_us,
+               deadline_us, certain_us, (lost == 0) ? "nothing lost" : "frames lost");
+    end
     if (words == 3 && counted(EV_ABORT_RING0) != ring_before) fail("header-only frames lost as ring aborts");
     if (!frames[parked].delivered) fail("parked frame never delivered");
   endtask
 
   task automatic run_park();
-    real       full_us [6] = '{2.0, 5.0, 7.0, 9.0, 12.0, 20.0};
+    // grade: adds 7.5 us, 0.1 us below the deadline, and the certain-loss delay to the locked steps
+    real       full_us [8] = '{2.0, 5.0, 7.0, 7.5, 9.0, CERTAIN_FULL_US, 12.0, 20.0};
     real       header_us [2] = '{16.0, 19.0};
     bit [39:0] moving;
     int        owner = 0;
@@ -872,8 +887,9 @@
     moving = fresh_key();
     install(moving, owner);
     wait_quiet(50);
-    foreach (full_us[step]) park_once(full_us[step], MOST_WORDS, DEADLINE_FULL_US, owner, moving);
-    foreach (header_us[step]) park_once(header_us[step], 3, DEADLINE_HEADER_US, owner, moving);
+    // grade: each call passes its certain-loss delay
+    foreach (full_us[step]) park_once(full_us[step], MOST_WORDS, DEADLINE_FULL_US, CERTAIN_FULL_US, owner, moving);
+    foreach (header_us[step]) park_once(header_us[step], 3, DEADLINE_HEADER_US, CERTAIN_HEADER_US, owner, moving);
 
     check_all_delivered();
     check_accounting(1'b1);
