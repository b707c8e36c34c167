diff -ruN a/rtl/in_port.sv b/rtl/in_port.sv
--- a/rtl/in_port.sv
+++ b/rtl/in_port.sv
@@ -54,6 +54,7 @@
   logic [18:0] push_word;
   logic        full;
   logic        overflow_line;
+  logic        overflow_ack;
 
   line_input u_line_input (
     .line_clk   (line_clk),
@@ -66,6 +67,7 @@
     .dmp_njust  (dmp_njust),
     .dmp_cfg    (dmp_cfg),
     .full       (full),
+    .overflow_ack (overflow_ack),
     .push       (push),
     .push_word  (push_word),
     .overflow   (overflow_line)
@@ -94,12 +96,37 @@
     .read_word  (read_word)
   );
 
-  // Overflow alarm into the core domain
+  // Overflow alarm
+  // The core keeps the alarm, so that a clear acts at its own edge. Each
+  // rise of the line flag sets it, and the flag's synchronized copy, once
+  // registered, is the acknowledge to the line side. The alarm is held
+  // clear while the line side is in reset, and an overflow that meets a
+  // clear at one edge is newer than the clear and sets the alarm.
+  logic overflow_core;
+  logic overflow_seen;
+
   sync_2ff u_overflow_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (overflow_line),
-    .q     (fifo_overflow)
+    .q     (overflow_core)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_seen <= 1'b0;
+      fifo_overflow <= 1'b0;
+    end else begin
+      overflow_seen <= overflow_core;
+      fifo_overflow <= line_active && ((overflow_core && !overflow_seen) || (fifo_overflow && !clear_alarms));
+    end
+  end
+
+  sync_2ff u_overflow_ack_sync (
+    .clk   (line_clk),
+    .rst_n (1'b1),
+    .d     (overflow_seen),
+    .q     (overflow_ack)
   );
 
   // Pop
diff -ruN a/rtl/line_input.sv b/rtl/line_input.sv
--- a/rtl/line_input.sv
+++ b/rtl/line_input.sv
@@ -1,4 +1,4 @@
-// Demapper bus input registers, FIFO push and the FIFO overflow alarm
+// Demapper bus input registers, FIFO push and the FIFO overflow flag
 module line_input (
   input  logic        line_clk,
   input  logic        line_rst_n,
@@ -10,6 +10,7 @@
   input  logic        dmp_njust,
   input  logic        dmp_cfg,
   input  logic        full,
+  input  logic        overflow_ack,
   output logic        push,
   output logic [18:0] push_word,
   output logic        overflow
@@ -22,11 +23,18 @@
   logic       njust;
   logic [6:0] tag;
   logic [7:0] data;
+  logic       pending;
 
   // A beat is accepted at the edge that captures it. Ready passes one more
   // register under the line reset, so that after either reset the first beat
   // is taken at the fourth edge after the synchronizer first samples high.
   // The justification flags of a configuration byte are kept but never read.
+  // The overflow flag is held until the core's acknowledge comes back, and
+  // then stays low until the acknowledge has fallen again. An overflow while
+  // the flag waits for the acknowledge merges into it. One that comes while
+  // the acknowledge is high is kept pending and raises the flag again once
+  // the acknowledge has fallen, because the core may already have taken the
+  // flag and cleared its alarm since.
   always_ff @(posedge line_clk) begin
     if (!line_rst_n) begin
       accepting <= 1'b0;
@@ -37,6 +45,7 @@
       tag <= '0;
       data <= '0;
       overflow <= 1'b0;
+      pending <= 1'b0;
     end else begin
       accepting <= ready;
       present <= accepting && dmp_valid;
@@ -45,9 +54,8 @@
       njust <= accepting && dmp_njust;
       tag <= dmp_tag;
       data <= dmp_data;
-      if (push && full) begin
-        overflow <= 1'b1;
-      end
+      overflow <= !overflow_ack && (overflow || pending || (push && full));
+      pending <= overflow_ack && (pending || (push && full));
     end
   end
 
