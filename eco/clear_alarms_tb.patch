diff -ruN a/model/dsync_model.sv b/model/dsync_model.sv
--- a/model/dsync_model.sv
+++ b/model/dsync_model.sv
@@ -25,7 +25,7 @@
   localparam bit [1:0] OP_SET_TYPE = 2'd0;
   localparam bit [1:0] OP_SET_GAINS = 2'd1;
   localparam bit [1:0] OP_STATUS = 2'd2;
-  localparam bit [1:0] OP_RESERVED = 2'd3;
+  localparam bit [1:0] OP_CLEAR = 2'd3;
 
   localparam bit [7:0] CHECK_CONSTANT = 8'hA5;
 
@@ -133,6 +133,10 @@
     return make_packet(OP_STATUS, TYPE_IDLE, 4'd0, 8'(slot), 4'd0, 4'd0);
   endfunction
 
+  function automatic packet_t clear_packet(int slot);
+    return make_packet(OP_CLEAR, TYPE_IDLE, 4'd0, 8'(slot), 4'd0, 4'd0);
+  endfunction
+
   // Packet framing by byte index in dmp_tag[1:0]
   typedef struct {
     bit complete;
@@ -334,10 +338,7 @@
             return verdict;
           end
         end
-        default: begin
-          verdict.reason = "reserved opcode";
-          return verdict;
-        end
+        OP_CLEAR: ;
       endcase
       verdict.accepted = 1'b1;
       return verdict;
@@ -371,7 +372,8 @@
     return status;
   endfunction
 
-  // Alarms: underflow and overflow slips per entry, cleared by a capture of that entry
+  // Alarms: underflow and overflow slips per entry, cleared by a capture of that entry or by a clear
+  // alarms packet for it
   class alarm_state;
     bit underflow[SLOTS];
     bit overflow[SLOTS];
@@ -398,6 +400,12 @@
         underflow[entry] = 1'b1;
     endfunction
 
+    function void clear_entry(int entry);
+      underflow[entry] = 1'b0;
+      overflow[entry] = 1'b0;
+      config_error = 1'b0;
+    endfunction
+
     function void capture(int entry, output bit underflow_bit, output bit overflow_bit);
       underflow_bit = underflow[entry];
       overflow_bit = overflow[entry];
diff -ruN a/tb/dsync_tb.sv b/tb/dsync_tb.sv
--- a/tb/dsync_tb.sv
+++ b/tb/dsync_tb.sv
@@ -58,7 +58,7 @@
   real line_drive_ns = 10.0;
   string test_name = "workload";
   int seed = 1;
-  real watchdog_us = 4000.0;
+  real watchdog_us = 5000.0;
 
   // Bench state
   longint core_cycle = 0;
@@ -288,6 +288,10 @@
         if (rx_by_tag.exists(entry))
           rx_by_tag[entry].open_status_window(core_cycle);
       end
+      OP_CLEAR: begin
+        alarms.clear_entry(entry_of_slot(verdict.slot, table_model.kind[verdict.slot]));
+        cfg_error_expected = 1'b0;
+      end
       default: ;
     endcase
   endfunction
diff -ruN a/tb/tests.svh b/tb/tests.svh
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -350,10 +350,19 @@
   flush_cfg();
   expect_status(28, TYPE_IDLE, "byte 1 bit 7 set");
 
-  // Reserved opcode
-  queue_packet(make_packet(OP_RESERVED, TYPE_T1, 4'd8, 8'd29, 4'd8, 4'd14));
+  // Clear alarms: refused with a bad check byte, then taking back the alarm of a refused packet.
+  // Bits 5:0 of byte 0 and byte 2 carry no field, so they are filled here.
+  packet = make_packet(OP_CLEAR, TYPE_T1, 4'd8, 8'd29, 4'd8, 4'd14);
+  packet.data[3] ^= 8'h01;
+  queue_packet(packet);
+  flush_cfg();
+  expect_status(29, TYPE_IDLE, "clear alarms with a bad check byte");
+  packet = set_type_packet(29, TYPE_T1, 8, 14, 8);
+  packet.data[3] ^= 8'h20;
+  queue_packet(packet);
+  queue_packet(make_packet(OP_CLEAR, TYPE_T1, 4'd8, 8'd29, 4'd8, 4'd14));
   flush_cfg();
-  expect_status(29, TYPE_IDLE, "reserved opcode");
+  expect_status(29, TYPE_IDLE, "clear alarms after a refused packet");
 
   // Justification flags on configuration bytes are ignored, and dmp_cfg without dmp_valid is no beat
   packet = set_type_packet(30, TYPE_T1, 8, 14, 8);
@@ -1370,6 +1379,729 @@
     fail($sformatf("%0d slips in the mixed load", slip_total));
 endtask
 
+// Clear alarms
+
+// Only one thread drives configuration packets at a time in the clear alarms run
+bit stream_owned = 1'b0;
+
+task automatic take_stream();
+  while (stream_owned)
+    wait_cycles(1);
+  stream_owned = 1'b1;
+endtask
+
+function automatic void give_stream();
+  stream_owned = 1'b0;
+endfunction
+
+// clk_core edge at which a clear takes effect when its check byte is sampled at a given clk_line
+// edge: the fifth after the push, with the FIFO empty. A push within 0.5 ns of a clk_core edge
+// can land in the synchronizer's setup window, so it gives -1.
+function automatic longint clear_edge(longint capture_edge);
+  real period_ns;
+  real push_ns;
+  real since_ns;
+  period_ns = 2.0 * core_half_ns;
+  push_ns = line_edge_ns + real'(capture_edge + 1 - line_edge) * 2.0 * line_half_ns;
+  since_ns = push_ns - core_edge_ns;
+  since_ns -= $floor(since_ns / period_ns) * period_ns;
+  if (since_ns < 0.5 || since_ns > period_ns - 0.5)
+    return -1;
+  return core_edges_at(push_ns) + 5;
+endfunction
+
+// Edge at which a visit of a slot sets its alarms or is captured, one before its data beat
+function automatic longint capture_residue(int slot);
+  return (calendar_ref + slot - 1) % SLOTS;
+endfunction
+
+function automatic void add_packet(ref beat_t beats[$], input packet_t packet, input int count = 4);
+  beat_t beat;
+  for (int i = 0; i < count; i++) begin
+    beat = NO_BEAT;
+    beat.valid = 1'b1;
+    beat.cfg = 1'b1;
+    beat.tag = packet.tag[i];
+    beat.data = packet.data[i];
+    beats.push_back(beat);
+  end
+endfunction
+
+function automatic packet_t bad_check_packet(int slot);
+  packet_t packet;
+  packet = clear_packet(slot);
+  packet.data[3] ^= 8'h40;
+  return packet;
+endfunction
+
+// Beats on consecutive clk_line edges, the last one sampled at last_edge. The stream pauses from
+// eight edges ahead, so that the FIFO is empty when the last one is pushed.
+task automatic drive_beats(beat_t beats[$], longint last_edge);
+  longint first_edge;
+  first_edge = last_edge - beats.size() + 1;
+  if (first_edge < line_edge + 2)
+    fail($sformatf("beats placed too late: first at line edge %0d, now %0d", first_edge, line_edge));
+  foreach (beats[i])
+    directed[first_edge + i] = beats[i];
+  wait (line_edge >= first_edge - 8);
+  line_hold = 1'b1;
+  wait (line_edge == last_edge + 1);
+  line_hold = 1'b0;
+endtask
+
+// Beats whose last check byte takes effect 'offset' clk_core edges after the capture edge of a
+// visit of the slot
+task automatic drive_against_visit(beat_t beats[$], int slot, int offset, output longint effect);
+  longint found;
+  effect = -1;
+  if (calendar_ref < 0) begin
+    fail("no calendar reference for a clear against a visit");
+    return;
+  end
+  while (request_active)
+    wait_cycles(1);
+  @(posedge clk_line);
+  #1.0;
+  found = -1;
+  for (longint candidate = line_edge + beats.size() + 10; candidate < line_edge + 4000; candidate++) begin
+    longint edge_number;
+    edge_number = clear_edge(candidate);
+    if (edge_number >= 0 && (edge_number - offset - capture_residue(slot)) % SLOTS == 0) begin
+      found = candidate;
+      effect = edge_number;
+      break;
+    end
+  end
+  if (found < 0) begin
+    fail($sformatf("no clk_line edge puts a clear %0d edges after a visit of slot %0d", offset, slot));
+    return;
+  end
+  drive_beats(beats, found);
+endtask
+
+task automatic wait_report(int count, string what);
+  int guard;
+  guard = 0;
+  while (report_count == count && guard < 3000) begin
+    wait_cycles(1);
+    guard++;
+  end
+  if (report_count == count)
+    fail($sformatf("%s: no status report", what));
+endtask
+
+function automatic void check_alarms(status_t status, int slot, bit slip, bit overflow, bit config_error,
+                                     string what);
+  if (status.slot != slot || status.slip != slip || status.overflow != overflow ||
+      status.config_error != config_error || status.fifo_overflow != alarms.fifo_overflow)
+    fail($sformatf("%s: slot %0d reports slip %0b overflow %0b FIFO overflow %0b configuration error %0b, expected slot %0d with %0b %0b %0b %0b",
+                   what, status.slot, status.slip, status.overflow, status.fifo_overflow, status.config_error,
+                   slot, slip, overflow, alarms.fifo_overflow, config_error));
+endfunction
+
+task automatic expect_alarms(int slot, bit slip, bit overflow, bit config_error, string what);
+  status_t status;
+  request_status(slot, status);
+  check_alarms(status, slot, slip, overflow, config_error, what);
+endtask
+
+task automatic send_packet(packet_t packet);
+  queue_packet(packet);
+  flush_cfg();
+endtask
+
+// Hold clk_core while twenty beats for idle slot 120 arrive, so that the FIFO overflows
+task automatic overflow_fifo();
+  longint first_edge;
+  beat_t beat;
+  while (request_active)
+    wait_cycles(1);
+  line_hold = 1'b1;
+  repeat (8) @(posedge clk_line);
+  core_clock_held = 1'b1;
+  repeat (3) @(posedge clk_line);
+  #1.0;
+  first_edge = line_edge + 2;
+  for (int i = 0; i < 20; i++) begin
+    beat = NO_BEAT;
+    beat.valid = 1'b1;
+    beat.tag = 7'd120;
+    beat.data = 8'(i);
+    directed[first_edge + i] = beat;
+  end
+  wait (line_edge == first_edge + 21);
+  alarms.fifo_overflow = 1'b1;
+  #1.0;
+  core_clock_held = 1'b0;
+  repeat (12) @(posedge clk_line);
+  line_hold = 1'b0;
+  flush_cfg();
+endtask
+
+// A status request waits for the slot while a clear for it takes effect 'offset' edges from the
+// capture. Before it, a refused clear of the slot sets the configuration error alarm, and the
+// slot's slip and overflow alarms are set.
+task automatic clear_against_capture(int slot, int offset);
+  beat_t beats[$];
+  longint effect;
+  int count;
+  bit captured_first;
+  add_packet(beats, bad_check_packet(slot));
+  add_packet(beats, status_packet(slot));
+  add_packet(beats, clear_packet(slot));
+  count = report_count;
+  drive_against_visit(beats, slot, offset, effect);
+  wait_report(count, $sformatf("capture of slot %0d, clear %0d edges after it", slot, offset));
+  captured_first = offset >= 0;
+  check_alarms(last_report, slot, captured_first, captured_first, captured_first,
+               $sformatf("capture of slot %0d with a clear %0d edges after it", slot, offset));
+  note($sformatf("clear %0d edges after the capture of slot %0d: report shows slip %0b overflow %0b configuration error %0b",
+                 offset, slot, last_report.slip, last_report.overflow, last_report.config_error));
+  expect_alarms(slot, 1'b0, 1'b0, 1'b0, $sformatf("slot %0d after a clear %0d edges from its capture", slot, offset));
+endtask
+
+function automatic string variant_name(int variant);
+  if (variant == 1)
+    return "captured";
+  return "not captured";
+endfunction
+
+// One clear against the underflow slip of a starved T1 at the visit after its store ran empty.
+// Variant 0 reads the alarms later, variant 1 captures that visit for a waiting request. Done stays
+// 0 when no clk_line edge puts the clear within three edges of the slip.
+task automatic clear_against_slip(trib t, ref int count[2][7], ref int outcome[2][7], output bit done);
+  longint alarm_edge;
+  longint best_edge;
+  int best_variant;
+  int best_offset;
+  int best_count;
+  int slips;
+  int reports;
+  beat_t beats[$];
+  status_t status;
+
+  done = 1'b0;
+  alarm_edge = t.last_beat + SLOTS - 1;
+  slips = t.slips;
+  @(posedge clk_line);
+  #1.0;
+  best_edge = -1;
+  best_count = 1 << 30;
+  for (int variant = 0; variant < 2; variant++)
+    for (longint candidate = line_edge + (variant == 1 ? 14 : 10); candidate < line_edge + 40; candidate++) begin
+      longint edge_number;
+      longint offset;
+      edge_number = clear_edge(candidate);
+      if (edge_number < 0)
+        continue;
+      offset = edge_number - alarm_edge;
+      if (offset < -3 || offset > 3)
+        continue;
+      if (count[variant][offset + 3] < best_count) begin
+        best_count = count[variant][offset + 3];
+        best_edge = candidate;
+        best_variant = variant;
+        best_offset = int'(offset);
+      end
+    end
+  if (best_edge < 0)
+    return;
+  done = 1'b1;
+
+  add_packet(beats, bad_check_packet(t.tag));
+  if (best_variant == 1)
+    add_packet(beats, status_packet(t.tag));
+  add_packet(beats, clear_packet(t.tag));
+  reports = report_count;
+  drive_beats(beats, best_edge);
+
+  // The visit at the alarm edge sends nothing, and the next one sends again from a recentred store
+  wait_until_cycle(alarm_edge + SLOTS + 8);
+  if (t.slips != slips + 1 || t.last_beat != alarm_edge + SLOTS + 1) begin
+    fail($sformatf("T1 slot %0d: no underflow slip at the visit with alarm edge %0d (last beat %0d, %0d slips)",
+                   t.tag, alarm_edge, t.last_beat, t.slips - slips));
+    return;
+  end
+
+  count[best_variant][best_offset + 3]++;
+  if (best_variant == 0) begin
+    request_status(t.tag, status);
+    check_alarms(status, t.tag, best_offset <= 0, 1'b0, 1'b0,
+                 $sformatf("T1 slot %0d with a clear %0d edges after its slipping visit", t.tag, best_offset));
+    outcome[0][best_offset + 3] = status.slip;
+  end else begin
+    wait_report(reports, $sformatf("capture of the slipping visit of slot %0d", t.tag));
+    status = last_report;
+    check_alarms(status, t.tag, 1'b1, best_offset >= 0, best_offset >= 0,
+                 $sformatf("capture of the slipping visit of T1 slot %0d with a clear %0d edges after it", t.tag,
+                           best_offset));
+    outcome[1][best_offset + 3] = status.overflow;
+    expect_alarms(t.tag, 1'b0, 1'b0, 1'b0,
+                  $sformatf("T1 slot %0d after a clear %0d edges from its captured slip", t.tag, best_offset));
+  end
+  note($sformatf("clear %0d edges after the slip of T1 slot %0d, %s: slip %0b overflow %0b configuration error %0b",
+                 best_offset, t.tag, variant_name(best_variant), status.slip, status.overflow, status.config_error));
+endtask
+
+// Starved T1 slots that first slip by overflow, so that their overflow alarm is set, and then run
+// empty. Each time one has delivered every bit sent, its next visit must slip by underflow, and a
+// clear is placed against that visit at the offset least covered so far.
+task automatic slip_sweep(trib pool[$]);
+  int count[2][7];
+  int outcome[2][7];
+  bit armed[$];
+  int mark[$];
+  real deadline_ns;
+  bit missing;
+
+  for (int v = 0; v < 2; v++)
+    for (int k = 0; k < 7; k++) begin
+      count[v][k] = 0;
+      outcome[v][k] = -1;
+    end
+  foreach (pool[i]) begin
+    pool[i].slips_allowed = 1'b1;
+    pool[i].envelope_valid = 1'b0;
+    pool[i].mode = SEND_RATE;
+    pool[i].set_speed(2.5, $realtime);
+    armed.push_back(1'b0);
+    mark.push_back(pool[i].over_slips);
+  end
+
+  deadline_ns = $realtime + 1500000.0;
+  missing = 1'b1;
+  while (missing && $realtime < deadline_ns) begin
+    int pick;
+    @(posedge clk_core);
+    #1.0;
+    pick = -1;
+    foreach (pool[i]) begin
+      if (!armed[i] && pool[i].over_slips > mark[i] && pool[i].state == RX_LOCKED) begin
+        pool[i].mode = SEND_OFF;
+        armed[i] = 1'b1;
+      end
+      if (armed[i] && pool[i].state == RX_LOCKED && pool[i].last_beat == core_cycle - 1 &&
+          pool[i].rpos == 8 * pool[i].sent)
+        pick = i;
+    end
+    if (pick < 0 || stream_owned || request_active)
+      continue;
+    begin
+      bit done;
+      take_stream();
+      clear_against_slip(pool[pick], count, outcome, done);
+      give_stream();
+      if (done) begin
+        armed[pick] = 1'b0;
+        mark[pick] = pool[pick].over_slips;
+        pool[pick].mode = SEND_RATE;
+        pool[pick].set_speed(2.5, $realtime);
+      end
+    end
+    missing = 1'b0;
+    for (int v = 0; v < 2; v++)
+      for (int k = 0; k < 7; k++)
+        if (count[v][k] == 0)
+          missing = 1'b1;
+  end
+
+  // Each variant changes its outcome once, at the edge that the interface gives
+  for (int v = 0; v < 2; v++) begin
+    string line;
+    int changes;
+    line = "";
+    changes = 0;
+    for (int k = 0; k < 7; k++) begin
+      if (count[v][k] == 0)
+        fail($sformatf("slip sweep, %s: no clear placed %0d edges after a slip", variant_name(v), k - 3));
+      line = {line, $sformatf(" %0d:%0d", k - 3, outcome[v][k])};
+      if (k > 0 && outcome[v][k] >= 0 && outcome[v][k - 1] >= 0 && outcome[v][k] != outcome[v][k - 1])
+        changes++;
+    end
+    if (v == 1)
+      note($sformatf("slip sweep, captured, overflow alarm in the report by offset:%s", line));
+    else
+      note($sformatf("slip sweep, not captured, slip alarm afterwards by offset:%s", line));
+    if (changes != 1)
+      fail($sformatf("slip sweep, %s: outcome changes %0d times", variant_name(v), changes));
+  end
+  foreach (pool[i]) begin
+    stop_sender(pool[i]);
+    set_idle(pool[i].tag);
+  end
+  flush_cfg();
+endtask
+
+// DS3 2 runs empty and slips about every 80 us. Its entry is reached through any of its slots.
+task automatic ds3_clears(trib ds3);
+  int mark;
+  mark = 0;
+  for (int step = 0; step < 3; step++) begin
+    real waited;
+    waited = 0.0;
+    while (ds3.under_slips <= mark && waited < 300.0) begin
+      wait_us(2.0);
+      waited += 2.0;
+    end
+    if (ds3.under_slips <= mark) begin
+      fail("DS3 2 does not slip while it runs empty");
+      return;
+    end
+    mark = ds3.under_slips;
+    take_stream();
+    case (step)
+      0: expect_alarms(ds3_slot(2, 5), 1'b1, 1'b0, 1'b0, "DS3 2 after an underflow slip, read at slot 17");
+      1: begin
+        send_packet(clear_packet(ds3_slot(2, 11)));
+        expect_alarms(2, 1'b0, 1'b0, 1'b0, "DS3 2 after a clear at slot 35, read at slot 2");
+      end
+      default: begin
+        send_packet(clear_packet(2));
+        expect_alarms(ds3_slot(2, 27), 1'b0, 1'b0, 1'b0, "DS3 2 after a clear at slot 2, read at slot 83");
+      end
+    endcase
+    give_stream();
+  end
+  stop_sender(ds3);
+  set_idle(2);
+endtask
+
+// Run each tributary of a group until its next slip, starved or at three times its rate, and put it
+// back on its line rate as soon as the slip shows in its beats
+task automatic slip_group(trib group[$], bit starve, string what);
+  int mark[$];
+  int waiting;
+  real waited;
+
+  foreach (group[i]) begin
+    mark.push_back(group[i].slips);
+    if (starve)
+      group[i].mode = SEND_OFF;
+    else
+      group[i].set_speed(3.0, $realtime);
+  end
+
+  waiting = group.size();
+  waited = 0.0;
+  while (waiting > 0 && waited < 300.0) begin
+    wait_us(1.0);
+    waited += 1.0;
+    waiting = 0;
+    foreach (group[i]) begin
+      if (group[i].slips == mark[i]) begin
+        waiting++;
+      end else if (group[i].mode == SEND_OFF) begin
+        group[i].mode = SEND_RATE;
+        group[i].rebase($realtime);
+      end else if (group[i].speed > 1.0) begin
+        group[i].set_speed(1.0, $realtime);
+      end
+    end
+  end
+  if (waiting > 0)
+    fail($sformatf("%s: %0d of %0d T1 did not slip within 300 us", what, waiting, group.size()));
+endtask
+
+// Slip and overflow alarms of every entry, in batches of T1 slots. A slot is first read only after
+// visits without a slip and clears of other entries, which must all leave its alarms set.
+task automatic alarm_sweep(int batch);
+  for (int first = 0; first < SLOTS; first += batch) begin
+    trib group[$];
+    int last;
+    string slots;
+
+    last = first + batch - 1;
+    slots = $sformatf("T1 on slots %0d to %0d", first, last);
+    junk_tags.delete();
+    for (int s = 0; s < SLOTS; s++)
+      if (s < first || s > last)
+        junk_tags.push_back(s);
+
+    for (int s = first; s <= last; s++)
+      group.push_back(start_trib(s, TYPE_T1, 0.0, 15, 15, 0));
+    flush_cfg();
+    foreach (group[i]) begin
+      group[i].slips_allowed = 1'b1;
+      group[i].envelope_valid = 1'b0;
+      group[i].set_speed(2.0, $realtime);
+    end
+    wait_locked(group, 250.0, slots);
+
+    // Overflow slip
+    slip_group(group, 1'b0, {slots, ", first overflow"});
+    queue_packet(clear_packet((first + SLOTS / 2) % SLOTS));
+    foreach (group[i]) begin
+      if (i > 0)
+        queue_packet(clear_packet(group[i - 1].tag));
+      expect_alarms(group[i].tag, 1'b1, 1'b1, 1'b0, "overflow slip, clears of other entries");
+      expect_alarms(group[i].tag, 1'b0, 1'b0, 1'b0, "second report");
+    end
+
+    // Underflow slip
+    slip_group(group, 1'b1, {slots, ", underflow"});
+    foreach (group[i])
+      expect_alarms(group[i].tag, 1'b1, 1'b0, 1'b0, "underflow slip");
+
+    // Overflow slip, then a clear of the entry
+    slip_group(group, 1'b0, {slots, ", second overflow"});
+    foreach (group[i]) begin
+      queue_packet(clear_packet(group[i].tag));
+      expect_alarms(group[i].tag, 1'b0, 1'b0, 1'b0, "overflow slip, then a clear of the entry");
+    end
+
+    foreach (group[i]) begin
+      stop_sender(group[i]);
+      set_idle(group[i].tag);
+    end
+    flush_cfg();
+  end
+endtask
+
+// Line reset that falls 5 ns after a given clk_line edge, with beats placed ahead of it
+task automatic line_reset_after(beat_t beats[$], longint fall_edge);
+  longint rise_edge;
+  foreach (beats[i])
+    directed[fall_edge - beats.size() + 1 + i] = beats[i];
+  line_hold = 1'b1;
+  wait (line_edge == fall_edge);
+  #5.0;
+  rst_line_n = 1'b0;
+  line_accepting = 1'b0;
+  decoder.clear();
+  #2000.0;
+  rst_line_n = 1'b1;
+  alarms.fifo_overflow = 1'b0;
+  rise_edge = line_edge;
+  wait (line_edge == rise_edge + 3);
+  #1.0;
+  line_hold = 1'b0;
+  line_accepting = 1'b1;
+endtask
+
+task automatic test_clear_alarms();
+  trib held[$];
+  trib group[$];
+  trib pool[$];
+  trib ds3;
+  int held_slot[$];
+  packet_t packet;
+  beat_t beats[$];
+  longint effect;
+  int count;
+  status_t status;
+
+  boot(300.0);
+  report_checks = 1'b0;
+  fill_range(112, 119, 1, junk_tags);
+  fill_range(121, 126, 1, junk_tags);
+  junk_percent = 5;
+
+  // T1 on slots 0 to 60 of the first group and on slots 1 to 13 of the second, a starved pool on
+  // 96 to 111 and DS3 2
+  for (int i = 0; i < 21; i++) begin
+    held.push_back(start_trib(3 * i, TYPE_T1, random_ppm(32.0)));
+    held_slot.push_back(3 * i);
+  end
+  for (int s = 1; s < 14; s += 3)
+    group.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
+  for (int s = 96; s < 112; s++)
+    pool.push_back(start_trib(s, TYPE_T1, 0.0, 15, 15, 0));
+  ds3 = start_trib(2, TYPE_DS3, 0.0);
+  flush_cfg();
+  wait_locked(held, 250.0, "held T1");
+  wait_locked(group, 250.0, "T1 of the second group");
+  wait_locked(pool, 250.0, "T1 pool");
+  wait_locked('{ds3}, 250.0, "DS3 2");
+
+  // Every held and second-group T1 slips once by overflow, so that both its alarms are set
+  ds3.slips_allowed = 1'b1;
+  ds3.envelope_valid = 1'b0;
+  ds3.mode = SEND_OFF;
+  foreach (held[i])
+    held[i].slips_allowed = 1'b1;
+  foreach (group[i])
+    group[i].slips_allowed = 1'b1;
+  begin
+    trib fast[$];
+    trib none[$];
+    foreach (held[i])
+      fast.push_back(held[i]);
+    foreach (group[i])
+      fast.push_back(group[i]);
+    foreach (fast[i]) begin
+      fast[i].envelope_valid = 1'b0;
+      fast[i].set_speed(3.0, $realtime);
+    end
+    resume_after_slip(none, fast);
+  end
+
+  // A clear with its unused fields filled clears its own slot alone
+  send_packet(make_packet(OP_CLEAR, TYPE_E1, 4'd9, 8'(held_slot[0]), 4'd5, 4'd12));
+  expect_alarms(held_slot[0], 1'b0, 1'b0, 1'b0, "T1 after a clear");
+  expect_alarms(held_slot[1], 1'b1, 1'b1, 1'b0, "T1 after a clear of another slot");
+
+  // Refused clears set the configuration error alarm and clear nothing
+  send_packet(bad_check_packet(held_slot[2]));
+  expect_alarms(held_slot[2], 1'b1, 1'b1, 1'b1, "clear with a bad check byte");
+  packet = clear_packet(held_slot[3]);
+  packet.tag[1] = 7'b0010001;
+  send_packet(packet);
+  expect_alarms(held_slot[3], 1'b1, 1'b1, 1'b1, "clear with dmp_tag[6:2] not 0");
+  packet = clear_packet(held_slot[4]);
+  packet.data[1] = 8'h80 | 8'(held_slot[4]);
+  packet.data[3] = check_byte(packet.data[0], packet.data[1], packet.data[2]);
+  send_packet(packet);
+  expect_alarms(held_slot[4], 1'b1, 1'b1, 1'b1, "clear with bit 7 of byte 1 set");
+
+  // A clear cut after byte 2 by a status request's byte 0
+  beats.delete();
+  add_packet(beats, clear_packet(held_slot[5]), 3);
+  foreach (beats[i])
+    cfg_queue.push_back(beats[i]);
+  expect_alarms(held_slot[5], 1'b1, 1'b1, 1'b1, "clear cut by the byte 0 of a status request");
+
+  // A packet cut by the clear's byte 0 raises its error before the clear's check byte
+  beats.delete();
+  add_packet(beats, set_type_packet(120, TYPE_T1, 8, 14, 8), 2);
+  add_packet(beats, clear_packet(held_slot[6]));
+  foreach (beats[i])
+    cfg_queue.push_back(beats[i]);
+  flush_cfg();
+  expect_alarms(held_slot[6], 1'b0, 1'b0, 1'b0, "clear after a packet that it cut");
+  expect_alarms(120, 1'b0, 1'b0, 1'b0, "slot 120 after its cut packet");
+
+  // An error after the clear, while a request for the slot waits through both
+  beats.delete();
+  add_packet(beats, status_packet(held_slot[7]));
+  add_packet(beats, clear_packet(held_slot[7]));
+  packet = clear_packet(held_slot[7]);
+  packet.tag[3] = 7'b1000011;
+  add_packet(beats, packet);
+  count = report_count;
+  drive_against_visit(beats, held_slot[7], -30, effect);
+  wait_report(count, "request waiting through a clear and an error");
+  check_alarms(last_report, held_slot[7], 1'b0, 1'b0, 1'b1, "request waiting through a clear and an error");
+
+  // An idle slot that was never configured
+  send_packet(bad_check_packet(127));
+  send_packet(clear_packet(127));
+  expect_alarms(127, 1'b0, 1'b0, 1'b0, "idle slot 127 after an error and a clear");
+
+  // A waiting capture swept across the clear's edge
+  for (int offset = -3; offset <= 3; offset++)
+    clear_against_capture(held_slot[11 + offset], offset);
+
+  // The FIFO overflow alarm stays through a clear that meets a waiting request
+  overflow_fifo();
+  beats.delete();
+  add_packet(beats, status_packet(held_slot[15]));
+  add_packet(beats, clear_packet(held_slot[15]));
+  count = report_count;
+  drive_against_visit(beats, held_slot[15], -40, effect);
+  wait_report(count, "request waiting through a clear after a FIFO overflow");
+  check_alarms(last_report, held_slot[15], 1'b0, 1'b0, 1'b0, "request waiting through a clear after a FIFO overflow");
+
+  // Alarms stay with their entry through a DS3 on slot 1 and back to idle
+  send_packet(set_type_packet(1, TYPE_DS3, 8, 14, 8));
+  send_packet(clear_packet(4));
+  expect_alarms(ds3_slot(1, 7), 1'b0, 1'b0, 1'b0, "DS3 1 after a clear at slot 4");
+  expect_status(13, TYPE_DS3, "slot 13 in DS3 1");
+  send_packet(clear_packet(7));
+  set_idle(4);
+  send_packet(clear_packet(7));
+  expect_alarms(4, 1'b1, 1'b1, 1'b0, "slot 4 idle again, with the alarms of its T1");
+  expect_alarms(4, 1'b0, 1'b0, 1'b0, "slot 4 after its report");
+  expect_alarms(7, 1'b0, 1'b0, 1'b0, "slot 7 cleared after the idle write");
+  send_packet(clear_packet(10));
+  expect_alarms(10, 1'b0, 1'b0, 1'b0, "idle slot 10 after a clear");
+  expect_alarms(13, 1'b1, 1'b1, 1'b0, "idle slot 13 without a clear");
+  expect_alarms(1, 1'b0, 1'b0, 1'b0, "slot 1 after the DS3");
+
+  // Clears against slipping visits, beside the DS3 2 checks
+  fork
+    slip_sweep(pool);
+    ds3_clears(ds3);
+  join
+
+  // A clear cut by a line reset is dropped without an alarm
+  packet = clear_packet(held_slot[16]);
+  beats.delete();
+  add_packet(beats, packet, 2);
+  foreach (beats[i])
+    cfg_queue.push_back(beats[i]);
+  flush_cfg();
+  line_reset(2000.0, 5.0, 1'b1);
+  for (int i = 2; i < 4; i++) begin
+    beat_t beat;
+    beat = NO_BEAT;
+    beat.valid = 1'b1;
+    beat.cfg = 1'b1;
+    beat.tag = packet.tag[i];
+    beat.data = packet.data[i];
+    cfg_queue.push_back(beat);
+  end
+  flush_cfg();
+  expect_alarms(held_slot[16], 1'b1, 1'b1, 1'b0, "clear cut by a line reset");
+
+  // Before a line reset, a clear whose check byte comes before the last two edges is applied, and
+  // one in those edges may be lost. A clear follows in the first accepted cycle.
+  send_packet(bad_check_packet(held_slot[17]));
+  beats.delete();
+  add_packet(beats, clear_packet(held_slot[17]));
+  add_packet(beats, clear_packet(held_slot[19]));
+  @(posedge clk_line);
+  #1.0;
+  line_reset_after(beats, line_edge + 12);
+  queue_packet(clear_packet(held_slot[18]));
+  flush_cfg();
+  expect_alarms(held_slot[17], 1'b0, 1'b0, 1'b0, "clear taken before a line reset");
+  request_status(held_slot[19], status);
+  if (status.slip != status.overflow)
+    fail($sformatf("clear in the last edges before a line reset: slip %0b overflow %0b, half applied", status.slip,
+                   status.overflow));
+  check_alarms(status, held_slot[19], status.slip, status.slip, 1'b0, "clear in the last edges before a line reset");
+  if (status.slip)
+    note("clear in the last two edges before a line reset: lost");
+  else
+    note("clear in the last two edges before a line reset: applied");
+  expect_alarms(held_slot[18], 1'b0, 1'b0, 1'b0, "clear in the first accepted cycle after a line reset");
+
+  // A core reset clears every alarm. A clear cut by it, one sent while it initializes and one in
+  // the first accepted cycle leave no error.
+  overflow_fifo();
+  send_packet(bad_check_packet(held_slot[20]));
+  packet = clear_packet(held_slot[20]);
+  beats.delete();
+  add_packet(beats, packet, 2);
+  foreach (beats[i])
+    cfg_queue.push_back(beats[i]);
+  flush_cfg();
+  core_reset_fall();
+  wait_us(1.0);
+  core_reset_rise();
+  wait_us(1.0);
+  queue_packet(clear_packet(held_slot[20]));
+  send_now();
+  wait_until_ready_from_rise(5.0);
+  queue_packet(clear_packet(held_slot[20]));
+  for (int i = 2; i < 4; i++) begin
+    beat_t beat;
+    beat = NO_BEAT;
+    beat.valid = 1'b1;
+    beat.cfg = 1'b1;
+    beat.tag = packet.tag[i];
+    beat.data = packet.data[i];
+    cfg_queue.push_back(beat);
+  end
+  flush_cfg();
+  expect_alarms(held_slot[20], 1'b0, 1'b0, 1'b0, "slot after a core reset and a clear in the first cycle");
+  expect_alarms(held_slot[1], 1'b0, 1'b0, 1'b0, "slot with alarms before the core reset");
+
+  // Every entry slips, is read and is cleared
+  alarm_sweep(32);
+  report_checks = 1'b1;
+endtask
+
 task automatic run_test(string name);
   note($sformatf("run %s, seed %0d", name, seed));
   case (name)
@@ -1383,6 +2115,7 @@
     "reset_min": test_reset_min();
     "slip": test_slip();
     "mixed": test_mixed();
+    "clear_alarms": test_clear_alarms();
     default: fail($sformatf("unknown run %s", name));
   endcase
 endtask
