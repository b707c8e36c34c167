diff -ruN a/model/dsync_model.sv b/model/dsync_model.sv
--- a/model/dsync_model.sv
+++ b/model/dsync_model.sv
@@ -378,7 +378,6 @@
     bit underflow[SLOTS];
     bit overflow[SLOTS];
     bit config_error;
-    bit fifo_overflow;
 
     function new();
       clear_core();
@@ -390,7 +389,6 @@
         overflow[e] = 1'b0;
       end
       config_error = 1'b0;
-      fifo_overflow = 1'b0;
     endfunction
 
     function void record_slip(int entry, bit was_overflow);
@@ -414,6 +412,117 @@
     endfunction
   endclass
 
+  // FIFO overflow alarm. The line side holds its flag until the core's acknowledge returns, and an
+  // overflow that comes while the acknowledge is high waits as pending until it has fallen. The core
+  // sets the alarm at each new flag and clears it at the edge of a clear alarms packet, and the
+  // overflow wins when both meet. Each side sees the reset pins through its own synchronizers,
+  // which test mode bypasses. Edges of both clocks at one time act on each other's old values.
+  class fifo_overflow_alarm;
+    // clk_line side
+    bit line_pin_stage[2];
+    bit core_pin_stage[2];
+    bit flag;
+    bit pending;
+    bit ack_stage;
+    bit ack;
+
+    // clk_core side
+    bit reset_stage[2];
+    bit active_stage;
+    bit line_active;
+    bit flag_stage;
+    bit flag_core;
+    bit seen;
+    bit alarm;
+
+    // Values before the latest edge of each clock
+    real line_ns;
+    real core_ns;
+    bit flag_before;
+    bit seen_before;
+
+    function new();
+      line_pin_stage = '{1'b0, 1'b0};
+      core_pin_stage = '{1'b0, 1'b0};
+      flag = 1'b0;
+      pending = 1'b0;
+      ack_stage = 1'b0;
+      ack = 1'b0;
+      line_ns = -1.0;
+      core_ns = -1.0;
+      flag_before = 1'b0;
+      seen_before = 1'b0;
+      core_reset();
+    endfunction
+
+    // Asynchronous core reset, at the fall of rst_core_n
+    function void core_reset();
+      reset_stage = '{1'b0, 1'b0};
+      active_stage = 1'b0;
+      line_active = 1'b0;
+      flag_stage = 1'b0;
+      flag_core = 1'b0;
+      seen = 1'b0;
+      alarm = 1'b0;
+    endfunction
+
+    function void line_edge(real now_ns, bit test_mode, bit rst_line_pin, bit rst_core_pin, bit overflow_push);
+      bit in_reset;
+      bit seen_now;
+      bit old_ack;
+      in_reset = test_mode ? !(rst_line_pin && rst_core_pin) : !(line_pin_stage[1] && core_pin_stage[1]);
+      seen_now = core_ns == now_ns ? seen_before : seen;
+      flag_before = flag;
+      line_ns = now_ns;
+
+      old_ack = ack;
+      ack = ack_stage;
+      ack_stage = seen_now;
+      if (in_reset) begin
+        flag = 1'b0;
+        pending = 1'b0;
+      end else begin
+        flag = !old_ack && (flag || pending || overflow_push);
+        pending = old_ack && (pending || overflow_push);
+      end
+      line_pin_stage[1] = line_pin_stage[0];
+      line_pin_stage[0] = rst_line_pin;
+      core_pin_stage[1] = core_pin_stage[0];
+      core_pin_stage[0] = rst_core_pin;
+    endfunction
+
+    function void core_edge(real now_ns, bit test_mode, bit rst_line_pin, bit rst_core_pin, bit clear);
+      bit in_reset;
+      bit flag_now;
+      in_reset = test_mode ? !rst_core_pin : !reset_stage[1];
+      flag_now = line_ns == now_ns ? flag_before : flag;
+      seen_before = seen;
+      core_ns = now_ns;
+
+      if (in_reset) begin
+        active_stage = 1'b0;
+        line_active = 1'b0;
+        flag_stage = 1'b0;
+        flag_core = 1'b0;
+        seen = 1'b0;
+        alarm = 1'b0;
+      end else begin
+        alarm = line_active && ((flag_core && !seen) || (alarm && !clear));
+        seen = flag_core;
+        flag_core = flag_stage;
+        flag_stage = flag_now;
+        line_active = active_stage;
+        active_stage = rst_line_pin;
+      end
+      if (!rst_core_pin) begin
+        reset_stage = '{1'b0, 1'b0};
+      end else begin
+        reset_stage[1] = reset_stage[0];
+        reset_stage[0] = 1'b1;
+      end
+    endfunction
+  endclass
+
   // Either kind of slip raises the slip bit, and an overflow slip also raises the overflow bit
   function automatic bit slip_bits_match(bit underflow, bit overflow, bit slip_bit, bit overflow_bit);
     return slip_bit == (underflow || overflow) && overflow_bit == overflow;
diff -ruN a/tb/demapper_tasks.svh b/tb/demapper_tasks.svh
--- a/tb/demapper_tasks.svh
+++ b/tb/demapper_tasks.svh
@@ -179,7 +179,6 @@
   junk_live = junk;
   #(fall_ns + low_ns - $realtime);
   rst_line_n = 1'b1;
-  alarms.fifo_overflow = 1'b0;
   rise_edge = line_edge;
 
   // Edges 1 and 2 after the rise release the synchronizer and 3 and 4 pass ready, so the
diff -ruN a/tb/dsync_tb.sv b/tb/dsync_tb.sv
--- a/tb/dsync_tb.sv
+++ b/tb/dsync_tb.sv
@@ -203,15 +203,88 @@
   int report_count = 0;
   status_t last_report;
   bit report_checks = 1'b1;
+  bit report_fifo_overflow = 1'b0;
+  bit report_fifo_known = 1'b0;
+  longint report_capture = -1;
+
+  // FIFO overflow alarm, clocked like the block. The runs name the line edges whose push finds the
+  // FIFO full, and a clear takes effect at the fifth clk_core edge after its check byte's push
+  // unless a run places it.
+  fifo_overflow_alarm fifo_alarm;
+  bit overflow_pushes[longint];
+  bit clear_edges[longint];
+  bit clears_placed = 1'b0;
+  longint cfg_capture_edge = 0;
+  longint alarm_edges[$];
+  bit alarm_values[$];
 
   initial begin
     table_model = new();
     alarms = new();
     decoder = new();
+    fifo_alarm = new();
     for (int s = 0; s < SLOTS; s++)
       touched[s] = 1'b0;
   end
 
