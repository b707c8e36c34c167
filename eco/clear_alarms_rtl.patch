diff -ruN a/rtl/dsync.sv b/rtl/dsync.sv
--- a/rtl/dsync.sv
+++ b/rtl/dsync.sv
@@ -109,6 +109,8 @@
   logic [6:0]          status_slot;
   logic                status_busy;
   logic                config_error;
+  logic                clear_alarms;
+  logic [6:0]          clear_entry;
   logic                fifo_overflow;
   logic                wptr_write;
   logic [7:0]          wptr_write_addr;
@@ -284,6 +286,8 @@
     .status_request (status_request),
     .status_slot    (status_slot),
     .status_busy    (status_busy),
+    .clear_alarms   (clear_alarms),
+    .clear_entry    (clear_entry),
     .config_error   (config_error),
     .fifo_overflow  (fifo_overflow)
   );
@@ -380,6 +384,8 @@
     .status_request (status_request),
     .status_slot    (status_slot),
     .status_busy    (status_busy),
+    .clear_alarms   (clear_alarms),
+    .clear_entry    (clear_entry),
     .config_error   (config_error),
     .fifo_overflow  (fifo_overflow),
     .visit_valid    (visit_valid),
diff -ruN a/rtl/fill_monitor.sv b/rtl/fill_monitor.sv
--- a/rtl/fill_monitor.sv
+++ b/rtl/fill_monitor.sv
@@ -1,5 +1,6 @@
 // Fill monitor. Slip and overflow alarms are kept per entry from the visit
-// records. A status request waits for a record of its slot, captures it with
+// records, and a clear command or a report's capture resets them. A status
+// request waits for a record of its slot, captures it with
 // the alarms, and the report goes out as seven beats, one per free cycle of
 // the output bus. A request whose visit comes while the previous report still
 // has beats to send waits for the next visit after the last beat.
@@ -31,6 +32,8 @@
   input  logic               status_request,
   input  logic [6:0]         status_slot,
   output logic               status_busy,
+  input  logic               clear_alarms,
+  input  logic [6:0]         clear_entry,
   input  logic               config_error,
   input  logic               fifo_overflow,
 
@@ -64,7 +67,8 @@
   // Alarms
   // Either kind of slip raises the slip alarm, and an overflow slip also
   // raises the overflow alarm. The visit that is captured reports its own
-  // slip, so its entry is cleared even when that visit slipped.
+  // slip, so its entry is cleared even when that visit slipped. A slip that
+  // meets a clear command on one edge is newer than the clear and stays set.
   logic             any_slip;
   logic [SLOTS-1:0] slip_alarm;
   logic [SLOTS-1:0] overflow_alarm;
@@ -78,19 +82,24 @@
       overflow_alarm <= '0;
     end else begin
       for (int e = 0; e < SLOTS; e++) begin
-        if (visit_valid && visit_entry == 7'(e)) begin
-          if (capture) begin
-            slip_alarm[e] <= 1'b0;
-            overflow_alarm[e] <= 1'b0;
-          end else begin
-            slip_alarm[e] <= slip_alarm[e] || any_slip;
-            overflow_alarm[e] <= overflow_alarm[e] || visit_overflow;
-          end
+        logic visit_hit;
+        logic clear_hit;
+
+        visit_hit = visit_valid && visit_entry == 7'(e);
+        clear_hit = clear_alarms && clear_entry == 7'(e);
+        if (visit_hit && capture) begin
+          slip_alarm[e] <= 1'b0;
+          overflow_alarm[e] <= 1'b0;
+        end else if (visit_hit || clear_hit) begin
+          slip_alarm[e] <= (slip_alarm[e] && !clear_hit) || (visit_hit && any_slip);
+          overflow_alarm[e] <= (overflow_alarm[e] && !clear_hit) || (visit_hit && visit_overflow);
         end
       end
     end
   end
 
+  // The decoder takes one byte per cycle, so a clear command and an error
+  // pulse never meet.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_alarm <= 1'b0;
@@ -98,6 +107,8 @@
       config_alarm <= 1'b0;
     end else if (config_error) begin
       config_alarm <= 1'b1;
+    end else if (clear_alarms) begin
+      config_alarm <= 1'b0;
     end
   end
 
diff -ruN a/rtl/in_port.sv b/rtl/in_port.sv
--- a/rtl/in_port.sv
+++ b/rtl/in_port.sv
@@ -32,6 +32,8 @@
   output logic                status_request,
   output logic [6:0]          status_slot,
   input  logic                status_busy,
+  output logic                clear_alarms,
+  output logic [6:0]          clear_entry,
   output logic                config_error,
   output logic                fifo_overflow
 );
@@ -148,6 +150,7 @@
     .seed_ack       (seed_ack),
     .status_request (status_request),
     .status_busy    (status_busy),
+    .clear_alarms   (clear_alarms),
     .config_error   (config_error)
   );
 
@@ -155,6 +158,7 @@
   assign seed_entry = command_slot;
   assign seed_type = table_data[13:12];
   assign status_slot = command_slot;
+  assign clear_entry = command_slot;
 
   // Configuration table
   config_table #(
diff -ruN a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -3,7 +3,8 @@
 // slot's type and group, the command and whether its rules allow it are
 // worked out and registered as bytes 1 and 2 arrive, so the judgement of the
 // check byte itself is short. A packet that passes becomes one registered command at the next
-// edge: a table write, a seed request or a status request. A packet that
+// edge: a table write, a seed request, a status request or a clear of a
+// slot's alarms. A packet that
 // fails, or that an unexpected index ends, gives a configuration error pulse.
 module packet_decoder #(
   parameter int SLOTS = 128
@@ -27,6 +28,7 @@
   input  logic                seed_ack,
   output logic                status_request,
   input  logic                status_busy,
+  output logic                clear_alarms,
   output logic                config_error
 );
 
@@ -36,6 +38,7 @@
   localparam logic [1:0] SET_TYPE = 2'd0;
   localparam logic [1:0] SET_GAINS = 2'd1;
   localparam logic [1:0] STATUS = 2'd2;
+  localparam logic [1:0] CLEAR = 2'd3;
 
   logic [1:0] expected;
   logic [7:0] header;
@@ -122,8 +125,9 @@
       STATUS: begin
         rules_next = 1'b1;
       end
-      default: begin
-        rules_next = 1'b0;
+      CLEAR: begin
+        rules_next = 1'b1;
+        group_next = current == DS3;
       end
     endcase
     rules_next = rules_next && slot_good && !slot_byte[7];
@@ -164,11 +168,13 @@
       seed_set <= 1'b0;
       seed_request <= 1'b0;
       status_request <= 1'b0;
+      clear_alarms <= 1'b0;
       config_error <= 1'b0;
     end else begin
       table_write <= 1'b0;
       seed_set <= 1'b0;
       status_request <= 1'b0;
+      clear_alarms <= 1'b0;
       config_error <= 1'b0;
 
       if (seed_ack) begin
@@ -218,6 +224,7 @@
         seed_set <= allowed && opcode == SET_TYPE && new_type != IDLE;
         seed_request <= allowed && opcode == SET_TYPE && new_type != IDLE;
         status_request <= allowed && opcode == STATUS;
+        clear_alarms <= allowed && opcode == CLEAR;
       end
 
       assert (!(seed_ack && !seed_request))
