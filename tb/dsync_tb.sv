// Self-checking top-level testbench of dsync
`timescale 1ns/1ps

module dsync_tb;
  import dsync_model::*;

  `include "trib.svh"

  // Ports
  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_line_n = 1'b1;
  logic dmp_valid = 1'b0;
  logic [7:0] dmp_data = 8'd0;
  logic [6:0] dmp_tag = 7'd0;
  logic dmp_pjust = 1'b0;
  logic dmp_njust = 1'b0;
  logic dmp_cfg = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire liu_valid;
  wire liu_status;
  wire [6:0] liu_slot;
  wire [1:0] liu_count;
  wire [2:0] liu_bits;

  dsync dut (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .dmp_valid  (dmp_valid),
    .dmp_data   (dmp_data),
    .dmp_tag    (dmp_tag),
    .dmp_pjust  (dmp_pjust),
    .dmp_njust  (dmp_njust),
    .dmp_cfg    (dmp_cfg),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .liu_valid  (liu_valid),
    .liu_status (liu_status),
    .liu_slot   (liu_slot),
    .liu_count  (liu_count),
    .liu_bits   (liu_bits),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  real core_half_ns = CORE_PERIOD_NS / 2.0;
  real line_half_ns = LINE_PERIOD_NS / 2.0;
  real line_start_ns = 3.1;
  real line_drive_ns = 10.0;
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 4000.0;

  // Bench state
  longint core_cycle = 0;
  longint line_edge = 0;
  int failures = 0;
  int fail_limit = 20;
  bit checking = 1'b0;
  bit verbose = 1'b0;
  bit trace = 1'b0;
  int trace_tag = -1;

  typedef struct packed {
    bit valid;
    bit cfg;
    bit pjust;
    bit njust;
    bit [6:0] tag;
    bit [7:0] data;
  } beat_t;

  localparam beat_t NO_BEAT = '0;

  function automatic void fail(string message);
    failures++;
    if (failures <= fail_limit)
      $display("BENCH FAIL [%0.3f us, cycle %0d] %s", $realtime / 1000.0, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks
  // A held clk_core stops low, so that the core stops taking FIFO words.
  bit core_clock_held = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half_ns = period / 2.0;
    forever begin
      #(core_half_ns);
      if (!core_clock_held || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    #1.0;
    #(line_start_ns);
    forever #(line_half_ns) clk_line = ~clk_line;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Times of the last clock edges
  real core_edge_ns = 0.0;
  real line_edge_ns = 0.0;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // Configuration and alarm model
  config_table table_model;
  alarm_state alarms;
  packet_decoder decoder;
  bit cfg_error_expected = 1'b0;
  int refused_packets = 0;
  int applied_packets = 0;
  bit touched[SLOTS];

  // Tributaries
  int trib_count = 0;
  trib rx_by_tag[int];
  trib drain_by_tag[int];
  longint drain_until[int];
  trib pending_trib[int];
  trib idle_memory[int];
  longint idle_since[int];
  trib senders[$];
  trib all_tribs[$];
  longint calendar_ref = -1;
  int slip_total = 0;
  localparam int DRAIN_CYCLES = 2500;

  // Demapper emulator state
  beat_t directed[longint];
  bit directed_dropped[longint];
  beat_t cfg_queue[$];
  bit cfg_gap = 1'b0;
  bit line_hold = 1'b0;
  bit junk_live = 1'b0;
  bit line_accepting = 1'b0;
  int junk_percent = 0;
  int junk_tags[$];
  int round_robin = 0;
  longint cfg_beats_sent = 0;
  longint data_beats_sent = 0;

  // Core-side expectations
  bit core_quiet = 1'b1;
  longint quiet_until = 0;
  real core_rise_ns = 0.0;
  longint frame_origin = 0;

  // Cycle of the last beat before the latest slip seen
  longint slip_after = -1;

  // Status requests and reports
  bit status_lock = 1'b0;
  bit request_active = 1'b0;
  bit request_reported = 1'b0;
  int request_slot = 0;
  longint request_cycle = 0;
  int report_index = 0;
  bit [6:0] report_payload[STATUS_BEATS];
  longint report_cycle = 0;
  int report_count = 0;
  status_t last_report;
  bit report_checks = 1'b1;

  initial begin
    table_model = new();
    alarms = new();
    decoder = new();
    for (int s = 0; s < SLOTS; s++)
      touched[s] = 1'b0;
  end

  // Tributary bookkeeping

  function automatic trib new_trib(bit [1:0] kind, int tag, real ppm);
    trib t;
    trib_count++;
    t = new(trib_count, kind, tag, ppm, seed * 7919 + trib_count * 104729);
    all_tribs.push_back(t);
    return t;
  endfunction

  function automatic void stop_sender(trib t);
    t.mode = SEND_OFF;
    foreach (senders[i])
      if (senders[i] == t) begin
        senders.delete(i);
        break;
      end
  endfunction

  function automatic void retire(int tag);
    if (rx_by_tag.exists(tag)) begin
      stop_sender(rx_by_tag[tag]);
      drain_by_tag[tag] = rx_by_tag[tag];
      drain_until[tag] = core_cycle + DRAIN_CYCLES;
      rx_by_tag.delete(tag);
    end
  endfunction

  // A receiver ends when its slot changes type or its entry is seeded again
  function automatic void apply_set_type(verdict_t verdict);
    int tags[$];
    trib t;
    foreach (rx_by_tag[tag])
      tags.push_back(tag);
    foreach (tags[i]) begin
      t = rx_by_tag[tags[i]];
      if (table_model.kind[t.tag] != t.kind || (verdict.seeded && verdict.seed_entry == t.tag)) begin
        retire(t.tag);
        if (table_model.kind[t.tag] == TYPE_IDLE) begin
          idle_memory[t.tag] = t;
          idle_since[t.tag] = core_cycle;
        end
      end
    end
    if (!verdict.seeded)
      return;
    idle_memory.delete(verdict.seed_entry);
    touched[verdict.seed_entry] = 1'b1;
    if (pending_trib.exists(verdict.seed_entry) && pending_trib[verdict.seed_entry].kind == verdict.kind) begin
      t = pending_trib[verdict.seed_entry];
      pending_trib.delete(verdict.seed_entry);
    end else begin
      t = new_trib(verdict.kind, verdict.seed_entry, 0.0);
      t.autostart = 1'b0;
    end
    t.kp = table_model.kp[verdict.slot];
    t.ki = table_model.ki[verdict.slot];
    t.leak = table_model.leak[verdict.slot];
    t.arm(0, verdict.kind == TYPE_DS3 ? 24 : 4);
    rx_by_tag[verdict.seed_entry] = t;
    if (t.autostart) begin
      t.start_sending($realtime);
      senders.push_back(t);
    end
  endfunction

  function automatic void on_packet(framed_t framed);
    verdict_t verdict;
    verdict = table_model.apply(framed, request_active && !request_reported);
    if (!verdict.accepted) begin
      refused_packets++;
      cfg_error_expected = 1'b1;
      if (verbose)
        note($sformatf("packet refused (%s)", verdict.reason));
      return;
    end
    applied_packets++;
    case (verdict.opcode)
      OP_SET_TYPE: apply_set_type(verdict);
      OP_SET_GAINS: begin
        int entry;
        entry = table_model.settings_slot(verdict.slot);
        if (rx_by_tag.exists(entry)) begin
          rx_by_tag[entry].kp = table_model.kp[entry];
          rx_by_tag[entry].ki = table_model.ki[entry];
          rx_by_tag[entry].leak = table_model.leak[entry];
          rx_by_tag[entry].envelope_valid = 1'b0;
        end
      end
      OP_STATUS: begin
        int entry;
        request_active = 1'b1;
        request_reported = 1'b0;
        request_slot = verdict.slot;
        request_cycle = core_cycle;
        entry = entry_of_slot(verdict.slot, table_model.kind[verdict.slot]);
        if (rx_by_tag.exists(entry))
          rx_by_tag[entry].open_status_window(core_cycle);
      end
      default: ;
    endcase
  endfunction

  // Demapper emulator

  function automatic beat_t data_beat(trib t);
    beat_t beat;
    beat = NO_BEAT;
    beat.tag = 7'(t.tag);
    if (t.just_queue.size() > 0 && t.just_queue[0] < 0) begin
      void'(t.just_queue.pop_front());
      beat.pjust = 1'b1;
      if (!t.free_events)
        t.due_base -= 1;
      t.add_event(-1, core_cycle);
      return beat;
    end
    beat.valid = 1'b1;
    beat.data = t.next_byte(core_cycle);
    if (t.just_queue.size() > 0 && t.just_queue[0] > 0) begin
      void'(t.just_queue.pop_front());
      beat.njust = 1'b1;
      if (!t.free_events)
        t.due_base += 1;
      t.add_event(1, core_cycle);
    end else if (t.just_queue.size() > 0 && t.just_queue[0] == 0 && t.backlog($realtime, core_cycle) > 0) begin
      void'(t.just_queue.pop_front());
      beat.pjust = 1'b1;
      beat.njust = 1'b1;
    end
    data_beats_sent++;
    return beat;
  endfunction

  function automatic beat_t junk_beat();
    beat_t beat;
    int choice;
    beat = NO_BEAT;
    if (junk_tags.size() == 0)
      return beat;
    beat.tag = 7'(junk_tags[$urandom_range(junk_tags.size() - 1)]);
    beat.data = 8'($urandom);
    choice = $urandom_range(9);
    if (choice < 6) begin
      beat.valid = 1'b1;
    end else if (choice < 8) begin
      beat.pjust = 1'b1;
    end else if (choice < 9) begin
      beat.valid = 1'b1;
      beat.njust = 1'b1;
    end else begin
      // Configuration flag without a byte is no beat at all
      beat.cfg = 1'b1;
      beat.tag = 7'($urandom_range(3));
    end
    return beat;
  endfunction

  // Garbage on a live tributary, for cycles in which the input must be dropped
  function automatic beat_t live_junk_beat();
    beat_t beat;
    int tags[$];
    beat = NO_BEAT;
    foreach (rx_by_tag[tag])
      tags.push_back(tag);
    if (tags.size() == 0)
      return junk_beat();
    beat.tag = 7'(tags[$urandom_range(tags.size() - 1)]);
    beat.data = 8'($urandom);
    beat.valid = 1'b1;
    return beat;
  endfunction

  function automatic void take_cfg(beat_t beat);
    framed_t framed;
    if (!(beat.valid && beat.cfg))
      return;
    cfg_beats_sent++;
    if (!line_accepting)
      return;
    framed = decoder.take(beat.data, beat.tag);
    if (framed.ended) begin
      refused_packets++;
      cfg_error_expected = 1'b1;
    end
    if (framed.complete)
      on_packet(framed);
  endfunction

  function automatic beat_t next_beat(longint capture_edge);
    beat_t beat;
    trib best;
    int best_backlog;
    int count;
    real now_ns;

    if (directed.exists(capture_edge)) begin
      beat = directed[capture_edge];
      directed.delete(capture_edge);
      if (directed_dropped.exists(capture_edge))
        directed_dropped.delete(capture_edge);
      else
        take_cfg(beat);
      return beat;
    end
    if (line_hold)
      return junk_live ? live_junk_beat() : NO_BEAT;

    now_ns = $realtime;
    best = null;
    best_backlog = 0;
    count = senders.size();
    for (int n = 0; n < count; n++) begin
      int i;
      int value;
      i = (round_robin + n) % count;
      value = senders[i].backlog(now_ns, core_cycle);
      if (value > best_backlog) begin
        best_backlog = value;
        best = senders[i];
      end
    end
    if (count > 0)
      round_robin = (round_robin + 1) % count;

    if (cfg_queue.size() > 0 && line_accepting && (!cfg_gap || best == null)) begin
      beat = cfg_queue.pop_front();
      cfg_gap = 1'b1;
      take_cfg(beat);
      return beat;
    end
    cfg_gap = 1'b0;
    if (best != null)
      return data_beat(best);
    if (junk_percent > 0 && $urandom_range(99) < junk_percent)
      return junk_beat();
    return NO_BEAT;
  endfunction

  initial begin : line_driver
    beat_t beat;
    forever begin
      @(posedge clk_line);
      line_edge++;
      line_edge_ns = $realtime;
      #(line_drive_ns);
      beat = next_beat(line_edge + 1);
      if (trace && (beat.valid || beat.pjust || beat.njust || beat.cfg))
        $display("[%0.3f us] edge %0d: valid %0b cfg %0b pjust %0b njust %0b tag %0d data %02x%s",
                 $realtime / 1000.0, line_edge + 1, beat.valid, beat.cfg, beat.pjust, beat.njust,
                 beat.tag, beat.data, line_accepting ? "" : " (dropped)");
      dmp_valid = beat.valid;
      dmp_cfg = beat.cfg;
      dmp_pjust = beat.pjust;
      dmp_njust = beat.njust;
      dmp_tag = beat.tag;
      dmp_data = beat.data;
    end
  end

  always @(rst_line_n or rst_core_n)
    if (trace)
      $display("[%0.3f us] rst_line_n %0b rst_core_n %0b after line edge %0d", $realtime / 1000.0, rst_line_n,
               rst_core_n, line_edge);

  // Output monitor

  function automatic trib receiver_of(int tag);
    if (drain_by_tag.exists(tag)) begin
      if (core_cycle <= drain_until[tag])
        return drain_by_tag[tag];
      drain_by_tag.delete(tag);
      drain_until.delete(tag);
    end
    if (rx_by_tag.exists(tag))
      return rx_by_tag[tag];
    return null;
  endfunction

  function automatic void data_beat_seen(int tag, int count, bit [2:0] bits);
    trib t;
    string error;
    bit slip_seen;
    longint previous_beat;
    if (count == 0) begin
      fail($sformatf("data beat for tag %0d with liu_count 0", tag));
      return;
    end
    if (count < 3 && (bits >> count) != 3'd0) begin
      fail($sformatf("data beat for tag %0d: unused bits not 0 (count %0d, bits %03b)", tag, count, bits));
      return;
    end
    t = receiver_of(tag);
    if (t == null) begin
      fail($sformatf("data beat for tag %0d, which has no configured tributary", tag));
      return;
    end
    if (calendar_ref < 0) begin
      if (t.kind != TYPE_DS3)
        calendar_ref = core_cycle - tag;
      else if (t.last_beat >= 0 && core_cycle - t.last_beat == SLOTS - 3 * (DS3_SLOTS - 1))
        calendar_ref = core_cycle - tag;
    end
    if (calendar_ref >= 0 && !t.on_calendar(core_cycle, calendar_ref)) begin
      fail($sformatf("data beat for %s tag %0d in cycle %0d, off its calendar visit (slot %0d)",
                     type_name(t.kind), tag, core_cycle, (core_cycle - calendar_ref) % SLOTS));
      return;
    end
    if (tag == trace_tag)
      $display("[%0.3f us] cycle %0d: %s tag %0d beat of %0d bits %03b, next stream bit %0d, %0d bytes sent",
               $realtime / 1000.0, core_cycle, type_name(t.kind), tag, count, bits, t.rpos, t.sent);
    previous_beat = t.last_beat;
    error = t.receive(core_cycle, count, bits, calendar_ref, slip_seen);
    if (slip_seen) begin
      slip_total++;
      if (previous_beat > slip_after)
        slip_after = previous_beat;
    end
    if (t.slip_resolved) begin
      t.slip_resolved = 1'b0;
      alarms.record_slip(t.tag, t.last_slip_kind == 2'd2);
    end
    if (error != "")
      fail($sformatf("%s tag %0d: %s", type_name(t.kind), tag, error));
    if (slip_seen && t.slips_allowed && verbose)
      note($sformatf("slip on %s tag %0d", type_name(t.kind), tag));
  endfunction

  // A slot set idle keeps its pointers and frequency word, and the report reads them over a
  // ring of 256 bits
  function automatic void check_idle_memory(status_t status, trib t, longint since);
    int fill;
    int lo;
    int hi;
    if (t.state != RX_LOCKED || core_cycle < since + DRAIN_CYCLES)
      return;
    fill = (8 * t.sent - t.rpos) % 256;
    if (fill < 0)
      fill += 256;
    if (status.fill != fill)
      fail($sformatf("status of slot %0d set idle: fill %0d, expected %0d as left by its %s", status.slot,
                     status.fill, fill, type_name(t.kind)));
    if (t.envelope_valid) begin
      t.freq_bounds(since, since + DRAIN_CYCLES, lo, hi);
      if (status.freq < lo || status.freq > hi)
        fail($sformatf("status of slot %0d set idle: frequency word %0d, expected %0d to %0d as left by its %s",
                       status.slot, status.freq, lo, hi, type_name(t.kind)));
    end
  endfunction

  function automatic void check_report();
    status_t status;
    bit [1:0] kind;
    int entry;
    trib t;
    bit underflow_bit;
    bit overflow_bit;

    status = unpack_status(report_payload);
    last_report = status;
    report_count++;
    if (!request_active) begin
      fail("status report without a request");
      return;
    end
    request_active = 1'b0;
    if (!report_checks)
      return;
    if (status.slot != request_slot) begin
      fail($sformatf("status report for slot %0d, requested %0d", status.slot, request_slot));
      return;
    end
    kind = table_model.kind[request_slot];
    entry = entry_of_slot(request_slot, kind);
    if (status.kind != kind)
      fail($sformatf("status of slot %0d: type %0d, expected %0d", request_slot, status.kind, kind));

    // Alarms
    alarms.capture(entry, underflow_bit, overflow_bit);
    if (status.config_error != cfg_error_expected)
      fail($sformatf("status of slot %0d: configuration error %0b, expected %0b",
                     request_slot, status.config_error, cfg_error_expected));
    cfg_error_expected = 1'b0;
    if (status.fifo_overflow != alarms.fifo_overflow)
      fail($sformatf("status of slot %0d: FIFO overflow alarm %0b, expected %0b", request_slot,
                     status.fifo_overflow, alarms.fifo_overflow));
    if (kind != TYPE_IDLE && !slip_bits_match(underflow_bit, overflow_bit, status.slip, status.overflow))
      fail($sformatf("status of slot %0d: slip %0b overflow %0b after %0s underflow and %0s overflow slips",
                     request_slot, status.slip, status.overflow, underflow_bit ? "an" : "no",
                     overflow_bit ? "an" : "no"));

    // Fill, frequency word and running
    if (kind == TYPE_IDLE) begin
      if (status.running)
        fail($sformatf("status of idle slot %0d: running", request_slot));
      if (!touched[request_slot] && (status.fill != 0 || status.freq != 0 || status.slip || status.overflow))
        fail($sformatf("status of unused slot %0d after reset: fill %0d freq %0d slip %0b overflow %0b, expected all 0",
                       request_slot, status.fill, status.freq, status.slip, status.overflow));
      if (idle_memory.exists(request_slot))
        check_idle_memory(status, idle_memory[request_slot], idle_since[request_slot]);
      return;
    end
    if (!rx_by_tag.exists(entry))
      return;
    t = rx_by_tag[entry];
    if (t.state == RX_BROKEN || t.state == RX_RESYNC)
      return;
    t.close_status_window(report_cycle);
    if (t.status_fill_lo <= t.status_fill_hi && t.status_fill_hi < t.ring &&
        (status.fill < t.status_fill_lo || status.fill > t.status_fill_hi))
      fail($sformatf("status of %s slot %0d: fill %0d, expected %0d to %0d",
                     type_name(kind), request_slot, status.fill, t.status_fill_lo, t.status_fill_hi));
    if (t.envelope_valid) begin
      int lo;
      int hi;
      t.freq_bounds(request_cycle, report_cycle, lo, hi);
      if (status.freq < lo || status.freq > hi)
        fail($sformatf("status of %s slot %0d: frequency word %0d, expected %0d to %0d",
                       type_name(kind), request_slot, status.freq, lo, hi));
      if (verbose)
        note($sformatf("status %s slot %0d: fill %0d (%0d..%0d) freq %0d (%0d..%0d)", type_name(kind),
                       request_slot, status.fill, t.status_fill_lo, t.status_fill_hi, status.freq, lo, hi));
    end
    if (t.state == RX_LOCKED && t.first_beat >= 0 && t.first_beat < request_cycle && !status.running)
      fail($sformatf("status of %s slot %0d: not running while it delivers", type_name(kind), request_slot));
    if (t.state == RX_ARMED && t.status_fill_hi < t.ring / 2 && status.running)
      fail($sformatf("status of %s slot %0d: running below half fill", type_name(kind), request_slot));
  endfunction

  function automatic void status_beat_seen(int index, bit [6:0] payload);
    if (index != report_index) begin
      fail($sformatf("status beat index %0d, expected %0d", index, report_index));
      report_index = 0;
      return;
    end
    if (index == 0) begin
      report_cycle = core_cycle;
      if (request_active)
        request_reported = 1'b1;
    end
    report_payload[index] = payload;
    if (index == STATUS_BEATS - 1) begin
      report_index = 0;
      check_report();
    end else begin
      report_index++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if (!liu_valid) begin
        if (liu_status || liu_slot != 7'd0 || liu_count != 2'd0 || liu_bits != 3'd0)
          fail($sformatf("no beat, but liu_status %0b slot %0d count %0d bits %03b",
                         liu_status, liu_slot, liu_count, liu_bits));
      end else if (core_quiet || core_cycle < quiet_until) begin
        fail("liu_valid high while the core is in reset or initializing");
      end else if (liu_status) begin
        status_beat_seen(int'({liu_count, liu_bits}), liu_slot);
      end else begin
        data_beat_seen(int'(liu_slot), int'(liu_count), liu_bits);
      end
      if (request_active && !request_reported && core_cycle - request_cycle > 1200) begin
        fail($sformatf("no status report for slot %0d within 1200 cycles", request_slot));
        request_active = 1'b0;
      end
    end
  end

  // Reset control

  function automatic void forget_core();
    table_model.clear();
    alarms.clear_core();
    decoder.clear();
    cfg_error_expected = 1'b0;
    request_active = 1'b0;
    report_index = 0;
    calendar_ref = -1;
    foreach (rx_by_tag[tag])
      rx_by_tag[tag].mode = SEND_OFF;
    rx_by_tag.delete();
    drain_by_tag.delete();
    drain_until.delete();
    idle_memory.delete();
    idle_since.delete();
    senders.delete();
    cfg_queue.delete();
    for (int s = 0; s < SLOTS; s++)
      touched[s] = 1'b0;
  endfunction

  task automatic core_reset_fall();
    rst_core_n = 1'b0;
    core_quiet = 1'b1;
    line_accepting = 1'b0;
    forget_core();
    #0.1;
    if (checking && (liu_valid !== 1'b0 || liu_status !== 1'b0 || liu_slot !== 7'd0 ||
        liu_count !== 2'd0 || liu_bits !== 3'd0))
      fail("output bus not cleared at once by rst_core_n");
  endtask

  // The frame counter starts when the synchronizer releases the core, two edges after the pin
  task automatic core_reset_rise();
    rst_core_n = 1'b1;
    core_rise_ns = $realtime;
    frame_origin = core_cycle + 2;
    @(posedge clk_core);
    quiet_until = core_cycle + INIT_CYCLES;
    core_quiet = 1'b0;
  endtask

  `include "demapper_tasks.svh"
  `include "tests.svh"

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($test$plusargs("trace"))
      trace = 1'b1;
    void'($value$plusargs("beats_of=%d", trace_tag));
    void'($urandom(seed));
    line_start_ns = 1.0 + real'($urandom_range(4000)) / 100.0;
    check_model();
    run_test(test_name);
    summary();
    $finish;
  end

endmodule
