// Runs, selected by +test=NAME

function automatic void check_model();
  for (int kind = 1; kind < 4; kind++)
    if (nominal_word(2'(kind)) != nominal_word_table(2'(kind)))
      fail($sformatf("model: nominal word of %s computes to %0d, table says %0d", type_name(2'(kind)),
                     nominal_word(2'(kind)), nominal_word_table(2'(kind))));
endfunction

function automatic void summary();
  int broken;
  broken = 0;
  foreach (all_tribs[i])
    if (all_tribs[i].state == RX_BROKEN)
      broken++;
  note($sformatf("%0d tributaries, %0d data beats and %0d configuration bytes sent, %0d packets applied, %0d refused, %0d status reports",
                 all_tribs.size(), data_beats_sent, cfg_beats_sent, applied_packets, refused_packets, report_count));
  if (failures == 0 && broken == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d failures, %0d tributaries broken", failures, broken);
  end
endfunction

function automatic void fill_range(int first, int last, int step, ref int tags[$]);
  for (int tag = first; tag <= last; tag += step)
    tags.push_back(tag);
endfunction

function automatic int max_visit_interval(trib group[$]);
  int longest;
  longest = 0;
  foreach (group[i])
    if (group[i].kind != TYPE_DS3 && group[i].max_interval > longest)
      longest = group[i].max_interval;
  return longest;
endfunction

function automatic longint three_bit_count(trib group[$]);
  longint total;
  total = 0;
  foreach (group[i])
    total += group[i].three_bit_beats;
  return total;
endfunction

task automatic expect_status(int slot, bit [1:0] kind, string what);
  status_t status;
  request_status(slot, status);
  if (status.kind != kind)
    fail($sformatf("%s: slot %0d reports type %0d, expected %0d", what, slot, status.kind, kind));
endtask

// Sustained workload: 84 T1, then 63 E1, then three DS3
task automatic test_workload();
  trib t1[$];
  trib e1[$];
  trib ds3[$];
  trib everything[$];
  real start_ns;
  int longest;

  boot(500.0);
  fill_range(84, 127, 1, junk_tags);
  junk_percent = 20;

  for (int s = 0; s < 84; s++)
    t1.push_back(start_trib(s, TYPE_T1, random_ppm(32.0), $urandom_range(6, 10), $urandom_range(11, 15),
                            $urandom_range(4, 12)));
  flush_cfg();
  wait_locked(t1, 250.0, "T1 phase");
  set_band(t1, 40);
  mark_window(t1);
  start_ns = $realtime;
  status_sweep(t1, 1.0);
  wait_us(375.0 - ($realtime - start_ns) / 1000.0);
  report_rates(t1, "t1", $realtime - start_ns);
  set_band(t1, 0);

  junk_tags.delete();
  fill_range(63, 127, 1, junk_tags);
  for (int s = 0; s < 63; s++)
    e1.push_back(start_trib(s, TYPE_E1, random_ppm(50.0), $urandom_range(6, 10), $urandom_range(11, 15),
                            $urandom_range(4, 12)));
  for (int s = 63; s < 84; s++)
    set_idle(s);
  flush_cfg();
  wait_locked(e1, 250.0, "E1 phase");
  for (int s = 63; s < 84; s += 5) begin
    status_t status;
    request_status(s, status);
  end
  set_band(e1, 40);
  mark_window(e1);
  start_ns = $realtime;
  status_sweep(e1, 1.5);
  wait_us(375.0 - ($realtime - start_ns) / 1000.0);
  report_rates(e1, "e1", $realtime - start_ns);
  set_band(e1, 0);

  junk_tags.delete();
  fill_range(3, 127, 1, junk_tags);
  for (int k = 0; k < 3; k++)
    ds3.push_back(start_trib(k, TYPE_DS3, random_ppm(20.0)));
  flush_cfg();
  wait_locked(ds3, 250.0, "DS3 phase");
  set_band(ds3, 400);
  mark_window(ds3);
  start_ns = $realtime;
  for (int s = 0; s < 84; s += 4) begin
    status_t status;
    request_status(s, status);
    wait_us(8.0);
  end
  wait_us(375.0 - ($realtime - start_ns) / 1000.0);
  report_rates(ds3, "ds3", $realtime - start_ns);

  foreach (t1[i])
    everything.push_back(t1[i]);
  foreach (e1[i])
    everything.push_back(e1[i]);
  longest = max_visit_interval(everything);
  $display("FIGURE visit_cycles %0d", longest);
  $display("FIGURE three_bit_beats %0d", three_bit_count(e1));
  $display("FIGURE slips %0d", slip_total);
  if (longest == 0 || longest > SLOTS)
    fail($sformatf("longest interval between data beats of a T1 or E1 is %0d cycles", longest));
  if (three_bit_count(e1) == 0)
    fail("no 3-bit beat in the E1 phase");
  if (slip_total != 0)
    fail($sformatf("%0d slips in the workload", slip_total));
endtask

// Justification events on a T1, an E1 and a DS3
task automatic test_justification();
  trib group[$];
  trib t1;
  trib e1;
  trib ds3;

  boot(300.0);
  fill_range(84, 127, 1, junk_tags);
  junk_percent = 10;
  t1 = start_trib(0, TYPE_T1, 12.0, 8, 14, 10);
  e1 = start_trib(2, TYPE_E1, -30.0, 7, 13, 12);
  ds3 = start_trib(1, TYPE_DS3, 9.0, 9, 12, 13);
  group = '{t1, e1, ds3};
  for (int s = 3; s < 30; s += 3) begin
    group.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
    group.push_back(start_trib(s + 2, TYPE_E1, random_ppm(50.0)));
  end
  flush_cfg();
  wait_locked(group, 250.0, "start");
  status_sweep('{t1, e1, ds3}, 2.0);
  wait_us(130.0);
  status_sweep('{t1, e1, ds3}, 2.0);

  // Positive justification, no byte
  repeat (8) begin
    t1.just_queue.push_back(-1);
    e1.just_queue.push_back(-1);
  end
  repeat (24)
    ds3.just_queue.push_back(-1);
  repeat (4) begin
    wait_us(125.0);
    status_sweep('{t1, e1, ds3}, 2.0);
  end

  // Negative justification, with a byte
  repeat (8) begin
    t1.just_queue.push_back(1);
    e1.just_queue.push_back(1);
  end
  repeat (24)
    ds3.just_queue.push_back(1);
  repeat (4) begin
    wait_us(125.0);
    status_sweep('{t1, e1, ds3}, 2.0);
  end

  // Both flags with a byte count as no event
  repeat (4) begin
    t1.just_queue.push_back(0);
    e1.just_queue.push_back(0);
    ds3.just_queue.push_back(0);
  end
  wait_us(130.0);
  status_sweep('{t1, e1, ds3}, 2.0);
  if (t1.event_cycle.size() != 16 || ds3.event_cycle.size() != 48)
    fail("justification requests not all sent");
endtask

// A T1 and a DS3 held near empty, so that the writer and the calendar meet on one store word
task automatic test_low_fill();
  trib group[$];
  trib t1;
  trib ds3;
  int lowest;
  int highest;
  int ds3_lowest;
  int ds3_highest;

  boot(300.0);
  fill_range(84, 127, 1, junk_tags);
  junk_percent = 10;
  t1 = start_trib(7, TYPE_T1, 0.0, 15, 15, 0);
  ds3 = start_trib(0, TYPE_DS3, 0.0, 15, 15, 0);
  group = '{t1, ds3};
  for (int s = 1; s < 60; s += 3)
    if (s != 7)
      group.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
  flush_cfg();
  wait_locked(group, 250.0, "start");

  t1.mode = SEND_TRICKLE;
  t1.trickle_level = 2;
  // A DS3 drains about 10 bits while a byte crosses the FIFO, so it is topped up earlier
  ds3.mode = SEND_TRICKLE;
  ds3.trickle_level = 24;
  lowest = 1 << 30;
  highest = 0;
  ds3_lowest = 1 << 30;
  ds3_highest = 0;
  for (int i = 0; i < 40; i++) begin
    status_t status;
    wait_us(10.0);
    if (i >= 12) begin
      request_status(i % 2 == 0 ? 7 : 0, status);
      if (i % 2 == 0) begin
        if (status.fill > 16)
          fail($sformatf("T1 fill %0d bits while held near empty", status.fill));
        if (status.fill < lowest)
          lowest = status.fill;
        if (status.fill > highest)
          highest = status.fill;
      end else begin
        if (status.fill < ds3_lowest)
          ds3_lowest = status.fill;
        if (status.fill > ds3_highest)
          ds3_highest = status.fill;
      end
    end
  end
  $display("FIGURE low_fill_ds3_min %0d", ds3_lowest);
  $display("FIGURE low_fill_ds3_max %0d", ds3_highest);
  $display("FIGURE low_fill_t1_min %0d", lowest);
  $display("FIGURE low_fill_t1_max %0d", highest);

  // Refill to the centre before the rate schedule resumes
  t1.mode = SEND_RATE;
  t1.rebase($realtime);
  t1.due_base += t1.ring / 16;
  wait_us(10.0);
  ds3.mode = SEND_RATE;
  ds3.rebase($realtime);
  ds3.due_base += ds3.ring / 16;
  wait_us(60.0);
endtask

// Packet framing, refusals and the effect of every accepted kind
task automatic test_config();
  trib group[$];
  trib t1;
  trib e1;
  trib ds3;
  packet_t packet;
  status_t status;
  beat_t beat;

  boot(300.0);
  junk_tags.push_back(84);
  fill_range(86, 98, 1, junk_tags);
  fill_range(101, 127, 1, junk_tags);
  junk_percent = 10;

  // Accepted set type on a tag above 83, and two more that must keep their type through every
  // write and request to other slots below
  t1 = start_trib(9, TYPE_T1, 20.0);
  e1 = start_trib(100, TYPE_E1, -40.0);
  group = '{t1, e1};
  group.push_back(start_trib(85, TYPE_E1, 25.0));
  group.push_back(start_trib(99, TYPE_T1, -15.0));
  flush_cfg();
  expect_status(100, TYPE_E1, "E1 on slot 100");
  expect_status(9, TYPE_T1, "T1 on slot 9");

  // No index 0: ignored
  packet = set_type_packet(20, TYPE_T1, 8, 14, 8);
  for (int i = 1; i < 4; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  expect_status(20, TYPE_IDLE, "packet without index 0");

  // An unexpected index ends a packet
  packet = set_type_packet(21, TYPE_T1, 8, 14, 8);
  packet.tag[2] = 7'd3;
  queue_packet(packet);
  queue_packet(set_type_packet(22, TYPE_T1, 8, 14, 8));
  flush_cfg();
  expect_status(21, TYPE_IDLE, "packet ended by an unexpected index");
  expect_status(22, TYPE_T1, "packet after an ended one");

  // Index 0 starts a new packet
  packet = set_type_packet(23, TYPE_T1, 8, 14, 8);
  for (int i = 0; i < 2; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  queue_packet(set_type_packet(24, TYPE_E1, 8, 14, 8));
  flush_cfg();
  expect_status(23, TYPE_IDLE, "packet restarted by index 0");
  expect_status(24, TYPE_E1, "packet that restarted another");

  // Bad check byte
  packet = set_type_packet(25, TYPE_T1, 8, 14, 8);
  packet.data[3] ^= 8'h10;
  queue_packet(packet);
  flush_cfg();
  expect_status(25, TYPE_IDLE, "bad check byte");
  expect_status(25, TYPE_IDLE, "alarm cleared by the report");

  // dmp_tag[6:2] not 0, on byte 2 and on byte 0
  packet = set_type_packet(26, TYPE_T1, 8, 14, 8);
  packet.tag[2] = 7'b0000110;
  queue_packet(packet);
  flush_cfg();
  expect_status(26, TYPE_IDLE, "tag bits 6:2 set on byte 2");
  packet = set_type_packet(27, TYPE_T1, 8, 14, 8);
  packet.tag[0] = 7'b1000000;
  queue_packet(packet);
  flush_cfg();
  expect_status(27, TYPE_IDLE, "tag bits 6:2 set on byte 0");

  // Byte 1 bit 7
  packet = set_type_packet(28, TYPE_T1, 8, 14, 8);
  packet.data[1] = 8'h80 | 8'd28;
  packet.data[3] = check_byte(packet.data[0], packet.data[1], packet.data[2]);
  queue_packet(packet);
  flush_cfg();
  expect_status(28, TYPE_IDLE, "byte 1 bit 7 set");

  // Reserved opcode
  queue_packet(make_packet(OP_RESERVED, TYPE_T1, 4'd8, 8'd29, 4'd8, 4'd14));
  flush_cfg();
  expect_status(29, TYPE_IDLE, "reserved opcode");

  // Justification flags on configuration bytes are ignored, and dmp_cfg without dmp_valid is no beat
  packet = set_type_packet(30, TYPE_T1, 8, 14, 8);
  for (int i = 0; i < 4; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.pjust = i % 2 == 0;
    beat.njust = i > 1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
    beat = NO_BEAT;
    beat.cfg = 1'b1;
    beat.tag = 7'd0;
    beat.data = 8'h5A;
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  expect_status(30, TYPE_T1, "flags on configuration bytes");

  // Back-to-back set type packets, so that words wait in the FIFO while slots are seeded
  for (int slot = 40; slot < 72; slot++)
    queue_packet(set_type_packet(slot, slot % 2 == 0 ? TYPE_T1 : TYPE_E1, 8, 14, 8));
  flush_cfg();
  expect_status(71, TYPE_E1, "last of 32 set type packets");
  for (int slot = 40; slot < 72; slot++)
    set_idle(slot);
  flush_cfg();
  expect_status(40, TYPE_IDLE, "first of 32 slots set idle");

  // DS3 rules
  queue_packet(set_type_packet(3, TYPE_DS3, 8, 14, 8));
  flush_cfg();
  expect_status(3, TYPE_IDLE, "DS3 on slot 3");
  ds3 = start_trib(1, TYPE_DS3, 15.0);
  group.push_back(ds3);
  flush_cfg();
  expect_status(1, TYPE_DS3, "DS3 1");
  expect_status(82, TYPE_DS3, "DS3 1 on its last slot");
  queue_packet(set_type_packet(7, TYPE_T1, 8, 14, 8));
  flush_cfg();
  expect_status(7, TYPE_DS3, "T1 on a DS3 slot");
  for (int j = 1; j < DS3_SLOTS; j += 9)
    junk_tags.push_back(ds3_slot(1, j));

  // Set gains on an idle slot
  queue_packet(set_gains_packet(50, 4, 4, 4));
  flush_cfg();
  expect_status(50, TYPE_IDLE, "set gains on an idle slot");

  wait_locked(group, 250.0, "configured tributaries");

  // Set gains on DS3 k at slot k
  queue_packet(set_gains_packet(1, 8, 14, 9));
  flush_cfg();
  expect_status(1, TYPE_DS3, "set gains on DS3 1");

  // Set gains on a T1: a proportional shift of 0 and the fastest leak make the frequency word jump
  repeat (5)
    t1.just_queue.push_back(1);
  wait_us(20.0);
  queue_packet(set_gains_packet(9, 0, 15, 15));
  flush_cfg();
  wait_us(2.0 * FRAME_CYCLES * CORE_PERIOD_NS / 1000.0);
  request_status(9, status);
  if (status.freq - nominal_word(TYPE_T1) < 5000)
    fail($sformatf("set gains on T1 slot 9: frequency word %0d, expected well above %0d", status.freq,
                   nominal_word(TYPE_T1)));
  queue_packet(set_gains_packet(9, 8, 14, 8));
  flush_cfg();

  // A status request while another waits is refused
  double_status_request();

  // Idle on a member slot returns the whole DS3 to idle
  set_idle(4);
  flush_cfg();
  wait_us(5.0);
  expect_status(1, TYPE_IDLE, "DS3 1 after idle on slot 4");
  expect_status(40, TYPE_IDLE, "DS3 1 slot 40 after idle on slot 4");

  // Idle on a T1
  set_idle(100);
  flush_cfg();
  wait_us(5.0);
  expect_status(100, TYPE_IDLE, "E1 on slot 100 set idle");

  // Every slot above 83: the tributaries on 85 and 99 are intact, the rest idle and, where never
  // configured, still cleared
  for (int s = 84; s < SLOTS; s++) begin
    status_t high;
    request_status(s, high);
  end
  wait_us(30.0);
endtask

// Two status requests four line cycles apart, the first waiting about 100 cycles for its slot
task automatic double_status_request();
  longint capture_edge;
  longint capture_cycle;
  int slot;
  int count;
  packet_t first;
  packet_t second;
  beat_t beat;
  if (calendar_ref < 0) begin
    fail("no calendar reference for the double status request");
    return;
  end
  wait (!request_active);
  line_hold = 1'b1;
  @(posedge clk_line);
  #1.0;
  capture_edge = line_edge + 3;
  capture_cycle = core_cycle + longint'(real'(capture_edge + 3 - line_edge) * LINE_PERIOD_NS / CORE_PERIOD_NS);
  slot = int'((capture_cycle + 100 - calendar_ref) % SLOTS);
  if (slot < 0)
    slot += SLOTS;
  first = status_packet(slot);
  second = status_packet((slot + 64) % SLOTS);
  for (int i = 0; i < 4; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = first.tag[i];
    beat.data = first.data[i];
    directed[capture_edge + i] = beat;
    beat.data = second.data[i];
    directed[capture_edge + 4 + i] = beat;
  end
  count = report_count;
  wait (line_edge == capture_edge + 8);
  line_hold = 1'b0;
  wait_cycles(1500);
  if (report_count != count + 1)
    fail($sformatf("double status request gave %0d reports, expected 1", report_count - count));
  else if (last_report.slot != slot || !last_report.config_error)
    fail($sformatf("double status request: report of slot %0d with configuration error %0b, expected slot %0d with 1",
                   last_report.slot, last_report.config_error, slot));
endtask

// Seeding: 63 E1 at +50 ppm, then three DS3 at -20 ppm, then a live T1 changed to E1
task automatic test_seed();
  trib e1[$];
  trib ds3[$];
  trib t1[$];
  trib changed[$];

  boot(400.0);
  fill_range(84, 99, 1, junk_tags);
  fill_range(101, 127, 1, junk_tags);
  junk_percent = 10;
  for (int s = 0; s < 63; s++)
    e1.push_back(start_trib(s, TYPE_E1, 50.0));
  flush_cfg();
  wait_locked(e1, 200.0, "63 E1");
  for (int s = 0; s < 63; s += 5) begin
    status_t status;
    request_status(s, status);
  end
  wait_us(130.0);
  for (int s = 1; s < 63; s += 7) begin
    status_t status;
    request_status(s, status);
  end

  for (int k = 0; k < 3; k++)
    ds3.push_back(start_trib(k, TYPE_DS3, -20.0));
  flush_cfg();
  wait_locked(ds3, 200.0, "three DS3");
  for (int s = 0; s < 84; s += 13) begin
    status_t status;
    request_status(s, status);
  end
  wait_us(130.0);
  status_sweep(ds3, 2.0);

  // Seeding a running DS3 again restarts it at the write pointer, wherever that stands
  repeat (2) begin
    ds3.delete();
    for (int k = 0; k < 3; k++) begin
      wait_us(real'($urandom_range(5, 40)));
      ds3.push_back(start_trib(k, TYPE_DS3, -20.0));
      flush_cfg();
    end
    wait_locked(ds3, 200.0, "three DS3 seeded again");
    status_sweep(ds3, 2.0);
  end

  set_idle(0);
  flush_cfg();
  t1.push_back(start_trib(3, TYPE_T1, -25.0));
  t1.push_back(start_trib(6, TYPE_T1, 25.0));
  flush_cfg();
  wait_locked(t1, 200.0, "T1 on slots 3 and 6");
  status_sweep(t1, 2.0);
  wait_us(20.0);
  changed.push_back(start_trib(3, TYPE_E1, 45.0));
  flush_cfg();
  expect_status(3, TYPE_E1, "T1 changed to E1");
  wait_locked(changed, 200.0, "E1 on slot 3");
  status_sweep(changed, 2.0);
  wait_us(130.0);
  status_sweep(changed, 2.0);
  status_sweep(t1, 2.0);
  seed_meets_status(100);
  if (slip_total != 0)
    fail($sformatf("%0d slips after seeding", slip_total));
endtask

// clk_core edges counted like core_cycle up to a later time, while the clock runs
function automatic longint core_edges_at(real at_ns);
  return core_cycle + longint'($floor((at_ns - core_edge_ns) / (2.0 * core_half_ns)));
endfunction

function automatic bit near_sweep(longint cycle);
  longint offset;
  offset = (cycle - frame_origin) % FRAME_CYCLES;
  if (offset < 0)
    offset += FRAME_CYCLES;
  return offset < 1500 || offset > FRAME_CYCLES - 200;
endfunction

// A set type whose nco_freq write meets the calendar's read of the slot at the visit that a status
// request captures, so that the report takes the seeded word through the bypass. The visit is moved
// one clk_core cycle a step against the clk_core edge that follows the check byte's push, each step
// once from T1 to E1 and once back. As the visit comes later, the report gives the old type and
// word, then the old type with the new word, then the new type and word, and nothing else. Stream
// beats pause around the packets, so that no word ahead of them delays their pop.
task automatic seed_meets_status(int slot);
  localparam int FIRST_OFFSET = 1;
  localparam int LAST_OFFSET = 12;
  int outcome[2][LAST_OFFSET + 1];
  bit [1:0] old_kind;
  bit [1:0] new_kind;
  int visit_residue;
  int seen_between;

  if (calendar_ref < 0) begin
    fail("no calendar reference for the seed against a status capture");
    return;
  end
  report_checks = 1'b0;
  queue_packet(set_type_packet(slot, TYPE_T1, 8, 14, 8));
  flush_cfg();
  old_kind = TYPE_T1;

  // Visits of the slot read at E0, four edges before their beat would leave
  visit_residue = int'((calendar_ref + slot - 4) % SLOTS);
  for (int step = 0; step < 2 * (LAST_OFFSET - FIRST_OFFSET + 1); step++) begin
    int offset;
    longint check_edge;
    longint push_edges;
    int count;
    int guard;
    status_t status;
    packet_t request;
    packet_t change;

    offset = FIRST_OFFSET + step / 2;
    new_kind = old_kind == TYPE_T1 ? TYPE_E1 : TYPE_T1;
    guard = 0;
    while (request_active && guard < 5000) begin
      wait_cycles(1);
      guard++;
    end
    @(posedge clk_line);
    #1.0;

    // A check byte whose push edge lies clear of any clk_core edge, and whose visit falls at the offset
    check_edge = -1;
    for (longint candidate = line_edge + 20; candidate < line_edge + 4000; candidate++) begin
      real push_ns;
      real since_ns;
      real period_ns;
      period_ns = 2.0 * core_half_ns;
      push_ns = line_edge_ns + real'(candidate + 1 - line_edge) * 2.0 * line_half_ns;
      since_ns = push_ns - core_edge_ns;
      since_ns -= $floor(since_ns / period_ns) * period_ns;
      if (since_ns < 0.5 || since_ns > period_ns - 0.5)
        continue;
      push_edges = core_edges_at(push_ns);
      if ((push_edges + offset - visit_residue) % SLOTS != 0 || near_sweep(push_edges))
        continue;
      check_edge = candidate;
      break;
    end
    if (check_edge < 0) begin
      fail($sformatf("no line edge puts slot %0d's visit %0d cycles after the check byte", slot, offset));
      break;
    end

    request = status_packet(slot);
    change = set_type_packet(slot, new_kind, 8, 14, 8);
    for (int i = 0; i < 4; i++) begin
      beat_t beat;
      beat = NO_BEAT;
      beat.valid = 1'b1;
      beat.cfg = 1'b1;
      beat.tag = request.tag[i];
      beat.data = request.data[i];
      directed[check_edge - 7 + i] = beat;
      beat.tag = change.tag[i];
      beat.data = change.data[i];
      directed[check_edge - 3 + i] = beat;
    end
    count = report_count;
    wait (line_edge == check_edge - 12);
    line_hold = 1'b1;
    wait (line_edge == check_edge + 1);
    line_hold = 1'b0;
    guard = 0;
    while (report_count == count && guard < 3000) begin
      wait_cycles(1);
      guard++;
    end
    status = last_report;
    if (report_count == count || status.slot != slot) begin
      fail($sformatf("no status report for slot %0d at offset %0d", slot, offset));
      break;
    end

    if (status.kind == old_kind && status.freq == nominal_word(old_kind))
      outcome[step % 2][offset] = 0;
    else if (status.kind == old_kind && status.freq == nominal_word(new_kind))
      outcome[step % 2][offset] = 1;
    else if (status.kind == new_kind && status.freq == nominal_word(new_kind))
      outcome[step % 2][offset] = 2;
    else
      fail($sformatf("slot %0d from %s to %s, visit %0d cycles after the push: type %0d and word %0d", slot,
                     type_name(old_kind), type_name(new_kind), offset, status.kind, status.freq));
    old_kind = new_kind;
  end
  report_checks = 1'b1;

  // Same outcome both ways, never going back, and the whole change inside the sweep
  seen_between = 0;
  for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
    if (outcome[0][offset] != outcome[1][offset] ||
        (offset > FIRST_OFFSET && outcome[0][offset] < outcome[0][offset - 1]))
      fail($sformatf("seed against a status capture: outcomes out of order at offset %0d", offset));
    if (outcome[0][offset] == 1)
      seen_between++;
  end
  if (outcome[0][FIRST_OFFSET] != 0 || outcome[0][LAST_OFFSET] != 2 || seen_between == 0)
    fail("seed against a status capture: the sweep does not span the old word, the new word and both");
  $display("FIGURE seed_bypass_offsets %0d", seen_between);
  set_idle(slot);
  flush_cfg();
endtask

// Core reset alone under a full-rate stream
task automatic test_core_reset();
  trib t1[$];
  trib again[$];
  packet_t packet;
  status_t status;

  boot(300.0);
  fill_range(84, 127, 1, junk_tags);
  junk_percent = 20;
  for (int s = 0; s < 84; s++)
    t1.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
  flush_cfg();
  wait_locked(t1, 250.0, "T1 before the reset");
  wait_us(20.0);

  // A packet cut by the reset: bytes 0 and 1 before it
  packet = set_type_packet(43, TYPE_T1, 8, 14, 8);
  for (int i = 0; i < 2; i++) begin
    beat_t beat;
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  wait_us(1.3);

  // Reset in mid-traffic, the input keeps coming at full rate
  core_reset_fall();
  junk_tags.delete();
  fill_range(0, 127, 1, junk_tags);
  junk_percent = 100;
  wait_us(1.0);
  core_reset_rise();

  // Complete packets during initialization are dropped
  wait_us(1.0);
  queue_packet(set_type_packet(40, TYPE_T1, 8, 14, 8));
  send_now();
  wait_us(2.0);
  queue_packet(set_type_packet(41, TYPE_T1, 8, 14, 8));
  send_now();

  // Input is accepted no earlier than 4.62 us after the rise
  while ($realtime < core_rise_ns + 4300.0)
    @(posedge clk_line);
  queue_packet(set_type_packet(44, TYPE_T1, 8, 14, 8));
  send_now();

  // From 5 us after the rise input is accepted, and a packet starts in the first cycle
  junk_tags.delete();
  fill_range(84, 127, 1, junk_tags);
  junk_percent = 20;
  wait_until_ready_from_rise(5.0);
  again.push_back(start_trib(42, TYPE_T1, 10.0));
  for (int i = 2; i < 4; i++) begin
    beat_t beat;
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  expect_status(42, TYPE_T1, "packet in the first accepted cycle");
  expect_status(40, TYPE_IDLE, "packet during initialization");
  expect_status(41, TYPE_IDLE, "packet during initialization");
  expect_status(43, TYPE_IDLE, "packet cut by the core reset");
  expect_status(44, TYPE_IDLE, "packet ending 4.6 us after the rise");
  expect_status(0, TYPE_IDLE, "T1 slot 0 after the core reset");
  expect_status(83, TYPE_IDLE, "T1 slot 83 after the core reset");
  expect_status(127, TYPE_IDLE, "slot 127 after the core reset");

  for (int s = 0; s < 84; s += 3)
    if (s != 42)
      again.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
  flush_cfg();
  wait_locked(again, 250.0, "T1 after the core reset");
  status_sweep(again, 1.0);
  wait_us(20.0);
endtask

// Send queued configuration bytes whatever the bench expects of acceptance
task automatic send_now();
  int guard;
  guard = 0;
  while (cfg_queue.size() > 0 && guard < 100) begin
    beat_t beat;
    @(posedge clk_line);
    #1.0;
    beat = cfg_queue.pop_front();
    directed[line_edge + 2] = beat;
    guard++;
  end
endtask

task automatic wait_until_ready_from_rise(real us);
  while ($realtime < core_rise_ns + us * 1000.0)
    @(posedge clk_line);
  #1.0;
  line_accepting = 1'b1;
endtask

// Hold clk_core while the demapper sends twenty configuration bytes. The FIFO keeps the first
// sixteen, four whole packets, and drops the fifth packet with the FIFO overflow alarm. Filler beats
// for an idle slot first move the FIFO position at which the bytes land.
task automatic fifo_fill(int slot, bit swap, int fillers);
  packet_t packets[5];
  bit [1:0] first_kind;
  bit [1:0] second_kind;
  longint first_edge;
  beat_t beat;
  int count;
  int guard;

  first_kind = swap ? TYPE_T1 : TYPE_E1;
  second_kind = swap ? TYPE_E1 : TYPE_T1;
  packets[0] = set_type_packet(slot, first_kind, 8, 14, 8);
  packets[1] = set_type_packet(slot + 1, second_kind, 8, 14, 8);
  packets[2] = set_gains_packet(slot, 9, 13, 7);
  packets[3] = status_packet(slot + 1);
  packets[4] = set_type_packet(slot + 2, second_kind, 8, 14, 8);

  guard = 0;
  while (request_active && guard < 5000) begin
    wait_cycles(1);
    guard++;
  end
  line_hold = 1'b1;
  @(posedge clk_line);
  #1.0;
  for (int i = 0; i < fillers; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.tag = 7'd120;
    beat.data = 8'(i);
    directed[line_edge + 2 + i] = beat;
  end

  // The FIFO is empty and both pointers have crossed before the clock stops
  repeat (fillers + 8) @(posedge clk_line);
  core_clock_held = 1'b1;
  repeat (3) @(posedge clk_line);
  #1.0;
  first_edge = line_edge + 2;
  for (int p = 0; p < 5; p++)
    for (int i = 0; i < 4; i++) begin
      beat = NO_BEAT;
      beat.valid = 1'b1;
      beat.cfg = 1'b1;
      beat.tag = packets[p].tag[i];
      beat.data = packets[p].data[i];
      directed[first_edge + 4 * p + i] = beat;
      if (p == 4)
        directed_dropped[first_edge + 4 * p + i] = 1'b1;
    end
  count = report_count;
  wait (line_edge == first_edge + 21);
  alarms.fifo_overflow = 1'b1;
  #1.0;
  core_clock_held = 1'b0;

  // The stream resumes once the core has emptied the FIFO, since its backlog would be dropped
  repeat (12) @(posedge clk_line);
  line_hold = 1'b0;

  guard = 0;
  while (report_count == count && guard < 5000) begin
    wait_cycles(1);
    guard++;
  end
  if (report_count == count)
    fail("no status report from the packets held in a full FIFO");
  expect_status(slot, first_kind, "set type held in a full FIFO");
  expect_status(slot + 2, TYPE_IDLE, "set type dropped at a full FIFO");
  set_idle(slot);
  set_idle(slot + 1);
  flush_cfg();
endtask

// Line reset alone in mid-traffic
task automatic test_line_reset();
  trib t1[$];
  trib added[$];
  packet_t packet;
  status_t status;

  boot(300.0);
  fill_range(92, 127, 1, junk_tags);
  junk_percent = 10;
  for (int s = 0; s < 84; s++)
    t1.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
  flush_cfg();
  wait_locked(t1, 250.0, "T1 before the reset");
  wait_us(10.0);

  // A full FIFO twice, at FIFO positions eight words apart. The alarm stays until the line reset.
  fifo_fill(86, 1'b0, 0);
  fifo_fill(86, 1'b1, 8);
  expect_status(5, TYPE_T1, "T1 slot 5 after the FIFO overflow");

  // Bytes 0 and 1 of a packet, then the reset, then a packet in the first accepted cycle
  packet = set_type_packet(90, TYPE_E1, 8, 14, 8);
  for (int i = 0; i < 2; i++) begin
    beat_t beat;
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  added.push_back(start_trib(91, TYPE_E1, 30.0));
  line_reset(2000.0, 5.0, 1'b1);
  for (int i = 2; i < 4; i++) begin
    beat_t beat;
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  expect_status(91, TYPE_E1, "packet in the first accepted cycle after a line reset");
  expect_status(90, TYPE_IDLE, "packet cut by the line reset");
  expect_status(5, TYPE_T1, "T1 slot 5 after the line reset");
  wait_locked(added, 200.0, "E1 on slot 91");

  // A long line reset: every store drains and slips, then the tributaries resume
  foreach (rx_by_tag[tag])
    rx_by_tag[tag].slips_allowed = 1'b1;
  line_reset(95000.0, 30.0, 1'b1);
  foreach (senders[i])
    senders[i].rebase($realtime);
  wait_us(60.0);
  foreach (t1[i])
    if (t1[i].under_slips == 0 || t1[i].over_slips != 0) begin
      fail($sformatf("T1 tag %0d: %0d underflow and %0d overflow slips over a 95 us line reset", t1[i].tag,
                     t1[i].under_slips, t1[i].over_slips));
      break;
    end
  request_status(12, status);
  if (!status.slip || status.overflow)
    fail($sformatf("T1 slot 12 after the long line reset: slip %0b overflow %0b, expected 1 0", status.slip,
                   status.overflow));
  request_status(12, status);
  status_sweep(added, 2.0);
  wait_us(20.0);
endtask

// Reset of the given domains at their minimum length, falling a given time after a line edge
// at which a configuration byte is pushed into the FIFO
task automatic reset_at_phase(bit core, bit line, real offset_ns, int slot);
  longint capture_edge;
  packet_t packet;
  beat_t beat;
  real fall_ns;
  longint rise_edge;

  packet = set_type_packet(slot, TYPE_T1, 8, 14, 8);
  line_hold = 1'b1;
  repeat (2) @(posedge clk_line);
  #1.0;
  capture_edge = line_edge + 2;
  beat = NO_BEAT;
  beat.valid = 1'b1;
  beat.cfg = 1'b1;
  beat.tag = packet.tag[0];
  beat.data = packet.data[0];
  directed[capture_edge] = beat;

  // Captured at the edge, pushed at the next one, then on its way across
  wait (line_edge == capture_edge + 1);
  #(offset_ns);
  fall_ns = $realtime;
  if (line)
    rst_line_n = 1'b0;
  if (core)
    core_reset_fall();
  line_accepting = 1'b0;
  decoder.clear();
  junk_live = line && !core;
  #(fall_ns + RESET_MIN_NS - $realtime);
  if (line)
    rst_line_n = 1'b1;
  if (core)
    core_reset_rise();
  rise_edge = line_edge;

  if (core) begin
    junk_live = 1'b0;
    line_hold = 1'b0;
    wait_until_ready_from_rise(READY_NS / 1000.0);
  end else begin
    wait (line_edge == rise_edge + 3);
    #1.0;
    junk_live = 1'b0;
    line_hold = 1'b0;
    line_accepting = 1'b1;
  end

  // The rest of the cut packet is ignored
  for (int i = 1; i < 4; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
  flush_cfg();
  expect_status(slot, TYPE_IDLE, $sformatf("packet cut by a reset (core %0b line %0b) at %0.1f ns", core, line,
                                           offset_ns));
endtask

// Both resets at their minimum length, alone and together, at every core phase of a FIFO transfer
task automatic test_reset_min();
  trib group[$];
  trib fresh[$];
  status_t status;
  real step_ns;

  // From the random start: both together, or the core alone and then the line alone
  #2.0;
  if (seed % 2 == 1)
    rst_line_n = 1'b0;
  core_reset_fall();
  checking = 1'b1;
  #(RESET_MIN_NS);
  rst_line_n = 1'b1;
  core_reset_rise();
  wait_until_ready_from_rise(READY_NS / 1000.0);
  if (seed % 2 == 0) begin
    line_hold = 1'b1;
    @(posedge clk_line);
    #(real'($urandom_range(50)));
    rst_line_n = 1'b0;
    line_accepting = 1'b0;
    #(RESET_MIN_NS);
    rst_line_n = 1'b1;
    repeat (5) @(posedge clk_line);
    #1.0;
    line_hold = 1'b0;
    line_accepting = 1'b1;
  end
  expect_status(5, TYPE_IDLE, "slot 5 after the first reset");

  fill_range(100, 127, 1, junk_tags);
  junk_percent = 10;
  for (int s = 0; s < 8; s++)
    group.push_back(start_trib(s, TYPE_T1, random_ppm(32.0)));
  group.push_back(start_trib(64, TYPE_E1, random_ppm(50.0)));
  group.push_back(start_trib(65, TYPE_E1, random_ppm(50.0)));
  flush_cfg();
  wait_locked(group, 200.0, "tributaries before the line resets");

  step_ns = 2.0 * core_half_ns;
  for (int k = 0; k < 6; k++) begin
    reset_at_phase(1'b0, 1'b1, 2.0 + step_ns * k, 20 + k);
    wait_us(3.0);
  end
  expect_status(64, TYPE_E1, "E1 slot 64 after the line resets");

  for (int k = 0; k < 6; k++) begin
    reset_at_phase(1'b1, 1'b0, 2.0 + step_ns * k, 30 + k);
    expect_status(0, TYPE_IDLE, "T1 slot 0 after a core reset");
    request_status(1, status);
    fresh.delete();
    fresh.push_back(start_trib(10 + k, TYPE_T1, 0.0));
    flush_cfg();
    expect_status(10 + k, TYPE_T1, "T1 set after a core reset");
    reset_at_phase(1'b1, 1'b1, 2.0 + step_ns * k, 40 + k);
    expect_status(10 + k, TYPE_IDLE, "T1 after both resets");
  end

  group.delete();
  for (int s = 0; s < 12; s++)
    group.push_back(start_trib(s * 7, s % 2 == 0 ? TYPE_T1 : TYPE_E1, 0.0));
  flush_cfg();
  wait_locked(group, 200.0, "tributaries after the resets");
  status_sweep(group, 1.0);
endtask

// Put each starved tributary back on its line rate at its next underflow slip, and each fast one at
// its next overflow slip, when the slip has just recentred its store
task automatic resume_after_slip(trib starved[$], trib fast[$]);
  int under_mark[$];
  int over_mark[$];
  real waited;
  bit busy;
  foreach (starved[i])
    under_mark.push_back(starved[i].under_slips);
  foreach (fast[i])
    over_mark.push_back(fast[i].over_slips);
  waited = 0.0;
  busy = 1'b1;
  while (busy && waited < 300.0) begin
    wait_us(2.0);
    waited += 2.0;
    busy = 1'b0;
    foreach (starved[i])
      if (starved[i].mode == SEND_OFF) begin
        if (starved[i].under_slips > under_mark[i]) begin
          starved[i].mode = SEND_RATE;
          starved[i].rebase($realtime);
        end else begin
          busy = 1'b1;
        end
      end
    foreach (fast[i])
      if (fast[i].speed > 1.0) begin
        if (fast[i].over_slips > over_mark[i])
          fast[i].set_speed(1.0, $realtime);
        else
          busy = 1'b1;
      end
  end
  if (busy)
    fail("slipping tributaries did not slip again within 300 us");
endtask

task automatic wait_slip_since(longint cycle);
  int waited;
  waited = 0;
  while (slip_after <= cycle && waited < 4000) begin
    wait_cycles(32);
    waited++;
  end
  if (slip_after <= cycle)
    fail($sformatf("no slip seen after cycle %0d", cycle));
endtask

// Underflow slips on some tributaries and overflow slips on others, with every slot's alarms read back
task automatic test_slip();
  trib group[$];
  trib starved[$];
  trib fast[$];
  status_t status;

  boot(300.0);
  junk_percent = 10;
  for (int s = 0; s < SLOTS; s++) begin
    trib t;
    if (s % 8 == 1 || s % 8 == 5) begin
      t = start_trib(s, s % 16 == 1 ? TYPE_E1 : TYPE_T1, random_ppm(32.0));
    end else if (s % 8 == 2) begin
      t = start_trib(s, TYPE_T1, 0.0, 15, 15, 0);
      starved.push_back(t);
    end else if (s % 8 == 0) begin
      t = start_trib(s, TYPE_T1, 0.0, 15, 15, 0);
      fast.push_back(t);
    end else begin
      junk_tags.push_back(s);
      continue;
    end
    group.push_back(t);
  end
  flush_cfg();
  wait_locked(group, 250.0, "start");
  expect_status(26, TYPE_T1, "T1 before the slips");

  // Underflow with no input, overflow with input at twice the line rate, each until its first slip
  foreach (starved[i]) begin
    starved[i].slips_allowed = 1'b1;
    starved[i].mode = SEND_OFF;
  end
  foreach (fast[i]) begin
    fast[i].slips_allowed = 1'b1;
    fast[i].set_speed(2.0, $realtime);
  end
  resume_after_slip(starved, fast);
  foreach (starved[i])
    if (starved[i].under_slips != 1 || starved[i].over_slips != 0) begin
      fail($sformatf("starved T1 %0d: %0d underflow and %0d overflow slips, expected 1 and 0", starved[i].tag,
                     starved[i].under_slips, starved[i].over_slips));
      break;
    end
  foreach (fast[i])
    if (fast[i].over_slips != 1 || fast[i].under_slips != 0) begin
      fail($sformatf("T1 %0d at twice its rate: %0d overflow and %0d underflow slips, expected 1 and 0",
                     fast[i].tag, fast[i].over_slips, fast[i].under_slips));
      break;
    end

  // The others read while these keep slipping. Each request waits for a slip seen after the last
  // capture, so that an alarm that another slot's record had set would still be there to report.
  // The bench does not follow the loop filter through repeated slips, so their words go unchecked.
  foreach (starved[i]) begin
    starved[i].mode = SEND_OFF;
    starved[i].envelope_valid = 1'b0;
  end
  foreach (fast[i]) begin
    fast[i].set_speed(3.0, $realtime);
    fast[i].envelope_valid = 1'b0;
  end
  for (int s = 0; s < SLOTS; s++)
    if (s % 8 != 0 && s % 8 != 2) begin
      wait_slip_since(report_cycle);
      request_status(s, status);
    end
  resume_after_slip(starved, fast);
  wait_us(40.0);

  foreach (group[i])
    group[i].slips_allowed = 1'b0;
  wait_us(10.0);

  // Every slot once, each after some other slot's capture, then the slipped ones again with their
  // alarms cleared
  request_status(3, status);
  for (int s = 0; s < SLOTS; s++)
    request_status(s, status);
  for (int s = 0; s < SLOTS; s += 8) begin
    request_status(s + 2, status);
    request_status(s, status);
  end
  $display("FIGURE forced_slips %0d", slip_total);
endtask

// Loop-filter checks that run beside another run's traffic
int loop_checks_left = 0;

// First clk_core edge of a frame's job sweep at or after a cycle
function automatic longint sweep_after(longint cycle);
  longint frames;
  frames = (cycle - frame_origin + FRAME_CYCLES - 1) / FRAME_CYCLES;
  if (frames < 0)
    frames = 0;
  return frame_origin + frames * FRAME_CYCLES;
endfunction

task automatic wait_until_cycle(longint cycle);
  if (cycle > core_cycle)
    wait_cycles(int'(cycle - core_cycle));
endtask

// One job with an integral shift of 0 on a fill that only falls, because the source has stopped.
// The reports before and after the sweep bound the fill that the job saw, and the integrator moves
// by 1024 times the error, where a shift of 2 would move it a quarter as far.
task automatic integral_step(trib t);
  longint sweep;
  status_t earlier;
  status_t later;
  loop_state_t state;
  int lo;
  int hi;

  wait_locked('{t}, 250.0, "T1 for the integral step");
  sweep = sweep_after(t.run_cycle + 200) + FRAME_CYCLES;
  while (sweep - 3200 < core_cycle)
    sweep += FRAME_CYCLES;
  wait_until_cycle(sweep - 3200);
  t.mode = SEND_OFF;
  queue_packet(set_gains_packet(t.tag, 15, 0, 0));
  wait_until_cycle(sweep - 900);
  request_status(t.tag, earlier);
  wait_until_cycle(sweep + 1500);
  request_status(t.tag, later);

  // The word read before the sweep is the integrator to within 2, as kp is 15
  state.leak_acc = 0;
  state.last_count = 0;
  state.baseline_pending = 1'b0;
  state.integrator = earlier.freq - 2;
  lo = loop_job(state, later.fill, 0, 256, 15, 0, 0).freq;
  state.integrator = earlier.freq + 2;
  hi = loop_job(state, earlier.fill, 0, 256, 15, 0, 0).freq;
  if (later.fill > earlier.fill || later.freq < lo || later.freq > hi)
    fail($sformatf("T1 slot %0d, ki 0: word %0d at fill %0d, then %0d at fill %0d, expected %0d to %0d",
                   t.tag, earlier.freq, earlier.fill, later.freq, later.fill, lo, hi));
  else
    note($sformatf("T1 slot %0d, ki 0: word %0d at fill %0d, then %0d at fill %0d", t.tag, earlier.freq,
                   earlier.fill, later.freq, later.fill));
  set_idle(t.tag);
  loop_checks_left--;
endtask

// About thirty justifications a frame of one sign, with leak rate 0, saturate the leak accumulator
// within nine frames, where a wrap would flip its sign. Shifts of 0 then drive the integrator and
// the word to their limits: 786,431 for the error that positive justifications leave, and 0 for
// the other sign. A job takes at most 31 events, so the events are spread 4.1 us apart.
task automatic leak_limits(trib minus, trib plus);
  longint sweep;
  status_t status;

  minus.free_events = 1'b1;
  plus.free_events = 1'b1;
  wait_locked('{minus, plus}, 250.0, "tributaries for the leak limits");
  sweep = sweep_after((minus.run_cycle > plus.run_cycle ? minus.run_cycle : plus.run_cycle) + 200) +
          10 * FRAME_CYCLES;
  while (core_cycle < sweep - 3000) begin
    wait_us(4.1);
    minus.just_queue.push_back(-1);
    plus.just_queue.push_back(1);
  end
  queue_packet(set_gains_packet(minus.tag, 0, 0, 0));
  queue_packet(set_gains_packet(plus.tag, 0, 0, 0));
  wait_until_cycle(sweep + 1500);
  request_status(minus.tag, status);
  if (status.freq != FREQ_MAX)
    fail($sformatf("%s slot %0d after %0d positive justifications: word %0d, expected %0d", type_name(minus.kind),
                   minus.tag, minus.event_cycle.size(), status.freq, FREQ_MAX));
  request_status(plus.tag, status);
  if (status.freq != 0)
    fail($sformatf("%s slot %0d after %0d negative justifications: word %0d, expected 0", type_name(plus.kind),
                   plus.tag, plus.event_cycle.size(), status.freq));
  set_idle(minus.tag);
  set_idle(plus.tag);
  loop_checks_left--;
endtask

// One DS3, 28 T1 and 21 E1 in the three slot groups, and beside them the loop filter's limits on
// slots 120 to 122
task automatic test_mixed();
  trib group[$];
  trib integral;
  trib minus;
  trib plus;
  real start_ns;

  boot(300.0);
  fill_range(84, 119, 1, junk_tags);
  fill_range(123, 127, 1, junk_tags);
  for (int j = 1; j < DS3_SLOTS; j++)
    junk_tags.push_back(ds3_slot(0, j));
  for (int s = 65; s < 84; s += 3)
    junk_tags.push_back(s);
  junk_percent = 20;
  group.push_back(start_trib(0, TYPE_DS3, random_ppm(20.0)));
  for (int j = 0; j < DS3_SLOTS; j++)
    group.push_back(start_trib(ds3_slot(1, j), TYPE_T1, random_ppm(32.0)));
  for (int j = 0; j < 21; j++)
    group.push_back(start_trib(ds3_slot(2, j), TYPE_E1, random_ppm(50.0)));
  integral = start_trib(120, TYPE_T1, 0.0, 15, 15, 0);
  minus = start_trib(121, TYPE_T1, 0.0, 15, 15, 0);
  plus = start_trib(122, TYPE_E1, 0.0, 15, 15, 0);
  flush_cfg();
  loop_checks_left = 2;
  fork
    integral_step(integral);
    leak_limits(minus, plus);
  join_none
  wait_locked(group, 250.0, "mixed load");
  mark_window(group);
  start_ns = $realtime;
  for (int i = 0; i < group.size(); i += 3) begin
    status_t status;
    request_status(group[i].tag, status);
    wait_us(3.0);
  end
  wait_us(250.0 - ($realtime - start_ns) / 1000.0);
  report_rates(group, "mixed", $realtime - start_ns);
  wait (loop_checks_left == 0);
  flush_cfg();
  if (slip_total != 0)
    fail($sformatf("%0d slips in the mixed load", slip_total));
endtask

task automatic run_test(string name);
  note($sformatf("run %s, seed %0d", name, seed));
  case (name)
    "workload": test_workload();
    "justification": test_justification();
    "low_fill": test_low_fill();
    "config": test_config();
    "seed": test_seed();
    "core_reset": test_core_reset();
    "line_reset": test_line_reset();
    "reset_min": test_reset_min();
    "slip": test_slip();
    "mixed": test_mixed();
    default: fail($sformatf("unknown run %s", name));
  endcase
endtask
