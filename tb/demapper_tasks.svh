// Stimulus and wait tasks common to the runs

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic wait_us(real us);
  #(us * 1000.0);
endtask

function automatic void queue_packet(packet_t packet);
  beat_t beat;
  for (int i = 0; i < 4; i++) begin
    beat = NO_BEAT;
    beat.valid = 1'b1;
    beat.cfg = 1'b1;
    beat.tag = packet.tag[i];
    beat.data = packet.data[i];
    cfg_queue.push_back(beat);
  end
endfunction

// Every queued configuration byte driven, and the last one through the FIFO
task automatic flush_cfg();
  int guard;
  guard = 0;
  while (cfg_queue.size() > 0 && guard < 200000) begin
    @(posedge clk_line);
    guard++;
  end
  if (cfg_queue.size() > 0)
    fail("configuration bytes never sent");
  wait_cycles(200);
endtask

// A tributary that starts sending when its set type packet leaves the demapper
function automatic trib start_trib(int slot, bit [1:0] kind, real ppm, int kp = 8, int ki = 14,
                                   int leak = 8);
  trib t;
  int entry;
  entry = entry_of_slot(slot, kind);
  t = new_trib(kind, entry, ppm);
  pending_trib[entry] = t;
  queue_packet(set_type_packet(slot, kind, kp, ki, leak));
  return t;
endfunction

function automatic void set_idle(int slot);
  queue_packet(set_type_packet(slot, TYPE_IDLE, 0, 0, 0));
endfunction

function automatic real random_ppm(real limit);
  return (real'($urandom_range(2000)) / 1000.0 - 1.0) * limit;
endfunction

function automatic bit all_locked(trib group[$]);
  foreach (group[i])
    if (group[i].state != RX_LOCKED)
      return 1'b0;
  return 1'b1;
endfunction

task automatic wait_locked(trib group[$], real timeout_us, string what);
  real waited;
  waited = 0.0;
  while (!all_locked(group) && waited < timeout_us) begin
    wait_us(2.0);
    waited += 2.0;
  end
  foreach (group[i])
    if (group[i].state != RX_LOCKED) begin
      fail($sformatf("%s: %s tag %0d not delivering after %0.0f us (%0d bits so far)", what,
                     type_name(group[i].kind), group[i].tag, timeout_us, group[i].delivered));
      break;
    end
endtask

// Runs that read status from two threads take turns
task automatic request_status(int slot, output status_t status);
  int count;
  int guard;
  while (status_lock)
    wait_cycles(1);
  status_lock = 1'b1;
  guard = 0;
  while (request_active && guard < 5000) begin
    wait_cycles(1);
    guard++;
  end
  count = report_count;
  queue_packet(status_packet(slot));
  guard = 0;
  while (report_count == count && guard < 20000) begin
    wait_cycles(1);
    guard++;
  end
  status = last_report;
  if (report_count == count)
    fail($sformatf("status request for slot %0d got no report", slot));
  status_lock = 1'b0;
endtask

task automatic status_sweep(trib group[$], real gap_us);
  status_t status;
  foreach (group[i]) begin
    request_status(group[i].tag, status);
    wait_us(gap_us);
  end
endtask

function automatic void mark_window(trib group[$]);
  foreach (group[i]) begin
    group[i].window_sent_mark = group[i].sent;
    group[i].window_delivered_mark = group[i].delivered;
  end
endfunction

function automatic void set_band(trib group[$], int band);
  foreach (group[i]) begin
    group[i].band = band;
    group[i].band_on = band > 0;
  end
endfunction

// Offered and delivered rates of one group over the window since mark_window
function automatic void report_rates(trib group[$], string name, real window_ns);
  longint offered;
  longint delivered;
  real offered_bps;
  real delivered_bps;
  real error_ppm;
  offered = 0;
  delivered = 0;
  foreach (group[i]) begin
    offered += 8 * (group[i].sent - group[i].window_sent_mark);
    delivered += group[i].delivered - group[i].window_delivered_mark;
  end
  offered_bps = real'(offered) / window_ns * 1.0e9;
  delivered_bps = real'(delivered) / window_ns * 1.0e9;
  error_ppm = offered_bps > 0.0 ? (delivered_bps - offered_bps) / offered_bps * 1.0e6 : 0.0;
  if (error_ppm < 0.0)
    error_ppm = -error_ppm;
  $display("FIGURE %s_offered_bps %0d", name, longint'(offered_bps));
  $display("FIGURE %s_delivered_bps %0d", name, longint'(delivered_bps));
  $display("FIGURE %s_rate_error_ppm %0d", name, longint'(error_ppm));
endfunction

// Both resets low from a running start, released together
task automatic boot(real low_ns);
  #2.0;
  rst_line_n = 1'b0;
  core_reset_fall();
  checking = 1'b1;
  #(low_ns);
  rst_line_n = 1'b1;
  core_reset_rise();
  wait_until_ready();
endtask

task automatic wait_until_ready();
  wait_us(READY_NS / 1000.0);
  @(posedge clk_line);
  #1.0;
  line_accepting = 1'b1;
endtask

// Line reset alone. Stream bytes pause three edges ahead, because beats sampled at the two edges
// before the fall can be lost with the FIFO contents, and garbage follows, which must be dropped.
task automatic line_reset(real low_ns, real fall_offset_ns, bit junk);
  longint rise_edge;
  real fall_ns;
  line_hold = 1'b1;
  repeat (3) @(posedge clk_line);
  #(fall_offset_ns);
  fall_ns = $realtime;
  rst_line_n = 1'b0;
  line_accepting = 1'b0;
  decoder.clear();
  junk_live = junk;
  #(fall_ns + low_ns - $realtime);
  rst_line_n = 1'b1;
  alarms.fifo_overflow = 1'b0;
  rise_edge = line_edge;

  // Edges 1 and 2 after the rise release the synchronizer and 3 and 4 pass ready, so the
  // beat captured at edge 3 is still garbage and edge 4 carries the first real one.
  wait (line_edge == rise_edge + 3);
  #1.0;
  junk_live = 1'b0;
  line_hold = 1'b0;
  line_accepting = 1'b1;
endtask
