// Output calendar. Slot t mod SLOTS is looked up in cycle t, its entry is read
// from nco_state, nco_freq and wptr_ram one edge later, and the update stage
// writes the new state back two edges after the read, so a DS3 entry visited
// every third cycle always reads what its previous visit wrote. The two store
// words around the read pointer are read at that same edge, captured next to
// their banks, and the bits are picked out into the output register a cycle
// later, where status beats fill the cycles without a data beat.
module out_calendar #(
  parameter int SLOTS = 128
) (
  input  logic               clk,
  input  logic               rst_n,

  // Initialization
  input  logic               init_busy,
  input  logic [8:0]         init_addr,

  // Configuration
  input  logic [SLOTS*14-1:0] slot_config,
  input  logic               seed_set,
  input  logic [6:0]         seed_set_entry,

  // nco_state
  output logic               state_read,
  output logic [7:0]         state_read_addr,
  input  logic [31:0]        state_read_data,
  output logic               state_write,
  output logic [7:0]         state_write_addr,
  output logic [31:0]        state_write_data,

  // nco_freq port A, and the loop filter's port B write
  output logic               freq_read,
  output logic [7:0]         freq_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        freq_read_data,
  input  logic               freq_write,
  input  logic [7:0]         freq_write_addr,
  input  logic [31:0]        freq_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // wptr_ram port B, and the writer's port A write
  output logic               wptr_read,
  output logic [7:0]         wptr_read_addr,
  input  logic [15:0]        wptr_read_data,
  input  logic               wptr_write,
  input  logic [7:0]         wptr_write_addr,
  input  logic [15:0]        wptr_write_data,

  // Elastic-store banks port B, and the store read two edges ahead
  output logic [3:0]         es_read_enable,
  output logic [35:0]        es_read_addr,
  input  logic [63:0]        es_read_data,
  output logic               store_visit,
  output logic [6:0]         store_entry,
  output logic [6:0]         store_slot,

  // Visit record
  output logic               visit_valid,
  output logic [6:0]         visit_slot,
  output logic [6:0]         visit_entry,
  output logic [1:0]         visit_type,
  output logic               visit_running,
  output logic [12:0]        visit_fill,
  output logic               visit_slip,
  output logic               visit_overflow,
  output logic [19:0]        visit_freq,
  output logic [5:0]         visit_events,
  output logic [11:0]        visit_gains,

  // Status beats
  input  logic               status_valid,
  input  logic [6:0]         status_payload,
  input  logic [2:0]         status_index,
  output logic               status_take,

  // Output bus
  output logic               liu_valid,
  output logic               liu_status,
  output logic [6:0]         liu_slot,
  output logic [1:0]         liu_count,
  output logic [2:0]         liu_bits
);

  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_DS3 = 2'd3;

  // Slot settings {type, kp, ki, leak}
  logic [13:0] slot_settings [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_settings
    assign slot_settings[s] = slot_config[s*14 +: 14];
  end

  // Slot counter and slot number mod 3
  logic [6:0] slot_count;
  logic [1:0] group_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 7'd0;
      group_count <= 2'd0;
    end else if (slot_count == 7'(SLOTS - 1)) begin
      slot_count <= 7'd0;
      group_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 7'd1;
      group_count <= (group_count == 2'd2) ? 2'd0 : group_count + 2'd1;
    end
  end

  // Configuration and seed lookup
  // The next slot is kept once more as a one-hot ring, and its settings and
  // seed flag are gathered a cycle ahead in groups of 16 slots. A counter
  // as the select would fan out to the whole table.
  localparam int GROUPS = (SLOTS + 15) / 16;

  logic [SLOTS-1:0] seed_pending;
  logic [SLOTS-1:0] next_select;
  logic [1:0]       next_group;
  logic [13:0]      group_settings [GROUPS];
  logic             group_seed [GROUPS];
  logic             ds3_seed;

  assign next_group = (slot_count == 7'(SLOTS - 1) || group_count == 2'd2) ? 2'd0 : group_count + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_select <= SLOTS'(2);
    end else begin
      next_select <= {next_select[SLOTS-2:0], next_select[SLOTS-1]};

      assert (next_select == SLOTS'(1) << ((slot_count == 7'(SLOTS - 1)) ? 7'd0 : slot_count + 7'd1))
        else $error("out_calendar: one-hot next slot does not follow slot %0d", slot_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_settings[g] <= 14'd0;
        group_seed[g] <= 1'b0;
      end
      ds3_seed <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [13:0] settings;
        logic        seed;
        settings = 14'd0;
        seed = 1'b0;
        for (int s = 16 * g; s < 16 * g + 16 && s < SLOTS; s++) begin
          settings = settings | (slot_settings[s] & {14{next_select[s]}});
          seed = seed | (seed_pending[s] && next_select[s]);
        end
        group_settings[g] <= settings;
        group_seed[g] <= seed;
      end
      ds3_seed <= seed_pending[{5'd0, next_group}];
    end
  end

  logic [1:0]  count_type;
  logic [11:0] count_gains;
  logic        count_seed;
  logic        count_ds3;

  always_comb begin
    {count_type, count_gains} = 14'd0;
    count_seed = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      {count_type, count_gains} = {count_type, count_gains} | group_settings[g];
      count_seed = count_seed || group_seed[g];
    end
  end

  assign count_ds3 = count_type == TYPE_DS3;

  logic        lookup_valid;
  logic [6:0]  lookup_slot;
  logic [1:0]  lookup_type;
  logic [6:0]  lookup_entry;
  logic        lookup_seed;
  logic [11:0] lookup_gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_slot <= 7'd0;
      lookup_type <= TYPE_IDLE;
      lookup_entry <= 7'd0;
      lookup_seed <= 1'b0;
      lookup_gains <= 12'd0;
    end else begin
      lookup_valid <= !init_busy;
      lookup_slot <= slot_count;
      lookup_type <= count_type;
      lookup_entry <= count_ds3 ? {5'd0, group_count} : slot_count;
      lookup_seed <= count_ds3 ? ds3_seed : count_seed;
      lookup_gains <= count_gains;
    end
  end

  logic lookup_active;

  assign lookup_active = lookup_valid && lookup_type != TYPE_IDLE;

  // Seed flags
  // A set and a clear of one entry at the same edge leave it set, so a
  // type written during the seeding visit is seeded again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= '0;
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        if (seed_set && seed_set_entry == 7'(e)) begin
          seed_pending[e] <= 1'b1;
        end else if (lookup_active && lookup_seed && lookup_entry == 7'(e)) begin
          seed_pending[e] <= 1'b0;
        end
      end
    end
  end

  // Table reads
  assign state_read = lookup_valid;
  assign state_read_addr = {1'b0, lookup_entry};
  assign freq_read = lookup_valid;
  assign freq_read_addr = {1'b0, lookup_entry};
  assign wptr_read = lookup_valid;
  assign wptr_read_addr = {1'b0, lookup_entry};

  // Read stage, with the writes that meet the reads
  logic        read_valid;
  logic [6:0]  read_slot;
  logic [1:0]  read_type;
  logic [6:0]  read_entry;
  logic        read_seed;
  logic        read_store;
  logic [11:0] read_gains;
  logic        wptr_bypass;
  logic [15:0] wptr_bypass_data;
  logic        freq_bypass;
  logic [19:0] freq_bypass_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot <= 7'd0;
      read_type <= TYPE_IDLE;
      read_entry <= 7'd0;
      read_seed <= 1'b0;
      read_store <= 1'b0;
      read_gains <= 12'd0;
      wptr_bypass <= 1'b0;
      wptr_bypass_data <= 16'd0;
      freq_bypass <= 1'b0;
      freq_bypass_data <= 20'd0;
    end else begin
      read_valid <= lookup_valid;
      read_slot <= lookup_slot;
      read_type <= lookup_type;
      read_entry <= lookup_entry;
      read_seed <= lookup_seed;
      read_store <= lookup_active && !lookup_seed;
      read_gains <= lookup_gains;
      wptr_bypass <= wptr_write && wptr_write_addr == wptr_read_addr;
      wptr_bypass_data <= wptr_write_data;
      freq_bypass <= freq_write && freq_write_addr == freq_read_addr;
      freq_bypass_data <= freq_write_data[19:0];
    end
  end

  // The writer holds a store write to this entry or slot at the bank-read
  // edge. The visit reads the store only if the entry turns out to be
  // running, so the hold is a superset of the real meetings.
  assign store_visit = read_store;
  assign store_entry = read_entry;
  assign store_slot = read_slot;

  // Capture
  logic        capture_valid;
  logic [6:0]  capture_slot;
  logic [1:0]  capture_type;
  logic [6:0]  capture_entry;
  logic        capture_seed;
  logic [12:0] capture_read_pointer;
  logic [17:0] capture_phase;
  logic        capture_running;
  logic [19:0] capture_freq;
  logic [9:0]  capture_write_pointer;
  logic [5:0]  capture_events;
  logic [11:0] capture_gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_slot <= 7'd0;
      capture_type <= TYPE_IDLE;
      capture_entry <= 7'd0;
      capture_seed <= 1'b0;
      capture_read_pointer <= 13'd0;
      capture_phase <= 18'd0;
      capture_running <= 1'b0;
      capture_freq <= 20'd0;
      capture_write_pointer <= 10'd0;
      capture_events <= 6'd0;
      capture_gains <= 12'd0;
    end else begin
      capture_valid <= read_valid;
      capture_slot <= read_slot;
      capture_type <= read_type;
      capture_entry <= read_entry;
      capture_seed <= read_seed;
      capture_read_pointer <= state_read_data[12:0];
      capture_phase <= state_read_data[30:13];
      capture_running <= state_read_data[31];
      capture_freq <= freq_bypass ? freq_bypass_data : freq_read_data[19:0];
      capture_write_pointer <= wptr_bypass ? wptr_bypass_data[9:0] : wptr_read_data[9:0];
      capture_events <= wptr_bypass ? wptr_bypass_data[15:10] : wptr_read_data[15:10];
      capture_gains <= read_gains;
    end
  end

  logic capture_active;
  logic capture_ds3;

  assign capture_active = capture_valid && capture_type != TYPE_IDLE;
  assign capture_ds3 = capture_type == TYPE_DS3;

  // Update
  logic [12:0] next_read_pointer;
  logic [17:0] next_phase;
  logic        next_running;
  logic [12:0] fill;
  logic        underflow;
  logic        overflow;
  logic [1:0]  count;

  nco_update u_nco_update (
    .ds3               (capture_ds3),
    .seed              (capture_seed),
    .read_pointer      (capture_read_pointer),
    .phase             (capture_phase),
    .running           (capture_running),
    .freq              (capture_freq),
    .write_pointer     (capture_write_pointer),
    .next_read_pointer (next_read_pointer),
    .next_phase        (next_phase),
    .next_running      (next_running),
    .fill              (fill),
    .underflow         (underflow),
    .overflow          (overflow),
    .count             (count)
  );

  // State write-back
  logic init_write;

  assign init_write = init_busy && !init_addr[8];
  assign state_write = capture_active || init_write;
  assign state_write_addr = capture_active ? {1'b0, capture_entry} : init_addr[7:0];
  assign state_write_data = capture_active ? {next_running, next_phase, next_read_pointer} : 32'd0;

  // Store words holding bit rp and the bit after that word
  logic [1:0] first_bank;
  logic [1:0] word_row;
  logic [4:0] segment;
  logic [6:0] first_slot;
  logic [6:0] following_slot;
  logic [8:0] first_addr;
  logic [8:0] second_addr;

  assign first_bank = capture_read_pointer[5:4];
  assign word_row = capture_read_pointer[7:6];
  assign segment = capture_read_pointer[12:8];

  always_comb begin
    if (capture_ds3) begin
      first_slot = {5'd0, capture_entry[1:0]} + 7'(segment) + {1'b0, segment, 1'b0};
      following_slot = (segment == 5'd27) ? {5'd0, capture_entry[1:0]} : first_slot + 7'd3;
    end else begin
      first_slot = capture_slot;
      following_slot = capture_slot;
    end
  end

  assign first_addr = {first_slot, word_row};

  always_comb begin
    if (first_bank != 2'd3) begin
      second_addr = first_addr;
    end else if (word_row != 2'd3) begin
      second_addr = {first_slot, word_row + 2'd1};
    end else begin
      second_addr = {following_slot, 2'd0};
    end
  end

  logic store_read;

  assign store_read = capture_active && !capture_seed && capture_running;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      es_read_enable[b] = store_read && (2'(b) == first_bank || 2'(b) == first_bank + 2'd1);
      es_read_addr[b*9 +: 9] = (2'(b) == first_bank) ? first_addr : second_addr;
    end
  end

  // Visit record and the beat to send
  logic [1:0] beat_count;
  logic [5:0] beat_offset;
  logic [6:0] beat_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_slot <= 7'd0;
      visit_entry <= 7'd0;
      visit_type <= TYPE_IDLE;
      visit_running <= 1'b0;
      visit_fill <= 13'd0;
      visit_slip <= 1'b0;
      visit_overflow <= 1'b0;
      visit_freq <= 20'd0;
      visit_events <= 6'd0;
      visit_gains <= 12'd0;
      beat_count <= 2'd0;
      beat_offset <= 6'd0;
      beat_tag <= 7'd0;
    end else begin
      visit_valid <= capture_valid;
      visit_slot <= capture_slot;
      visit_entry <= capture_entry;
      visit_type <= capture_type;
      visit_running <= capture_active && next_running;
      visit_fill <= fill;
      visit_slip <= capture_active && underflow;
      visit_overflow <= capture_active && overflow;
      visit_freq <= capture_freq;
      visit_events <= capture_events;
      visit_gains <= capture_gains;
      beat_count <= capture_active ? count : 2'd0;
      beat_offset <= capture_read_pointer[5:0];
      beat_tag <= capture_entry;
    end
  end

  // Bank-local capture, and the place of each bit to send, one-hot
  // The bits are decoded here so that V4 is an AND-OR and not an adder and
  // a 64-way multiplexer. A bit beyond the count gets no bank.
  logic [15:0] bank_word [4];
  logic [1:0]  store_count;
  logic [3:0]  bit_bank [3];
  logic [15:0] bit_place [3];
  logic [6:0]  store_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_word[b] <= 16'd0;
      end
      store_count <= 2'd0;
      for (int m = 0; m < 3; m++) begin
        bit_bank[m] <= 4'd0;
        bit_place[m] <= 16'd0;
      end
      store_tag <= 7'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_word[b] <= es_read_data[b*16 +: 16];
      end
      store_count <= beat_count;
      for (int m = 0; m < 3; m++) begin
        logic [5:0] position;
        position = beat_offset + 6'(m);
        bit_bank[m] <= (2'(m) < beat_count) ? 4'd1 << position[5:4] : 4'd0;
        bit_place[m] <= 16'd1 << position[3:0];
      end
      store_tag <= beat_tag;
    end
  end

  // Bit selection
  // The four bank words form a 64-bit ring in which bit q of the store sits
  // at q mod 64, byte lanes and bit order undone.
  logic [63:0] ring;
  logic [2:0]  bits;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        ring[b*16 + i] = bank_word[b][{i[3], ~i[2:0]}];
      end
    end
    for (int m = 0; m < 3; m++) begin
      bits[m] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        bits[m] = bits[m] || (bit_bank[m][b] && (ring[b*16 +: 16] & bit_place[m]) != 16'd0);
      end
    end
  end

  // Output register
  logic data_due;

  assign data_due = store_count != 2'd0;
  assign status_take = !data_due && status_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      liu_valid <= 1'b0;
      liu_status <= 1'b0;
      liu_slot <= 7'd0;
      liu_count <= 2'd0;
      liu_bits <= 3'd0;
    end else if (data_due) begin
      liu_valid <= 1'b1;
      liu_status <= 1'b0;
      liu_slot <= store_tag;
      liu_count <= store_count;
      liu_bits <= bits;
    end else if (status_valid) begin
      liu_valid <= 1'b1;
      liu_status <= 1'b1;
      liu_slot <= status_payload;
      liu_count <= 2'd0;
      liu_bits <= status_index;
    end else begin
      liu_valid <= 1'b0;
      liu_status <= 1'b0;
      liu_slot <= 7'd0;
      liu_count <= 2'd0;
      liu_bits <= 3'd0;
    end
  end

  // A DS3 entry must be written before its next read, never at the same edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !(state_write && state_read && state_write_addr == state_read_addr))
    else $error("out_calendar: nco_state entry %0d read and written at one edge", state_read_addr);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(lookup_active && read_valid && read_type != TYPE_IDLE && read_entry == lookup_entry))
    else $error("out_calendar: entry %0d read before its previous visit wrote it", lookup_entry);

endmodule
