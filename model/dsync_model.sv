// Reference model of dsync as seen at its ports
`timescale 1ns/1ps
package dsync_model;

  // Sizes and clocks
  localparam int SLOTS = 128;
  localparam int DS3_SLOTS = 28;
  localparam int FRAME_CYCLES = 14375;
  localparam int STATUS_BEATS = 7;
  localparam int FREQ_MAX = 786431;
  localparam int FREQ_FRACTION = 18;
  localparam real CORE_HZ = 115.0e6;
  localparam real CORE_PERIOD_NS = 8.70;
  localparam real LINE_PERIOD_NS = 51.44;
  localparam real RESET_MIN_NS = 206.0;
  localparam real READY_NS = 5000.0;
  localparam int INIT_CYCLES = 514;

  // Slot types and opcodes
  localparam bit [1:0] TYPE_IDLE = 2'd0;
  localparam bit [1:0] TYPE_T1 = 2'd1;
  localparam bit [1:0] TYPE_E1 = 2'd2;
  localparam bit [1:0] TYPE_DS3 = 2'd3;

  localparam bit [1:0] OP_SET_TYPE = 2'd0;
  localparam bit [1:0] OP_SET_GAINS = 2'd1;
  localparam bit [1:0] OP_STATUS = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [7:0] CHECK_CONSTANT = 8'hA5;

  function automatic string type_name(bit [1:0] kind);
    case (kind)
      TYPE_T1: return "T1";
      TYPE_E1: return "E1";
      TYPE_DS3: return "DS3";
      default: return "idle";
    endcase
  endfunction

  // Line rate of one tributary in bit/s
  function automatic real line_rate(bit [1:0] kind);
    case (kind)
      TYPE_T1: return 1.544e6;
      TYPE_E1: return 2.048e6;
      TYPE_DS3: return 44.736e6;
      default: return 0.0;
    endcase
  endfunction

  // Elastic-store ring size in bits
  function automatic int ring_bits(bit [1:0] kind);
    return kind == TYPE_DS3 ? 7168 : 256;
  endfunction

  // Nominal frequency word, round(rate * SLOTS * 2^18 / 115 MHz), a DS3 spread over 28 slots
  function automatic int nominal_word(bit [1:0] kind);
    real per_slot;
    if (kind == TYPE_IDLE)
      return 0;
    per_slot = kind == TYPE_DS3 ? line_rate(kind) / DS3_SLOTS : line_rate(kind);
    return int'(per_slot * SLOTS * (2.0 ** FREQ_FRACTION) / CORE_HZ);
  endfunction

  // The specification's table of nominal words at 128 slots
  function automatic int nominal_word_table(bit [1:0] kind);
    case (kind)
      TYPE_T1: return 450505;
      TYPE_E1: return 597561;
      TYPE_DS3: return 466177;
      default: return 0;
    endcase
  endfunction

  // Slot map
  function automatic bit is_ds3_slot(int slot, int k);
    return slot < 3 * DS3_SLOTS && slot % 3 == k;
  endfunction

  function automatic int ds3_slot(int k, int j);
    return k + 3 * j;
  endfunction

  // Table entry of a slot: the slot for T1 and E1, k for DS3 k
  function automatic int entry_of_slot(int slot, bit [1:0] kind);
    return kind == TYPE_DS3 ? slot % 3 : slot;
  endfunction

  // Bit q of a store is bit 7 - (q mod 8) of byte q / 8, so dmp_data[7] goes first
  function automatic bit stream_bit(byte unsigned value, int index);
    return value[7 - index];
  endfunction

  function automatic int fill_bits(int write_bytes, int read_bits, int ring);
    int fill;
    fill = (8 * write_bytes - read_bits) % ring;
    if (fill < 0)
      fill += ring;
    return fill;
  endfunction

  // Configuration packets
  typedef struct {
    byte unsigned data[4];
    bit [6:0] tag[4];
  } packet_t;

  function automatic byte unsigned check_byte(byte unsigned b0, byte unsigned b1, byte unsigned b2);
    return b0 ^ b1 ^ b2 ^ CHECK_CONSTANT;
  endfunction

  function automatic packet_t make_packet(bit [1:0] opcode, bit [1:0] kind, bit [3:0] leak,
                                          bit [7:0] slot, bit [3:0] kp, bit [3:0] ki);
    packet_t packet;
    packet.data[0] = {opcode, kind, leak};
    packet.data[1] = slot;
    packet.data[2] = {kp, ki};
    packet.data[3] = check_byte(packet.data[0], packet.data[1], packet.data[2]);
    for (int i = 0; i < 4; i++)
      packet.tag[i] = 7'(i);
    return packet;
  endfunction

  function automatic packet_t set_type_packet(int slot, bit [1:0] kind, int kp, int ki, int leak);
    return make_packet(OP_SET_TYPE, kind, 4'(leak), 8'(slot), 4'(kp), 4'(ki));
  endfunction

  function automatic packet_t set_gains_packet(int slot, int kp, int ki, int leak);
    return make_packet(OP_SET_GAINS, TYPE_IDLE, 4'(leak), 8'(slot), 4'(kp), 4'(ki));
  endfunction

  function automatic packet_t status_packet(int slot);
    return make_packet(OP_STATUS, TYPE_IDLE, 4'd0, 8'(slot), 4'd0, 4'd0);
  endfunction

  // Packet framing by byte index in dmp_tag[1:0]
  typedef struct {
    bit complete;
    bit ended;
    bit tags_ok;
    byte unsigned data[4];
  } framed_t;

  class packet_decoder;
    int expect_index;
    bit tags_ok;
    byte unsigned data[4];

    function new();
      clear();
    endfunction

    function void clear();
      expect_index = 0;
      tags_ok = 1'b1;
    endfunction

    function void start(byte unsigned value, bit [6:0] tag);
      data[0] = value;
      tags_ok = tag[6:2] == 5'd0;
      expect_index = 1;
    endfunction

    // One configuration byte; returns a complete packet after index 3, or the end of an
    // incomplete one, which is refused like a packet that fails its checks
    function framed_t take(byte unsigned value, bit [6:0] tag);
      framed_t framed;
      int index;
      framed.complete = 1'b0;
      framed.ended = 1'b0;
      framed.tags_ok = 1'b0;
      index = int'(tag[1:0]);
      if (expect_index == 0) begin
        if (index == 0)
          start(value, tag);
      end else if (index == expect_index) begin
        data[index] = value;
        tags_ok &= tag[6:2] == 5'd0;
        if (index == 3) begin
          framed.complete = 1'b1;
          framed.tags_ok = tags_ok;
          framed.data = data;
          expect_index = 0;
        end else begin
          expect_index = index + 1;
        end
      end else begin
        framed.ended = 1'b1;
        if (index == 0)
          start(value, tag);
        else
          expect_index = 0;
      end
      return framed;
    endfunction
  endclass

  // Outcome of a complete packet
  typedef struct {
    bit accepted;
    bit [1:0] opcode;
    int slot;
    bit [1:0] kind;
    bit seeded;
    int seed_entry;
    string reason;
  } verdict_t;

  // Slot configuration table
  class config_table;
    bit [1:0] kind[SLOTS];
    int kp[SLOTS];
    int ki[SLOTS];
    int leak[SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SLOTS; s++) begin
        kind[s] = TYPE_IDLE;
        kp[s] = 0;
        ki[s] = 0;
        leak[s] = 0;
      end
    endfunction

    function void write_slot(int slot, bit [1:0] new_kind, int new_kp, int new_ki, int new_leak);
      kind[slot] = new_kind;
      kp[slot] = new_kp;
      ki[slot] = new_ki;
      leak[slot] = new_leak;
    endfunction

    // Entry whose loop settings apply to a slot
    function int settings_slot(int slot);
      return kind[slot] == TYPE_DS3 ? slot % 3 : slot;
    endfunction

    // Apply a complete packet; status_busy says an earlier status request still waits
    function verdict_t apply(framed_t framed, bit status_busy);
      verdict_t verdict;
      byte unsigned b0;
      byte unsigned b1;
      byte unsigned b2;
      int slot;
      bit [1:0] new_kind;
      int new_leak;
      int new_kp;
      int new_ki;

      b0 = framed.data[0];
      b1 = framed.data[1];
      b2 = framed.data[2];
      slot = int'(b1[6:0]);
      new_kind = b0[5:4];
      new_leak = int'(b0[3:0]);
      new_kp = int'(b2[7:4]);
      new_ki = int'(b2[3:0]);
      verdict.accepted = 1'b0;
      verdict.opcode = b0[7:6];
      verdict.slot = slot;
      verdict.kind = new_kind;
      verdict.seeded = 1'b0;
      verdict.seed_entry = 0;
      verdict.reason = "";

      if (!framed.tags_ok) begin
        verdict.reason = "dmp_tag[6:2] not 0";
        return verdict;
      end
      if (framed.data[3] != check_byte(b0, b1, b2)) begin
        verdict.reason = "check byte";
        return verdict;
      end
      if (b1[7]) begin
        verdict.reason = "byte 1 bit 7";
        return verdict;
      end

      case (verdict.opcode)
        OP_SET_TYPE: begin
          if (new_kind == TYPE_DS3) begin
            if (slot > 2) begin
              verdict.reason = "DS3 on a slot above 2";
              return verdict;
            end
            for (int j = 0; j < DS3_SLOTS; j++)
              write_slot(ds3_slot(slot, j), TYPE_DS3, new_kp, new_ki, new_leak);
            verdict.seeded = 1'b1;
            verdict.seed_entry = slot;
          end else if (new_kind == TYPE_IDLE) begin
            if (kind[slot] == TYPE_DS3) begin
              for (int j = 0; j < DS3_SLOTS; j++)
                write_slot(ds3_slot(slot % 3, j), TYPE_IDLE, new_kp, new_ki, new_leak);
            end else begin
              write_slot(slot, TYPE_IDLE, new_kp, new_ki, new_leak);
            end
          end else begin
            if (kind[slot] == TYPE_DS3) begin
              verdict.reason = "T1 or E1 on a DS3 slot";
              return verdict;
            end
            write_slot(slot, new_kind, new_kp, new_ki, new_leak);
            verdict.seeded = 1'b1;
            verdict.seed_entry = slot;
          end
        end
        OP_SET_GAINS: begin
          if (kind[slot] == TYPE_IDLE) begin
            verdict.reason = "set gains on an idle slot";
            return verdict;
          end
          if (kind[slot] == TYPE_DS3) begin
            if (slot > 2) begin
              verdict.reason = "set gains on a DS3 slot other than k";
              return verdict;
            end
            for (int j = 0; j < DS3_SLOTS; j++) begin
              kp[ds3_slot(slot, j)] = new_kp;
              ki[ds3_slot(slot, j)] = new_ki;
              leak[ds3_slot(slot, j)] = new_leak;
            end
          end else begin
            kp[slot] = new_kp;
            ki[slot] = new_ki;
            leak[slot] = new_leak;
          end
        end
        OP_STATUS: begin
          if (status_busy) begin
            verdict.reason = "status request while one waits";
            return verdict;
          end
        end
        default: begin
          verdict.reason = "reserved opcode";
          return verdict;
        end
      endcase
      verdict.accepted = 1'b1;
      return verdict;
    endfunction
  endclass

  // Status report
  typedef struct {
    int slot;
    bit [1:0] kind;
    bit running;
    bit slip;
    bit overflow;
    bit fifo_overflow;
    bit config_error;
    int fill;
    int freq;
  } status_t;

  function automatic status_t unpack_status(bit [6:0] payload[STATUS_BEATS]);
    status_t status;
    status.slot = int'(payload[0]);
    status.kind = payload[1][6:5];
    status.running = payload[1][4];
    status.slip = payload[1][3];
    status.overflow = payload[1][2];
    status.fifo_overflow = payload[1][1];
    status.config_error = payload[1][0];
    status.fill = int'({payload[3], payload[2]});
    status.freq = int'({payload[6][5:0], payload[5], payload[4]});
    return status;
  endfunction

  // Alarms: underflow and overflow slips per entry, cleared by a capture of that entry
  class alarm_state;
    bit underflow[SLOTS];
    bit overflow[SLOTS];
    bit config_error;
    bit fifo_overflow;

    function new();
      clear_core();
    endfunction

    function void clear_core();
      for (int e = 0; e < SLOTS; e++) begin
        underflow[e] = 1'b0;
        overflow[e] = 1'b0;
      end
      config_error = 1'b0;
      fifo_overflow = 1'b0;
    endfunction

    function void record_slip(int entry, bit was_overflow);
      if (was_overflow)
        overflow[entry] = 1'b1;
      else
        underflow[entry] = 1'b1;
    endfunction

    function void capture(int entry, output bit underflow_bit, output bit overflow_bit);
      underflow_bit = underflow[entry];
      overflow_bit = overflow[entry];
      underflow[entry] = 1'b0;
      overflow[entry] = 1'b0;
    endfunction
  endclass

  // Either kind of slip raises the slip bit, and an overflow slip also raises the overflow bit
  function automatic bit slip_bits_match(bit underflow, bit overflow, bit slip_bit, bit overflow_bit);
    return slip_bit == (underflow || overflow) && overflow_bit == overflow;
  endfunction

  // Loop filter arithmetic
  function automatic int clamp_freq(int value);
    if (value < 0)
      return 0;
    if (value > FREQ_MAX)
      return FREQ_MAX;
    return value;
  endfunction

  function automatic int saturate20(int value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return value;
  endfunction

  // The leak accumulator moves toward 0 by 2^leak without crossing it
  function automatic int leak_toward_zero(int accumulator, int leak);
    int step;
    step = 1 << leak;
    if (accumulator > 0)
      return accumulator > step ? accumulator - step : 0;
    if (accumulator < 0)
      return accumulator < -step ? accumulator + step : 0;
    return 0;
  endfunction

  function automatic int event_step(int count, int last);
    bit [5:0] difference;
    difference = 6'(count - last);
    return int'($signed(difference));
  endfunction

  typedef struct {
    int integrator;
    int leak_acc;
    int last_count;
    bit baseline_pending;
    int freq;
  } loop_state_t;

  function automatic loop_state_t seed_loop(bit [1:0] kind);
    loop_state_t state;
    state.integrator = nominal_word(kind);
    state.leak_acc = 0;
    state.last_count = 0;
    state.baseline_pending = 1'b1;
    state.freq = nominal_word(kind);
    return state;
  endfunction

  // Fill error of one job in bits, after the event and the leak
  function automatic int fill_error(int fill, int ring, int leak_acc);
    return fill - ring / 2 - (leak_acc >>> 8);
  endfunction

  // One loop-filter job on the visit record's fill and event count
  function automatic loop_state_t loop_job(loop_state_t state, int fill, int count, int ring,
                                           int kp, int ki, int leak);
    loop_state_t next;
    int error;
    int scaled;
    next = state;
    if (state.baseline_pending) begin
      next.last_count = count;
      next.baseline_pending = 1'b0;
      return next;
    end
    next.leak_acc = saturate20(state.leak_acc + event_step(count, state.last_count) * 2048);
    next.last_count = count;
    next.leak_acc = leak_toward_zero(next.leak_acc, leak);
    error = fill_error(fill, ring, next.leak_acc);
    scaled = error * 1024;
    next.integrator = clamp_freq(state.integrator + (scaled >>> ki));
    next.freq = clamp_freq(next.integrator + (scaled >>> kp));
    return next;
  endfunction

  // Calendar visit of a running tributary: bits to send, or a slip
  typedef struct {
    int sent;
    bit slip;
    bit overflow;
    int phase;
  } visit_t;

  function automatic visit_t calendar_visit(int phase, int freq, int fill, int ring);
    visit_t visit;
    int acc;
    acc = phase + freq;
    visit.sent = acc >> FREQ_FRACTION;
    visit.phase = acc & ((1 << FREQ_FRACTION) - 1);
    visit.overflow = fill > ring - 16;
    visit.slip = visit.sent > fill || visit.overflow;
    if (visit.slip) begin
      visit.sent = 0;
      visit.phase = phase;
    end
    return visit;
  endfunction

  // A pseudo-random bit source per tributary, x^23 + x^18 + 1
  class prbs_source;
    bit [22:0] state;

    function new(int seed);
      state = 23'(seed * 32'h9E3779B1 + 32'h1234567);
      if (state == 23'd0)
        state = 23'd1;
    endfunction

    function bit next_bit();
      bit feedback;
      feedback = state[22] ^ state[17];
      state = {state[21:0], feedback};
      return feedback;
    endfunction

    // First bit in time goes into bit 7
    function byte unsigned next_byte();
      byte unsigned value;
      for (int i = 7; i >= 0; i--)
        value[i] = next_bit();
      return value;
    endfunction
  endclass

endpackage