+  // FIFO overflow alarm model
+  function automatic void note_alarm(longint edge_number);
+    if (alarm_values.size() == 0 || alarm_values[$] != fifo_alarm.alarm) begin
+      alarm_edges.push_back(edge_number);
+      alarm_values.push_back(fifo_alarm.alarm);
+    end
+  endfunction
+
+  always @(posedge clk_core) begin
+    fifo_alarm.core_edge($realtime, test_mode, rst_line_n, rst_core_n, clear_edges.exists(core_cycle + 1));
+    clear_edges.delete(core_cycle + 1);
+    note_alarm(core_cycle + 1);
+  end
+
+  // Both sides on clk_scan in test mode. Overflows and clears there are not modelled, so the runs
+  // check the reports of test mode against their own expectations.
+  always @(posedge clk_scan)
+    if (test_mode) begin
+      fifo_alarm.line_edge($realtime, 1'b1, rst_line_n, rst_core_n, 1'b0);
+      fifo_alarm.core_edge($realtime, 1'b1, rst_line_n, rst_core_n, 1'b0);
+    end
+
+  always @(negedge rst_core_n) begin
+    fifo_alarm.core_reset();
+    note_alarm(core_cycle);
+  end
+
+  // The alarm as it stood before a clk_core edge
+  function automatic bit alarm_before(longint edge_number);
+    for (int i = alarm_edges.size() - 1; i >= 0; i--)
+      if (alarm_edges[i] < edge_number)
+        return alarm_values[i];
+    return 1'b0;
+  endfunction
+
+  // Edge at which a report's slot was captured: its last visit before the report's first beat
+  function automatic longint capture_of(int slot, longint first_beat);
+    longint residue;
+    if (calendar_ref < 0)
+      return -1;
+    residue = (first_beat - 1 - calendar_ref - slot + 1) % SLOTS;
+    if (residue < 0)
+      residue += SLOTS;
+    return first_beat - 1 - residue;
+  endfunction
+
+  // The alarm that a report captured. Without a calendar reference it is known only when it held
+  // one value since the request was sent.
+  function automatic bit alarm_in_report(longint capture, longint first_beat, longint requested, output bit known);
+    known = 1'b1;
+    if (capture >= 0)
+      return alarm_before(capture);
+    foreach (alarm_edges[i])
+      if (alarm_edges[i] >= requested && alarm_edges[i] < first_beat)
+        known = 1'b0;
+    return alarm_before(first_beat);
+  endfunction
+
   // Tributary bookkeeping
 
   function automatic trib new_trib(bit [1:0] kind, int tag, real ppm);
@@ -314,6 +387,13 @@
       OP_CLEAR: begin
         alarms.clear_entry(entry_of_slot(verdict.slot, table_model.kind[verdict.slot]));
         cfg_error_expected = 1'b0;
+        if (!clears_placed) begin
+          real push_ns;
+          if (core_clock_held)
+            fail("clear sent while clk_core is held, with no edge placed for it");
+          push_ns = line_edge_ns + real'(cfg_capture_edge + 1 - line_edge) * 2.0 * line_half_ns;
+          clear_edges[core_edges_at(push_ns) + 5] = 1'b1;
+        end
       end
       default: ;
     endcase
@@ -412,6 +492,7 @@
     int count;
     real now_ns;
 
+    cfg_capture_edge = capture_edge;
     if (directed.exists(capture_edge)) begin
       beat = directed[capture_edge];
       directed.delete(capture_edge);
@@ -466,6 +547,8 @@
       @(posedge clk_line);
       line_edge++;
       line_edge_ns = $realtime;
+      fifo_alarm.line_edge($realtime, test_mode, rst_line_n, rst_core_n, overflow_pushes.exists(line_edge));
+      overflow_pushes.delete(line_edge);
       #(line_drive_ns);
       beat = next_beat(line_edge + 1);
       if (trace && (beat.valid || beat.pjust || beat.njust || beat.cfg))
@@ -611,6 +694,8 @@
       return;
     end
     request_active = 1'b0;
+    report_capture = capture_of(request_slot, report_cycle);
+    report_fifo_overflow = alarm_in_report(report_capture, report_cycle, request_cycle, report_fifo_known);
     if (!report_checks)
       return;
     if (status.slot != request_slot) begin
@@ -628,9 +713,9 @@
       fail($sformatf("status of slot %0d: configuration error %0b, expected %0b",
                      request_slot, status.config_error, cfg_error_expected));
     cfg_error_expected = 1'b0;
