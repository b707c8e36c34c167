// One tributary: the demapper's bit source and the checker of its delivered bits

localparam int SEND_OFF = 0;
localparam int SEND_RATE = 1;
localparam int SEND_TRICKLE = 2;

localparam int RX_ARMED = 0;
localparam int RX_LOCKED = 1;
localparam int RX_RESYNC = 2;
localparam int RX_BROKEN = 3;

// Cycles from a byte on dmp_* to its write pointer in the core, with margin
localparam int WRITE_LATENCY = 80;
localparam int MATCH_BITS = 40;
localparam int JOB_MARGIN = 1600;
localparam int FILL_BUCKET = 1024;

class trib;
  int id;
  bit [1:0] kind;
  int tag;
  int ring;
  int nominal;
  real bits_per_ns;
  prbs_source source;

  // Sent stream, one entry per byte
  byte unsigned bytes[$];
  longint sent_cycle[$];
  int sent;

  // Sending schedule
  int mode;
  bit autostart;
  real speed;
  real origin_ns;
  longint due_base;
  int trickle_level;
  int just_queue[$];
  // Events that leave the byte schedule alone, so that only the leak accumulator sees them
  bit free_events;
  longint event_cycle[$];
  int event_delta[$];
  longint hold_until;

  // Loop settings
  int kp;
  int ki;
  int leak;
  bit envelope_valid;

  // Receive side
  int state;
  int start_lo;
  int start_hi;
  bit pending[$];
  int rpos;
  longint first_beat;
  longint last_beat;
  longint run_cycle;
  bit slips_allowed;
  int slips;
  int under_slips;
  int over_slips;
  int resync_lo;
  int resync_hi;
  int resync_old_rpos;
  longint slip_cycle;
  bit [1:0] last_slip_kind;
  bit slip_resolved;

  // Statistics
  longint delivered;
  longint three_bit_beats;
  longint beats;
  int max_interval;
  longint window_sent_mark;
  longint window_delivered_mark;

  // Fill bounds at visits
  int status_fill_lo;
  int status_fill_hi;
  int bucket_lo[longint];
  int bucket_hi[longint];
  int band;
  bit band_on;

  function new(int id, bit [1:0] kind, int tag, real ppm, int seed);
    this.id = id;
    this.kind = kind;
    this.tag = tag;
    ring = ring_bits(kind);
    nominal = nominal_word(kind);
    bits_per_ns = line_rate(kind) * (1.0 + ppm * 1.0e-6) * 1.0e-9;
    source = new(seed);
    sent = 0;
    mode = SEND_OFF;
    autostart = 1'b1;
    speed = 1.0;
    origin_ns = 0.0;
    due_base = 0;
    trickle_level = 2;
    hold_until = 0;
    free_events = 1'b0;
    kp = 8;
    ki = 14;
    leak = 8;
    envelope_valid = 1'b1;
    state = RX_ARMED;
    start_lo = 0;
    start_hi = 0;
    rpos = 0;
    first_beat = -1;
    last_beat = -1;
    run_cycle = -1;
    slips_allowed = 1'b0;
    slips = 0;
    under_slips = 0;
    over_slips = 0;
    resync_lo = 0;
    resync_hi = 0;
    resync_old_rpos = 0;
    slip_cycle = -1;
    last_slip_kind = 2'd0;
    slip_resolved = 1'b0;
    delivered = 0;
    three_bit_beats = 0;
    beats = 0;
    max_interval = 0;
    window_sent_mark = 0;
    window_delivered_mark = 0;
    status_fill_lo = 1 << 30;
    status_fill_hi = -(1 << 30);
    band = 0;
    band_on = 1'b0;
  endfunction

  function int visit_period();
    return kind == TYPE_DS3 ? 3 : SLOTS;
  endfunction

  // Source side

  function void start_sending(real now_ns);
    mode = SEND_RATE;
    speed = 1.0;
    rebase(now_ns);
  endfunction

  function void rebase(real now_ns);
    origin_ns = now_ns;
    due_base = sent;
  endfunction

  function void set_speed(real new_speed, real now_ns);
    rebase(now_ns);
    speed = new_speed;
  endfunction

  function longint due(real now_ns);
    real bits;
    bits = (now_ns - origin_ns) * bits_per_ns * speed;
    if (bits < 0.0)
      bits = 0.0;
    return due_base + longint'($floor(bits / 8.0));
  endfunction

  // How urgently the source wants a byte slot this line cycle, 0 for not at all
  function int backlog(real now_ns, longint cycle);
    longint value;
    if (cycle < hold_until)
      return 0;
    if (just_queue.size() > 0 && just_queue[0] != 0)
      return 1000;
    case (mode)
      SEND_RATE: begin
        value = due(now_ns) - sent;
        return value > 0 ? int'(value) : 0;
      end
      SEND_TRICKLE: return fill_estimate() <= trickle_level ? 500 : 0;
      default: return 0;
    endcase
  endfunction

  function byte unsigned next_byte(longint cycle);
    byte unsigned value;
    value = source.next_byte();
    bytes.push_back(value);
    sent_cycle.push_back(cycle);
    sent++;
    return value;
  endfunction

  function void add_event(int delta, longint cycle);
    event_cycle.push_back(cycle);
    event_delta.push_back(delta);
  endfunction

  function int events_before(longint cycle);
    int total;
    total = 0;
    foreach (event_cycle[i])
      if (event_cycle[i] <= cycle)
        total += event_delta[i];
    return total;
  endfunction

  function int events_range(longint from_cycle, longint to_cycle, output int lo, output int hi);
    int running_sum;
    running_sum = events_before(from_cycle);
    lo = running_sum;
    hi = running_sum;
    foreach (event_cycle[i])
      if (event_cycle[i] > from_cycle && event_cycle[i] <= to_cycle) begin
        running_sum += event_delta[i];
        if (running_sum < lo)
          lo = running_sum;
        if (running_sum > hi)
          hi = running_sum;
      end
    return hi - lo;
  endfunction

  function int sent_before(longint cycle);
    int count;
    count = sent;
    while (count > 0 && sent_cycle[count - 1] > cycle)
      count--;
    return count;
  endfunction

  // Sent bits not yet delivered, counting every byte on its way as present
  function int fill_estimate();
    if (state == RX_ARMED)
      return 8 * (sent - start_lo);
    return 8 * sent - rpos;
  endfunction

  function bit stream_bit_at(int position);
    return stream_bit(bytes[position / 8], position % 8);
  endfunction

  // Receive side

  function void arm(int lo, int hi);
    state = RX_ARMED;
    start_lo = lo;
    start_hi = hi;
    pending.delete();
  endfunction

  // Number of visits of this tributary in the open interval between two cycles
  function longint visits_before(longint cycle, longint origin);
    longint offset;
    longint rounds;
    int position;
    int count;
    offset = cycle - origin;
    rounds = offset >= 0 ? offset / SLOTS : -((-offset + SLOTS - 1) / SLOTS);
    position = int'(offset - rounds * SLOTS);
    if (kind == TYPE_DS3) begin
      count = position > tag ? (position - tag + 2) / 3 : 0;
      if (count > DS3_SLOTS)
        count = DS3_SLOTS;
      return rounds * DS3_SLOTS + count;
    end
    return rounds + (position > tag ? 1 : 0);
  endfunction

  function bit on_calendar(longint cycle, longint origin);
    int position;
    position = int'((cycle - origin) % SLOTS);
    if (position < 0)
      position += SLOTS;
    if (kind == TYPE_DS3)
      return position < 3 * DS3_SLOTS && position % 3 == tag;
    return position == tag;
  endfunction

  function void note_fill(longint cycle, int lo, int hi);
    longint bucket;
    if (lo < status_fill_lo)
      status_fill_lo = lo;
    if (hi > status_fill_hi)
      status_fill_hi = hi;
    bucket = cycle / FILL_BUCKET;
    if (!bucket_lo.exists(bucket) || lo < bucket_lo[bucket])
      bucket_lo[bucket] = lo;
    if (!bucket_hi.exists(bucket) || hi > bucket_hi[bucket])
      bucket_hi[bucket] = hi;
  endfunction

  // Bounds on the fill that a visit at this cycle saw, before its own bits
  function void fill_bounds(longint cycle, output int lo, output int hi);
    if (state == RX_ARMED) begin
      lo = 8 * (sent_before(cycle - WRITE_LATENCY) - start_hi);
      hi = 8 * (sent - start_lo);
      if (lo < 0)
        lo = 0;
      if (hi > ring / 2 + 8)
        hi = ring / 2 + 8;
    end else begin
      lo = 8 * sent_before(cycle - WRITE_LATENCY) - rpos;
      hi = 8 * sent - rpos;
    end
  endfunction

  function void open_status_window(longint cycle);
    int lo;
    int hi;
    status_fill_lo = 1 << 30;
    status_fill_hi = -(1 << 30);
    if (state == RX_ARMED || state == RX_LOCKED) begin
      fill_bounds(cycle, lo, hi);
      if (lo < status_fill_lo)
        status_fill_lo = lo;
      if (hi > status_fill_hi)
        status_fill_hi = hi;
    end
  endfunction

  function void close_status_window(longint cycle);
    int lo;
    int hi;
    if (state == RX_ARMED || state == RX_LOCKED) begin
      fill_bounds(cycle, lo, hi);
      if (lo < status_fill_lo)
        status_fill_lo = lo;
      if (hi > status_fill_hi)
        status_fill_hi = hi;
    end
  endfunction

  function bit window_fill(longint from_cycle, longint to_cycle, output int lo, output int hi);
    bit found;
    found = 1'b0;
    lo = 0;
    hi = 0;
    for (longint b = from_cycle / FILL_BUCKET; b <= to_cycle / FILL_BUCKET; b++)
      if (bucket_lo.exists(b)) begin
        if (!found || bucket_lo[b] < lo)
          lo = bucket_lo[b];
        if (!found || bucket_hi[b] > hi)
          hi = bucket_hi[b];
        found = 1'b1;
      end
    return found;
  endfunction

  // Range of frequency words that the loop filter can have written by the given cycles
  function void freq_bounds(longint from_cycle, longint to_cycle, output int lo, output int hi);
    int integ_lo;
    int integ_hi;
    int acc_lo;
    int acc_hi;
    int freq_lo;
    int freq_hi;
    bit baseline_done;
    int job;
    longint window_start;
    longint window_end;

    lo = nominal;
    hi = nominal;
    if (run_cycle < 0)
      return;

    integ_lo = nominal;
    integ_hi = nominal;
    acc_lo = 0;
    acc_hi = 0;
    freq_lo = nominal;
    freq_hi = nominal;
    baseline_done = 1'b0;
    job = 1;
    forever begin
      window_start = run_cycle + longint'(job - 1) * FRAME_CYCLES - JOB_MARGIN;
      window_end = run_cycle + longint'(job) * FRAME_CYCLES + JOB_MARGIN;
      if (window_start >= to_cycle)
        break;
      if (window_end > to_cycle)
        window_end = to_cycle;
      begin
        int fill_lo;
        int fill_hi;
        int count_lo;
        int count_hi;
        int post_lo;
        int post_hi;
        int next_lo;
        int next_hi;
        int error_lo;
        int error_hi;
        if (!window_fill(window_start, window_end, fill_lo, fill_hi)) begin
          fill_lo = 0;
          fill_hi = ring - 1;
        end
        void'(events_range(window_start - WRITE_LATENCY, window_end, count_lo, count_hi));
        if (!baseline_done) begin
          acc_lo = -2048 * count_hi;
          acc_hi = -2048 * count_lo;
          baseline_done = 1'b1;
        end else begin
          post_lo = 1 << 30;
          post_hi = -(1 << 30);
          next_lo = 1 << 30;
          next_hi = -(1 << 30);
          for (int count = count_lo; count <= count_hi; count++) begin
            int a;
            int b;
            a = leak_toward_zero(saturate20(acc_lo + 2048 * count), leak);
            b = leak_toward_zero(saturate20(acc_hi + 2048 * count), leak);
            if (a < post_lo)
              post_lo = a;
            if (b > post_hi)
              post_hi = b;
            if (a - 2048 * count < next_lo)
              next_lo = a - 2048 * count;
            if (b - 2048 * count > next_hi)
              next_hi = b - 2048 * count;
          end
          acc_lo = next_lo;
          acc_hi = next_hi;
          error_lo = fill_error(fill_lo, ring, post_hi) * 1024;
          error_hi = fill_error(fill_hi, ring, post_lo) * 1024;
          integ_lo = clamp_freq(integ_lo + (error_lo >>> ki));
          integ_hi = clamp_freq(integ_hi + (error_hi >>> ki));
          freq_lo = clamp_freq(integ_lo + (error_lo >>> kp));
          freq_hi = clamp_freq(integ_hi + (error_hi >>> kp));
        end
      end
      // Jobs whose window may not have ended can have happened or not
      if (run_cycle + longint'(job) * FRAME_CYCLES + JOB_MARGIN >= from_cycle) begin
        if (freq_lo < lo)
          lo = freq_lo;
        if (freq_hi > hi)
          hi = freq_hi;
      end else begin
        lo = freq_lo;
        hi = freq_hi;
      end
      job++;
    end
  endfunction

  // One data beat; returns an error text, or an empty string
  function string receive(longint cycle, int count, bit [2:0] bits, longint origin,
                          output bit slip_seen);
    string error;
    int missed;
    error = "";
    slip_seen = 1'b0;

    if (state == RX_BROKEN)
      return "";

    if ((state == RX_LOCKED || state == RX_RESYNC) && last_beat >= 0 && origin >= 0) begin
      missed = int'(visits_before(cycle, origin) - visits_before(last_beat + 1, origin));
      if (missed > 0) begin
        slip_seen = 1'b1;
        slips += 1;
        if (!slips_allowed) begin
          state = RX_BROKEN;
          return $sformatf("%0d missed visit(s) before cycle %0d (slip or lost beat), last beat at %0d",
                           missed, cycle, last_beat);
        end
        resync_old_rpos = rpos;
        resync_lo = sent_before(last_beat - WRITE_LATENCY) - ring / 16;
        resync_hi = sent - ring / 16;
        slip_cycle = cycle;
        state = RX_RESYNC;
        pending.delete();
      end else if (state == RX_LOCKED && kind != TYPE_DS3 && cycle - last_beat > max_interval) begin
        max_interval = int'(cycle - last_beat);
      end
    end
    if (first_beat < 0) begin
      first_beat = cycle;
      run_cycle = cycle - (kind == TYPE_DS3 ? 47 : SLOTS);
    end
    last_beat = cycle;
    beats++;
    if (count == 3)
      three_bit_beats++;

    if (state == RX_LOCKED) begin
      int lo;
      int hi;
      fill_bounds(cycle, lo, hi);
      note_fill(cycle, lo, hi);
      if (band_on && (hi < ring / 2 - band || lo > ring / 2 + band))
        error = $sformatf("fill out of band: between %0d and %0d bits, centre %0d, band %0d",
                          lo, hi, ring / 2, band);
      for (int i = 0; i < count; i++) begin
        if (rpos >= 8 * sent) begin
          state = RX_BROKEN;
          return $sformatf("bit %0d delivered before its byte was sent (%0d bytes sent)", rpos, sent);
        end
        if (bits[i] != stream_bit_at(rpos)) begin
          state = RX_BROKEN;
          return $sformatf("bit %0d is %0b, expected %0b (beat bit %0d of %0d)",
                           rpos, bits[i], stream_bit_at(rpos), i, count);
        end
        rpos++;
        delivered++;
      end
      return error;
    end

    for (int i = 0; i < count; i++)
      pending.push_back(bits[i]);
    delivered += count;
    if (pending.size() < MATCH_BITS)
      return "";

    if (state == RX_ARMED)
      return lock_on(start_lo, start_hi, "first delivered bits");
    return lock_on(resync_lo, resync_hi, "bits after the slip");
  endfunction

  // Find the one byte-aligned start among the candidates that explains the pending bits
  function string lock_on(int lo, int hi, string what);
    int hits;
    int found;
    if (lo < 0)
      lo = 0;
    hits = 0;
    found = -1;
    for (int b = lo; b <= hi; b++) begin
      bit same;
      if (8 * b + pending.size() > 8 * sent)
        break;
      same = 1'b1;
      foreach (pending[i])
        if (pending[i] != stream_bit_at(8 * b + i)) begin
          same = 1'b0;
          break;
        end
      if (same) begin
        hits++;
        found = b;
      end
    end
    if (hits != 1) begin
      state = RX_BROKEN;
      return $sformatf("%s match %0d starting bytes among %0d to %0d (%0d bytes sent)",
                       what, hits, lo, hi, sent);
    end
    if (state == RX_RESYNC) begin
      slip_resolved = 1'b1;
      last_slip_kind = 8 * found < resync_old_rpos ? 2'd1 : 2'd2;
      if (8 * found < resync_old_rpos)
        under_slips++;
      else
        over_slips++;
    end else begin
      start_lo = found;
      start_hi = found;
    end
    rpos = 8 * found + pending.size();
    pending.delete();
    state = RX_LOCKED;
    return "";
  endfunction
endclass