-    if (status.fifo_overflow != alarms.fifo_overflow)
+    if (report_fifo_known && status.fifo_overflow != report_fifo_overflow)
       fail($sformatf("status of slot %0d: FIFO overflow alarm %0b, expected %0b", request_slot,
-                     status.fifo_overflow, alarms.fifo_overflow));
+                     status.fifo_overflow, report_fifo_overflow));
     if (kind != TYPE_IDLE && !slip_bits_match(underflow_bit, overflow_bit, status.slip, status.overflow))
       fail($sformatf("status of slot %0d: slip %0b overflow %0b after %0s underflow and %0s overflow slips",
                      request_slot, status.slip, status.overflow, underflow_bit ? "an" : "no",
@@ -765,6 +850,7 @@
     table_model.clear();
     alarms.clear_core();
     decoder.clear();
+    clear_edges.delete();
     cfg_error_expected = 1'b0;
     request_active = 1'b0;
     report_index = 0;
@@ -805,6 +891,7 @@
 
   `include "demapper_tasks.svh"
   `include "tests.svh"
+  `include "fifo_overflow_tests.svh"
 
   // Watchdog
   initial begin
diff -ruN a/tb/fifo_overflow_tests.svh b/tb/fifo_overflow_tests.svh
--- a/tb/fifo_overflow_tests.svh
+++ b/tb/fifo_overflow_tests.svh
@@ -0,0 +1,746 @@
+// Runs of the FIFO overflow alarm and its clear
+
+localparam int FILLER_TAG = 120;
+localparam int FIFO_WORDS = 16;
+
+function automatic beat_t filler_beat(int index);
+  beat_t beat;
+  beat = NO_BEAT;
+  beat.valid = 1'b1;
+  beat.tag = 7'(FILLER_TAG);
+  beat.data = 8'(index);
+  return beat;
+endfunction
+
+// Bench state that one run can leave behind for the next in the same simulation
+task automatic fresh_start();
+  if (test_mode)
+    leave_test_mode();
+  junk_percent = 0;
+  junk_tags.delete();
+  junk_live = 1'b0;
+  line_hold = 1'b0;
+  report_checks = 1'b1;
+  clears_placed = 1'b0;
+  directed.delete();
+  directed_byte.delete();
+  directed_dropped.delete();
+  overflow_pushes.delete();
+endtask
+
+// The scan clock stops low, then the functional clocks run again. The block is left in whatever
+// state test mode gave it, so a reset follows.
+task automatic leave_test_mode();
+  @(posedge clk_scan);
+  scan_clock_on = 1'b0;
+  @(negedge clk_scan);
+  #1.0;
+  scan_watch = 1'b0;
+  scan_data_allowed = 1'b0;
+  scan_status_allowed = 1'b0;
+  scan_beats.delete();
+  test_mode = 1'b0;
+  core_clock_held = 1'b0;
+  line_clock_held = 1'b0;
+endtask
+
+// Clock edges ahead
+
+function automatic real line_period_ns();
+  return 2.0 * line_half_ns;
+endfunction
+
+function automatic longint line_edge_after(real at_ns);
+  return line_edge + 1 + longint'($floor((at_ns - line_edge_ns) / line_period_ns()));
+endfunction
+
+function automatic real line_edge_time(longint edge_number);
+  return line_edge_ns + real'(edge_number - line_edge) * line_period_ns();
+endfunction
+
+// A time from 'after' on that lies halfway between two clk_core toggles and at least 1 ns from a
+// clk_line edge, so that a clock release or a reset pin never meets a clock edge
+function automatic real quiet_time(real after);
+  real at;
+  real phase;
+  at = ($floor(after / core_half_ns) + 0.5) * core_half_ns;
+  if (at < after)
+    at += core_half_ns;
+  for (int i = 0; i < 40; i++) begin
+    phase = at - line_edge_ns;
+    phase -= $floor(phase / line_period_ns()) * line_period_ns();
+    if (phase > 1.0 && phase < line_period_ns() - 1.0)
+      return at;
+    at += core_half_ns;
+  end
+  return at;
+endfunction
+
+// Holding and releasing clk_core
+
+task automatic hold_core();
+  core_clock_held = 1'b1;
+  wait (!clk_core);
+endtask
+
+// Edge n after a release at a quiet time comes 2n - 1.5 half periods later
+function automatic real release_edge_time(real at, int n);
+  return at + (real'(2 * n) - 1.5) * core_half_ns;
+endfunction
+
+task automatic release_core(real at, output longint first);
+  if (at < $realtime - 0.01)
+    fail($sformatf("clk_core release planned %0.3f ns ago", $realtime - at));
+  else if (at > $realtime)
+    #(at - $realtime);
+  first = core_cycle + 1;
+  core_clock_held = 1'b0;
+endtask
+
+// The stream pauses until the FIFO is empty and both pointers have crossed, then clk_core stops
+task automatic pause_and_hold();
+  while (request_active)
+    wait_cycles(1);
+  line_hold = 1'b1;
+  repeat (8) @(posedge clk_line);
+  hold_core();
+  @(posedge clk_line);
+  #1.0;
+endtask
+
+// Beats on consecutive clk_line edges from 'first', topped up with filler beats to fill the FIFO,
+// which already holds 'waiting' words, and then 'overflows' more, whose pushes find it full
+function automatic void place_fill(beat_t beats[$], longint first, int waiting, int overflows);
+  beat_t beat;
+  int kept;
+  kept = FIFO_WORDS - waiting;
+  for (int i = 0; i < kept + overflows; i++) begin
+    beat = i < beats.size() ? beats[i] : filler_beat(i);
+    directed[first + i] = beat;
+    if (i >= kept) begin
+      overflow_pushes[first + i + 1] = 1'b1;
+      if (beat.cfg)
+        directed_dropped[first + i] = 1'b1;
+    end
+  end
+endfunction
+
+// The stream resumes once the core has emptied the FIFO
+task automatic resume_stream();
+  repeat (12) @(posedge clk_line);
+  line_hold = 1'b0;
+  wait_cycles(100);
+endtask
+
+// Overflowing pushes while clk_core is held, from a quiet FIFO, released at a given clk_line phase
+task automatic overflow_held(int overflows, real phase_ns = 20.0);
+  beat_t none[$];
+  longint first;
+  longint released;
+  pause_and_hold();
+  first = line_edge + 2;
+  place_fill(none, first, 0, overflows);
+  wait (line_edge == first + FIFO_WORDS + overflows);
+  release_core(quiet_time(line_edge_ns + phase_ns), released);
+  resume_stream();
+endtask
+
+task automatic expect_fifo_overflow(int slot, bit expected, string what);
+  status_t status;
+  request_status(slot, status);
+  if (status.fifo_overflow != expected)
+    fail($sformatf("%s: slot %0d reports FIFO overflow %0b, expected %0b", what, slot, status.fifo_overflow, expected));
+endtask
+
+// The report of a request queued in the FIFO, captured at a planned edge
+task automatic expect_planned_report(int count, longint capture, bit expected, string what);
+  wait_report(count, what);
+  if (report_capture != capture)
+    fail($sformatf("%s: report captured at edge %0d, planned at %0d", what, report_capture, capture));
+  if (last_report.fifo_overflow != expected)
+    fail($sformatf("%s: report shows FIFO overflow %0b, expected %0b", what, last_report.fifo_overflow, expected));
+endtask
+
+// First clk_line edge after the third clk_core edge of a release, which opens the merge window.
+// The release moves by a clk_core period when that edge comes within 1 ns of a clk_line edge.
+function automatic longint merge_window(inout real at);
+  real edge3;
+  edge3 = release_edge_time(at, 3);
+  if (line_edge_time(line_edge_after(edge3)) - edge3 < 1.0) begin
+    at = quiet_time(at + 2.0 * core_half_ns);
+    edge3 = release_edge_time(at, 3);
+  end
+  return line_edge_after(edge3);
+endfunction
+
+// Slot whose visit is captured at a given clk_core edge
+function automatic int slot_captured_at(longint edge_number);
+  longint slot;
+  slot = (edge_number - calendar_ref + 1) % SLOTS;
+  if (slot < 0)
+    slot += SLOTS;
+  return int'(slot);
+endfunction
+
+// Clears of the FIFO overflow alarm
+
+// Clears and a status request queue in the FIFO behind the overflow. When clk_core returns, the
+// first word is popped at the third edge and the decoder takes a byte per edge from the fourth, so
+// the check byte of FIFO word k takes effect at edge k + 5. The request's slot is chosen so that
+// its visit is captured at the edge after the request.
+task automatic queued_clears(int clears, int overflows, real phase_ns);
+  beat_t beats[$];
+  longint first;
+  longint released;
+  longint start;
+  longint capture;
+  int request_word;
+  int slot;
+  int count;
+  bit expected;
+  string what;
+
+  pause_and_hold();
+  start = core_cycle;
+  request_word = 4 * clears + 3;
+  capture = start + request_word + 6;
+  slot = slot_captured_at(capture);
+  for (int k = 0; k < clears; k++) begin
+    add_packet(beats, clear_packet(slot));
+    clear_edges[start + 4 * k + 8] = 1'b1;
+  end
+  add_packet(beats, status_packet(slot));
+  first = line_edge + 2;
+  clears_placed = 1'b1;
+  place_fill(beats, first, 0, overflows);
+  count = report_count;
+  wait (line_edge == first + FIFO_WORDS + overflows);
+  clears_placed = 1'b0;
+  release_core(quiet_time(line_edge_ns + phase_ns), released);
+  if (released != start + 1)
+    fail($sformatf("clk_core released at edge %0d, held after %0d", released, start));
+
+  expected = clears == 0;
+  what = $sformatf("%0d clears and a request for slot %0d queued behind %0d overflowing pushes, released %0.1f ns after a clk_line edge",
+                   clears, slot, overflows, phase_ns);
+  if (verbose)
+    note(what);
+  expect_planned_report(count, capture, expected, what);
+  resume_stream();
+  if (clears == 0)
+    send_packet(clear_packet(slot));
+endtask
+
+// A clear whose check byte is on its way through the core when clk_core stops after edge 5 - stage
+// of the clear's five. While the clock is held the FIFO overflows, and a second clear can follow
+// behind. The overflow sets the alarm at the third edge after the release, which is the clear's own
+// edge at stage 3 and wins there, so the clear acts before the overflow at stages 1 and 2 and after
+// it at 4 and 5. The second clear always acts after the overflow.
+task automatic clear_in_flight(int stage, bit second, int overflows, int slot);
+  beat_t beats[$];
+  beat_t behind[$];
+  longint capture;
+  longint effect;
+  longint released;
+  int waiting;
+  bit expected;
+  string what;
+
+  line_hold = 1'b1;
+  repeat (8) @(posedge clk_line);
+  #1.0;
+  capture = -1;
+  for (longint candidate = line_edge + 6; candidate < line_edge + 40; candidate++)
+    if (clear_edge(candidate) >= 0) begin
+      capture = candidate;
+      break;
+    end
+  if (capture < 0) begin
+    fail("no clk_line edge pushes a clear away from a clk_core edge");
+    return;
+  end
+  effect = clear_edge(capture);
+
+  // Clear, then the fill, which counts the check byte while it waits in the FIFO
+  add_packet(beats, clear_packet(slot));
+  foreach (beats[i])
+    directed[capture - 3 + i] = beats[i];
+  waiting = stage >= 3 ? 1 : 0;
+  if (second) begin
+    add_packet(behind, clear_packet(slot));
+    clear_edges[effect - stage + (stage == 5 ? 9 : 8)] = 1'b1;
+  end
+  place_fill(behind, capture + 1, waiting, overflows);
+
+  wait (core_cycle == effect - stage);
+  hold_core();
+  clears_placed = 1'b1;
+  wait (line_edge == capture + 1 + FIFO_WORDS - waiting + overflows);
+  clears_placed = 1'b0;
+  release_core(quiet_time(line_edge_ns + 5.0), released);
+  resume_stream();
+
+  expected = !second && stage <= 3;
+  what = $sformatf("clear at edge %0d after the release, overflow at edge 3", stage);
+  if (second)
+    what = {what, ", a second clear behind"};
+  if (verbose)
+    note(what);
+  expect_fifo_overflow(slot, expected, what);
+  if (expected)
+    send_packet(clear_packet(slot));
+endtask
+
+// The core takes the overflow at the third edge after the release. Overflowing pushes at the first
+// two clk_line edges after that edge merge into the flag that it took, so the clear queued behind
+// hides them and both reports show 0. With 'pending' the clock stops again after the third edge,
+// so that the acknowledge stays high and the FIFO full. The pushes then wait as pending and raise
+// the flag again once the clock returns and the acknowledge falls, after the clear: the report
+// captured right behind the clear shows 0 and a later one the alarm.
+task automatic overflow_in_window(bit first_window, bit second_window, int pending, real phase_ns);
+  beat_t beats[$];
+  longint first;
+  longint start;
+  longint released;
+  longint again;
+  longint window;
+  longint capture;
+  real at;
+  int slot;
+  int count;
+  string what;
+
+  pause_and_hold();
+  start = core_cycle;
+  first = line_edge + 2;
+  capture = start + 13;
+  slot = slot_captured_at(capture);
+  add_packet(beats, clear_packet(slot));
+  add_packet(beats, status_packet(slot));
+  clears_placed = 1'b1;
+  place_fill(beats, first, 0, 2);
+  count = report_count;
+  wait (line_edge == first + FIFO_WORDS + 2);
+
+  // Release, and the merge window's clk_line edges after the third core edge
+  clear_edges[start + 8] = 1'b1;
+  at = quiet_time(line_edge_ns + 2.0 * line_period_ns() + phase_ns);
+  window = merge_window(at);
+  if (window - 1 < line_edge + 2)
+    fail("merge window too close to place its beats");
+  if (first_window) begin
+    directed[window - 1] = filler_beat(100);
+    overflow_pushes[window] = 1'b1;
+  end
+  if (second_window) begin
+    directed[window] = filler_beat(101);
+    overflow_pushes[window + 1] = 1'b1;
+  end
+
+  if (pending == 0) begin
+    clears_placed = 1'b0;
+    release_core(at, released);
+    what = $sformatf("overflow in the merge window (edges %0b%0b) before a clear, released %0.1f ns after a clk_line edge",
+                     first_window, second_window, phase_ns);
+    if (verbose)
+      note(what);
+    expect_planned_report(count, capture, 1'b0, what);
+    resume_stream();
+    expect_fifo_overflow(slot, 1'b0, {what, ", read again"});
+    return;
+  end
+
+  // The pop at the third edge frees one word, which the line side sees two edges later
+  release_core(at, released);
+  wait (core_cycle == start + 3);
+  hold_core();
+  directed[window + 1] = filler_beat(102);
+  for (int i = 0; i < pending; i++) begin
+    directed[window + 2 + i] = filler_beat(103 + i);
+    overflow_pushes[window + 3 + i] = 1'b1;
+  end
+  wait (line_edge == window + 2 + pending);
+  clears_placed = 1'b0;
+  release_core(quiet_time(line_edge_ns + phase_ns), again);
+  if (again != start + 4)
+    fail($sformatf("clk_core released again at edge %0d, held after %0d", again, start + 3));
+  what = $sformatf("%0d overflows while the acknowledge is high, then a clear, released %0.1f ns after a clk_line edge",
+                   pending, phase_ns);
+  if (verbose)
+    note(what);
+  expect_planned_report(count, capture, 1'b0, what);
+  resume_stream();
+  expect_fifo_overflow(slot, 1'b1, {what, ", read later"});
+  send_packet(clear_packet(slot));
+endtask
+
+// Refused clears leave the alarm set: a bad check byte, bit 7 of byte 1, and each of dmp_tag[6:2]
+// high on each byte
+task automatic refused_clears(int slot);
+  packet_t packet;
+  overflow_held(2, 10.0);
+  send_packet(bad_check_packet(slot));
+  expect_fifo_overflow(slot, 1'b1, "clear with a bad check byte");
+  packet = clear_packet(slot);
+  packet.data[1] = 8'h80 | 8'(slot);
+  packet.data[3] = check_byte(packet.data[0], packet.data[1], packet.data[2]);
+  send_packet(packet);
+  expect_fifo_overflow(slot, 1'b1, "clear with bit 7 of byte 1 set");
+  for (int tag_bit = 2; tag_bit < 7; tag_bit++)
+    for (int index = 0; index < 4; index++) begin
+      packet = clear_packet(slot);
+      packet.tag[index][tag_bit] = 1'b1;
+      send_packet(packet);
+      expect_fifo_overflow(slot, 1'b1, $sformatf("clear with dmp_tag[%0d] high on byte %0d", tag_bit, index));
+    end
+  send_packet(clear_packet(slot));
+endtask
+
+// A positive justification that also raises dmp_cfg, without a byte, between two bytes of a clear.
+// Only dmp_cfg with dmp_valid makes a configuration byte, so it is no byte of the packet even with
+// the index that the packet expects next, and the clear still clears.
+task automatic clear_around_justification(int slot);
+  beat_t beats[$];
+  beat_t beat;
+  longint first;
+  for (int gap = 0; gap < 3; gap++) begin
+    overflow_held(1 + gap, 15.0);
+    beats.delete();
+    add_packet(beats, clear_packet(slot));
+    beat = NO_BEAT;
+    beat.cfg = 1'b1;
+    beat.pjust = 1'b1;
+    beat.tag = 7'(gap + 1);
+    beat.data = 8'hA5;
+    beats.insert(gap + 1, beat);
+    line_hold = 1'b1;
+    @(posedge clk_line);
+    #1.0;
+    first = line_edge + 2;
+    foreach (beats[i])
+      directed[first + i] = beats[i];
+    wait (line_edge == first + beats.size());
+    line_hold = 1'b0;
+    wait_cycles(200);
+    expect_fifo_overflow(slot, 1'b0, $sformatf("clear with a flagged justification after byte %0d", gap));
+  end
+endtask
+
+task automatic test_fifo_overflow_clear();
+  trib first[$];
+  int counts[$] = '{1, 2, 3, 4, 5, 8};
+
+  // A T1 gives the calendar's phase and is set idle again, so that the stream pauses starve nothing
+  boot(300.0);
+  first.push_back(start_trib(100, TYPE_T1, 0.0));
+  flush_cfg();
+  wait_locked(first, 250.0, "T1 that gives the calendar's phase");
+  set_idle(100);
+  flush_cfg();
+
+  // Odd and even counts of overflowing pushes while clk_core is held
+  foreach (counts[i]) begin
+    overflow_held(counts[i], 5.0 + 8.0 * i);
+    expect_fifo_overflow(100, 1'b1, $sformatf("%0d overflowing pushes while clk_core is held", counts[i]));
+    send_packet(clear_packet(100));
+    expect_fifo_overflow(101, 1'b0, $sformatf("clear after %0d overflowing pushes", counts[i]));
+  end
+
+  // No clear, one, and two back to back ahead of a request, at twelve clk_line phases
+  for (int phase = 0; phase < 12; phase++)
+    for (int clears = 0; clears < 3; clears++)
+      queued_clears(clears, 1 + (phase + clears) % 4, 1.5 + real'(phase) * line_period_ns() / 12.0);
+
+  // A clear before, at and after the overflow's edge, alone and with a second one behind
+  for (int stage = 1; stage <= 5; stage++) begin
+    clear_in_flight(stage, 1'b0, 1 + stage % 2, 102);
+    clear_in_flight(stage, 1'b1, 2 - stage % 2, 103);
+  end
+
+  refused_clears(104);
+  clear_around_justification(105);
+
+  // Overflows in the merge window and while the acknowledge is high
+  for (int phase = 0; phase < 4; phase++) begin
+    overflow_in_window(1'b1, 1'b0, 0, 3.0 + 12.0 * phase);
+    overflow_in_window(1'b0, 1'b1, 0, 3.0 + 12.0 * phase);
+    overflow_in_window(1'b1, 1'b1, 0, 3.0 + 12.0 * phase);
+    overflow_in_window(1'b0, 1'b0, 1 + phase % 2, 3.0 + 12.0 * phase);
+  end
+endtask
+
+// Resets
+
+// Reset of the given domains for at least 'low_ns', falling at a quiet time
+task automatic reset_pulse(bit core, bit line, real at, real low_ns);
+  if (at < $realtime - 0.01)
+    fail($sformatf("reset planned %0.3f ns ago", $realtime - at));
+  else if (at > $realtime)
+    #(at - $realtime);
+  line_hold = 1'b1;
+  if (line)
+    rst_line_n = 1'b0;
+  if (core)
+    core_reset_fall();
+  line_accepting = 1'b0;
+  decoder.clear();
+  #(quiet_time($realtime + low_ns) - $realtime);
+  if (line)
+    rst_line_n = 1'b1;
+  if (core) begin
+    core_reset_rise();
+    wait_until_ready_from_rise(READY_NS / 1000.0);
+  end else begin
+    repeat (3) @(posedge clk_line);
+    #1.0;
+    line_accepting = 1'b1;
+  end
+  line_hold = 1'b0;
+endtask
+
+function automatic string reset_name(bit core, bit line);
+  if (core && line)
+    return "both resets";
+  if (core)
+    return "core reset";
+  return "line reset";
+endfunction
+
+// An overflow, then a reset of the given domains, placed by 'when' and 'step':
+//   0  no clear
+//   1  after a clear
+//   2  before a clear
+//   3  during a clear, falling from one clk_line period before its check byte is sampled
+//   4  during the overflow's handshake, falling 'step' clk_core periods after the release
+//   5  while an overflow is pending behind the acknowledge, falling as the acknowledge falls
+// Every report after the reset shows the alarm clear.
+task automatic reset_case(bit core, bit line, int when, int step);
+  beat_t beats[$];
+  longint first;
+  longint capture;
+  longint released;
+  longint window;
+  real at;
+  string what;
+  string when_name[6] = '{"with no clear", "after a clear", "before a clear", "during a clear",
+                          "during the overflow's handshake", "with an overflow pending"};
+
+  what = $sformatf("%s %s, step %0d", reset_name(core, line), when_name[when], step);
+  if (verbose)
+    note(what);
+  case (when)
+    0, 1, 2: begin
+      overflow_held(1 + step % 4, 11.0 * real'(step));
+      expect_fifo_overflow(5, 1'b1, {what, ": before it"});
+      if (when == 1) begin
+        send_packet(clear_packet(5));
+        expect_fifo_overflow(5, 1'b0, {what, ": after the clear"});
+      end
+      reset_pulse(core, line, quiet_time($realtime + 7.0 * real'(step)), RESET_MIN_NS);
+      if (when == 2)
+        send_packet(clear_packet(5));
+    end
+    3: begin
+      overflow_held(2, 20.0);
+      line_hold = 1'b1;
+      repeat (8) @(posedge clk_line);
+      #1.0;
+      capture = line_edge + 8;
+      add_packet(beats, clear_packet(5));
+      foreach (beats[i])
+        directed[capture - 3 + i] = beats[i];
+      at = line_edge_time(capture) - line_period_ns() + real'(step) * line_period_ns() / 3.0;
+      reset_pulse(core, line, quiet_time(at), RESET_MIN_NS);
+    end
+    4: begin
+      pause_and_hold();
+      first = line_edge + 2;
+      place_fill(beats, first, 0, 2);
+      wait (line_edge == first + FIFO_WORDS + 2);
+      at = quiet_time(line_edge_ns + 20.0);
+      release_core(at, released);
+      reset_pulse(core, line, quiet_time(at + real'(2 * step) * core_half_ns), RESET_MIN_NS);
+    end
+    5: begin
+      pause_and_hold();
+      first = line_edge + 2;
+      place_fill(beats, first, 0, 2);
+      wait (line_edge == first + FIFO_WORDS + 2);
+      at = quiet_time(line_edge_ns + 2.0 * line_period_ns());
+      window = merge_window(at);
+      release_core(at, released);
+      wait (core_cycle == released + 2);
+      hold_core();
+      directed[window + 1] = filler_beat(100);
+      directed[window + 2] = filler_beat(101);
+      overflow_pushes[window + 3] = 1'b1;
+      wait (line_edge == window + 4);
+      at = quiet_time(line_edge_ns + 5.0);
+      release_core(at, released);
+      reset_pulse(core, line, quiet_time(at + real'(step) * line_period_ns() / 2.0), RESET_MIN_NS);
+    end
+    default: ;
+  endcase
+  expect_fifo_overflow(5, 1'b0, what);
+  wait_us(2.0);
+  expect_fifo_overflow(6, 1'b0, {what, ", read again"});
+endtask
+
+// The same in test mode: the overflow while clk_core is held, then test_mode high with scan_en low
+// and both clock trees on clk_scan, where a reset of at least four clk_scan cycles follows. 'when'
+// places a clear: none, before the reset, after it, or with its check byte sampled at edge 0 of the
+// reset, which drops it.
+task automatic scan_reset_case(bit core, bit line, int when);
+  status_t status;
+  longint fall_edge;
+  longint rise_edge;
+  longint ready_edge;
+  string what;
+  string when_name[4] = '{"with no clear", "after a clear", "before a clear", "cutting a clear"};
+
+  what = $sformatf("test mode: %s %s", reset_name(core, line), when_name[when]);
+  if (verbose)
+    note(what);
+  boot(300.0);
+  overflow_held(3 + when, 20.0);
+  enter_test_mode();
+  scan_status(9, scan_edge + 20, status, what);
+  check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b1, 1'b0, {what, ": before it"});
+  if (when == 1) begin
+    scan_packet(clear_packet(9), scan_edge + 2);
+    scan_status(9, scan_edge + 20, status, what);
+    check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b0, 1'b0, {what, ": after the clear"});
+  end
+
+  fall_edge = scan_edge + 40;
+  if (when == 3)
+    scan_packet(clear_packet(9), fall_edge - 3);
+  wait_scan_edge(fall_edge);
+  #(line_drive_ns);
+  if (line)
+    rst_line_n = 1'b0;
+  if (core) begin
+    rst_core_n = 1'b0;
+    forget_core();
+    scan_status_allowed = 1'b0;
+    scan_index = 0;
+  end
+  rise_edge = fall_edge + 4;
+  wait_scan_edge(rise_edge);
+  #(line_drive_ns);
+  rst_line_n = 1'b1;
+  rst_core_n = 1'b1;
+  ready_edge = core ? rise_edge + 516 : rise_edge + 2;
+  wait_scan_edge(ready_edge - 1);
+  scan_status_allowed = 1'b1;
+  if (when == 2) begin
+    scan_packet(clear_packet(9), ready_edge);
+    ready_edge += 20;
+  end
+  scan_status(9, ready_edge, status, what);
+  check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b0, 1'b0, what);
+  scan_status(9, scan_edge + 100, status, what);
+  check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b0, 1'b0, {what, ", read again"});
+  leave_test_mode();
+endtask
+
+// In test mode the FIFO overflows under a burst of words on every clk_scan edge, since the writer
+// takes one every four. The alarm sets, a clear clears it, and either reset clears it again.
+task automatic scan_burst(int words, longint first);
+  for (int i = 0; i < words; i++)
+    scan_beats[first + i] = filler_beat(i);
+  wait_scan_edge(first + words + 100);
+endtask
+
+task automatic scan_overflow_bursts();
+  status_t status;
+  longint fall_edge;
+  string after[3] = '{"clear", "line reset", "core reset"};
+
+  boot(300.0);
+  enter_test_mode();
+  for (int round = 0; round < 3; round++) begin
+    scan_burst(30 + round, scan_edge + 2);
+    scan_status(9, scan_edge + 2, status, "test mode: burst");
+    check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b1, 1'b0, $sformatf("test mode: burst of %0d words", 30 + round));
+    if (round == 0) begin
+      scan_packet(clear_packet(9), scan_edge + 2);
+      wait_scan_edge(scan_edge + 20);
+    end else begin
+      fall_edge = scan_edge + 10;
+      wait_scan_edge(fall_edge);
+      #(line_drive_ns);
+      if (round == 1) begin
+        rst_line_n = 1'b0;
+      end else begin
+        rst_core_n = 1'b0;
+        forget_core();
+        scan_status_allowed = 1'b0;
+        scan_index = 0;
+      end
+      wait_scan_edge(fall_edge + 4);
+      #(line_drive_ns);
+      rst_line_n = 1'b1;
+      rst_core_n = 1'b1;
+      wait_scan_edge(fall_edge + 4 + 516);
+      scan_status_allowed = 1'b1;
+    end
+    scan_status(9, scan_edge + 2, status, "test mode: after the burst");
+    check_scan_report(status, 9, TYPE_IDLE, 1'b0, 1'b0, 1'b0, $sformatf("test mode: %s after a burst", after[round]));
+  end
+  leave_test_mode();
+endtask
+
+task automatic test_fifo_overflow_reset();
+  boot(300.0);
+  for (int kind = 0; kind < 3; kind++) begin
+    bit core;
+    bit line;
+    core = kind != 0;
+    line = kind != 1;
+    for (int when = 0; when < 3; when++)
+      reset_case(core, line, when, kind + when);
+    for (int when = 3; when < 6; when++)
+      for (int step = 0; step < 6; step++)
+        reset_case(core, line, when, step);
+  end
+  // Test mode has one clock, so its cases run on odd seeds only
+  if (seed % 2 == 1) begin
+    for (int kind = 0; kind < 3; kind++)
+      for (int when = 0; when < 4; when++)
+        scan_reset_case(kind != 0, kind != 1, when);
+    scan_overflow_bursts();
+  end
+  boot(300.0);
+  overflow_held(2, 20.0);
+  expect_fifo_overflow(5, 1'b1, "overflow after test mode");
+endtask
+
+// Clear with the demapper bus idle
+
+task automatic test_fifo_overflow_idle();
+  boot(300.0);
+  overflow_held(3, 10.0);
+  expect_fifo_overflow(7, 1'b1, "overflow before the idle clears");
+  for (int round = 0; round < 6; round++) begin
+    // Words ahead move the FIFO position at which the clear lands
+    line_hold = 1'b1;
+    @(posedge clk_line);
+    #1.0;
+    for (int i = 0; i < 3 * round + 1; i++)
+      directed[line_edge + 2 + i] = filler_beat(i);
+    repeat (3 * round + 3) @(posedge clk_line);
+    line_hold = 1'b0;
+    wait_us(3.0);
+
+    send_packet(clear_packet(7));
+    wait_us(3.0);
+    expect_fifo_overflow(7, 1'b0, $sformatf("clear on an idle bus, round %0d", round));
+    wait_us(3.0);
+    overflow_held(1 + round, 7.0 * real'(round));
+    expect_fifo_overflow(7, 1'b1, $sformatf("overflow after a clear on an idle bus, round %0d", round));
+  end
+  send_packet(clear_packet(7));
+  wait_us(3.0);
+  expect_fifo_overflow(7, 1'b0, "last clear on an idle bus");
+endtask
diff -ruN a/tb/tests.svh b/tb/tests.svh
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -801,6 +801,7 @@
   status_sweep(t1, 2.0);
   seed_meets_status(100);
   seed_around_idle_visit();
+  reseed_every_slot();
   if (slip_total != 0)
     fail($sformatf("%0d slips after seeding", slip_total));
 endtask
@@ -846,6 +847,130 @@
   end
 endtask
 
+// Every slot seeded, set idle and seeded again within one round, with the last set type taking
+// effect at the E-2 or the E-1 edge of the slot's visit, so that this visit still looks up the idle
+// type. The next visit must seed the entry, and a report then gives a T1 that is not running, with
+// fill 0. Each entry first takes a few bytes, short of half its store, so that a lost seed shows as
+// the fill of those bytes. Each pass puts the triples on consecutive clk_line edges and picks for
+// each the slot whose visit meets its last check byte.
+task automatic reseed_every_slot();
+  localparam int HISTORY_BYTES = 6;
+  trib fed[$];
+
+  // Every slot T1, with no source yet. DS3 1 and 2 go first, since a T1 on a DS3 slot is refused.
+  junk_tags.delete();
+  set_idle(1);
+  set_idle(2);
+  for (int s = 0; s < SLOTS; s++) begin
+    trib t;
+    t = start_trib(s, TYPE_T1, 0.0);
+    t.autostart = 1'b0;
+    fed.push_back(t);
+  end
+  flush_cfg();
+
+  for (int pass = 0; pass < 2; pass++) begin
+    int offset;
+    offset = pass == 0 ? -5 : -4;
+    feed_bytes(fed, HISTORY_BYTES);
+    reseed_pass(offset);
+    wait_cycles(2 * SLOTS);
+
+    fed.delete();
+    for (int s = 0; s < SLOTS; s++) begin
+      status_t status;
+      request_status(s, status);
+      if (status.kind != TYPE_T1 || status.running || status.fill != 0)
+        fail($sformatf("slot %0d seeded, set idle and seeded again at E%0d: type %0d running %0b fill %0d, expected a seeded T1 with fill 0",
+                       s, offset + 3, status.kind, status.running, status.fill));
+      if (rx_by_tag.exists(s))
+        fed.push_back(rx_by_tag[s]);
+    end
+    note($sformatf("slots seeded, set idle and seeded again at E%0d of their visit: %0d reports", offset + 3,
+                   SLOTS));
+  end
+endtask
+
+// A few bytes for each of a group of armed tributaries, which then stop
+task automatic feed_bytes(trib group[$], int bytes);
+  int guard;
+  bit short;
+  foreach (group[i]) begin
+    group[i].mode = SEND_TRICKLE;
+    group[i].trickle_level = 8 * (bytes - 1);
+    senders.push_back(group[i]);
+  end
+  guard = 0;
+  do begin
+    wait_us(2.0);
+    guard++;
+    short = 1'b0;
+    foreach (group[i])
+      if (group[i].sent < bytes)
+        short = 1'b1;
+  end while (short && guard < 200);
+  foreach (group[i]) begin
+    if (group[i].sent < bytes)
+      fail($sformatf("T1 tag %0d took %0d of %0d bytes", group[i].tag, group[i].sent, bytes));
+    stop_sender(group[i]);
+  end
+  wait_cycles(2 * SLOTS);
+endtask
+
+// One seed, idle and seed triple for every slot, the last check byte taking effect 'offset' edges
+// after the capture edge of the slot's visit
+task automatic reseed_pass(int offset);
+  localparam int TRIPLE_BEATS = 12;
+  bit placed[SLOTS];
+  longint first_edge;
+  longint last_edge;
+
+  if (calendar_ref < 0) begin
+    fail("no calendar reference for the seeds against the visits");
+    return;
+  end
+  while (request_active)
+    wait_cycles(1);
+  @(posedge clk_line);
+  #1.0;
+  first_edge = line_edge + 10;
+  last_edge = first_edge - 1;
+  foreach (placed[s])
+    placed[s] = 1'b0;
+  for (int count = 0; count < SLOTS; count++) begin
+    beat_t beats[$];
+    longint found;
+    int slot;
+    found = -1;
+    for (longint candidate = last_edge + TRIPLE_BEATS; candidate < last_edge + 4000; candidate++) begin
+      longint effect;
+      effect = clear_edge(candidate);
+      if (effect < 0)
+        continue;
+      slot = int'((effect - offset - calendar_ref + 1) % SLOTS);
+      if (!placed[slot]) begin
+        found = candidate;
+        break;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("no clk_line edge left for a seed %0d edges after a visit", offset));
+      return;
+    end
+    add_packet(beats, set_type_packet(slot, TYPE_T1, 8, 14, 8));
+    add_packet(beats, set_type_packet(slot, TYPE_IDLE, 0, 0, 0));
+    add_packet(beats, set_type_packet(slot, TYPE_T1, 8, 14, 8));
+    foreach (beats[i])
+      directed[found - TRIPLE_BEATS + 1 + i] = beats[i];
+    placed[slot] = 1'b1;
+    last_edge = found;
+  end
+  wait (line_edge >= first_edge - 8);
+  line_hold = 1'b1;
+  wait (line_edge == last_edge + 1);
+  line_hold = 1'b0;
+endtask
+
 // clk_core edges counted like core_cycle up to a later time, while the clock runs
 function automatic longint core_edges_at(real at_ns);
   return core_cycle + longint'($floor((at_ns - core_edge_ns) / (2.0 * core_half_ns)));
@@ -1145,12 +1270,13 @@
       beat.tag = packets[p].tag[i];
       beat.data = packets[p].data[i];
       directed[first_edge + 4 * p + i] = beat;
-      if (p == 4)
+      if (p == 4) begin
         directed_dropped[first_edge + 4 * p + i] = 1'b1;
+        overflow_pushes[first_edge + 4 * p + i + 1] = 1'b1;
+      end
     end
   count = report_count;
   wait (line_edge == first_edge + 21);
-  alarms.fifo_overflow = 1'b1;
   #1.0;
   core_clock_held = 1'b0;
 
@@ -1951,13 +2077,16 @@
     fail($sformatf("%s: no status report", what));
 endtask
 
+// The FIFO overflow alarm is held to the model's value at the last report's capture
 function automatic void check_alarms(status_t status, int slot, bit slip, bit overflow, bit config_error,
                                      string what);
+  bit fifo_overflow;
+  fifo_overflow = report_fifo_known ? report_fifo_overflow : status.fifo_overflow;
   if (status.slot != slot || status.slip != slip || status.overflow != overflow ||
-      status.config_error != config_error || status.fifo_overflow != alarms.fifo_overflow)
+      status.config_error != config_error || status.fifo_overflow != fifo_overflow)
     fail($sformatf("%s: slot %0d reports slip %0b overflow %0b FIFO overflow %0b configuration error %0b, expected slot %0d with %0b %0b %0b %0b",
                    what, status.slot, status.slip, status.overflow, status.fifo_overflow, status.config_error,
-                   slot, slip, overflow, alarms.fifo_overflow, config_error));
+                   slot, slip, overflow, fifo_overflow, config_error));
 endfunction
 
 task automatic expect_alarms(int slot, bit slip, bit overflow, bit config_error, string what);
@@ -1989,9 +2118,10 @@
     beat.tag = 7'd120;
     beat.data = 8'(i);
     directed[first_edge + i] = beat;
+    if (i >= 16)
+      overflow_pushes[first_edge + i + 1] = 1'b1;
   end
   wait (line_edge == first_edge + 21);
-  alarms.fifo_overflow = 1'b1;
   #1.0;
   core_clock_held = 1'b0;
   repeat (12) @(posedge clk_line);
@@ -2331,7 +2461,6 @@
   decoder.clear();
   #2000.0;
   rst_line_n = 1'b1;
-  alarms.fifo_overflow = 1'b0;
   rise_edge = line_edge;
   wait (line_edge == rise_edge + 3);
   #1.0;
@@ -2658,7 +2787,9 @@
   for (int offset = -3; offset <= 3; offset++)
     clear_against_capture(held_slot[11 + offset], offset);
 
-  // The FIFO overflow alarm stays through a clear that meets a waiting request
+  // A clear that meets a waiting request after a FIFO overflow. Until release 2.0 the FIFO overflow
+  // alarm stayed through it, and since 2.1 the clear clears that alarm too, so the report shows it
+  // clear.
   overflow_fifo();
   beats.delete();
   add_packet(beats, status_packet(held_slot[15]));
@@ -2667,6 +2798,8 @@
   drive_against_visit(beats, held_slot[15], -40, effect);
   wait_report(count, "request waiting through a clear after a FIFO overflow");
   check_alarms(last_report, held_slot[15], 1'b0, 1'b0, 1'b0, "request waiting through a clear after a FIFO overflow");
+  if (last_report.fifo_overflow)
+    fail("request waiting through a clear after a FIFO overflow: FIFO overflow alarm still set");
 
   // Alarms stay with their entry through a DS3 on slot 1 and back to idle
   send_packet(set_type_packet(1, TYPE_DS3, 8, 14, 8));
@@ -2776,7 +2909,20 @@
   report_checks = 1'b1;
 endtask
 
-task automatic run_test(string name);
+// A run may chain tests with '+', each from the state that the one before left
+task automatic run_test(string names);
+  int start;
+  start = 0;
+  for (int i = 0; i <= names.len(); i++)
+    if (i == names.len() || names[i] == "+") begin
+      if (start > 0)
+        fresh_start();
+      run_one(names.substr(start, i - 1));
+      start = i + 1;
+    end
+endtask
+
+task automatic run_one(string name);
   note($sformatf("run %s, seed %0d", name, seed));
   case (name)
     "workload": test_workload();
@@ -2790,6 +2936,9 @@
     "slip": test_slip();
     "mixed": test_mixed();
     "clear_alarms": test_clear_alarms();
+    "fifo_overflow_clear": test_fifo_overflow_clear();
+    "fifo_overflow_reset": test_fifo_overflow_reset();
+    "fifo_overflow_idle": test_fifo_overflow_idle();
     default: fail($sformatf("unknown run %s", name));
   endcase
 endtask
