// Elastic-store writer. After a core reset it clears all four banks and the
// write-pointer table in a 512-address sweep and then reports ready. Each
// FIFO word then runs four cycles: read of the tributary's wptr_ram entry,
// capture, new pointer and event count with the store address, and the
// writes. A store write to the tributary or the slot that the calendar reads
// at the same edge is held for one cycle.
module es_writer #(
  parameter int SLOTS = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]         word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                word_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*14-1:0] slot_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                init_busy,
  output logic [8:0]          init_addr,
  output logic                core_ready,
  output logic                wptr_read,
  output logic [7:0]          wptr_addr,
  input  logic [15:0]         wptr_read_data,
  output logic                wptr_write,
  output logic [7:0]          wptr_write_addr,
  output logic [15:0]         wptr_write_data,
  input  logic                store_visit,
  input  logic [6:0]          store_entry,
  input  logic [6:0]          store_slot,
  output logic [3:0]          es_write_enable,
  output logic [35:0]         es_write_addr,
  output logic [15:0]         es_write_data,
  output logic [15:0]         es_write_mask
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DS3 = 2'd3;

  logic init_done;

  assign init_busy = !init_done;
  assign core_ready = init_done;

  // Pipeline occupancy: C0 to C1 and C1 to C2. Ready is a register of its
  // own, low from C0 to C3, because it gates the FIFO pop.
  logic stage0;
  logic stage1;
  logic accept;

  assign accept = word_valid && word_ready;

  // Slot type, looked up at C0 among each 16 slots and finished at C1 from
  // the registered tag, so that the FIFO word's tag drives no 128-way
  // multiplexer. The type is still the one of the cycle before C0.
  logic [1:0] slot_types [128];
  logic [1:0] group_types [8];
  logic [1:0] word_type;
  logic       drop;

  for (genvar s = 0; s < 128; s++) begin : g_type
    if (s < SLOTS) begin : g_used
      assign slot_types[s] = slot_config[s*14+12 +: 2];
    end else begin : g_unused
      assign slot_types[s] = IDLE;
    end
  end

  // wptr_ram port A: the read at C0 and the write at C3 never meet.
  assign wptr_read = accept;
  assign wptr_addr = wptr_write ? wptr_write_addr : {1'b0, word[14:8]};

  // C0 and C1 registers
  logic       keep;
  logic       ds3;
  logic       present;
  logic       pjust;
  logic       njust;
  logic [6:0] tag;
  logic [7:0] data;
  logic [9:0] pointer;
  logic [5:0] events;

  assign word_type = group_types[tag[6:4]];
  assign drop = word_type == IDLE || (word_type == DS3 && tag > 7'd2);

  // C2 arithmetic
  logic       increment;
  logic       decrement;
  logic [5:0] events_next;
  logic [9:0] pointer_next;
  logic [6:0] word_slot;

  assign increment = njust && !pjust;
  assign decrement = pjust && !njust;
  assign events_next = events + {{5{decrement}}, increment || decrement};

  always_comb begin
    if (ds3) begin
      if (!present) begin
        pointer_next = pointer;
      end else if (pointer == 10'd895) begin
        pointer_next = '0;
      end else begin
        pointer_next = pointer + 10'd1;
      end
      word_slot = 7'(tag[1:0]) + {pointer[9:5], 1'b0} + 7'(pointer[9:5]);
    end else begin
      pointer_next = {5'd0, pointer[4:0] + 5'(present)};
      word_slot = tag;
    end
  end

  // C3 store write, held for one cycle when the calendar reads the same
  // tributary's store or the same slot at C3. The slot match covers a T1 or
  // E1 slot that has just become part of a DS3.
  logic       store_pending;
  logic       store_hold;
  logic [8:0] store_addr;
  logic [1:0] store_bank;
  logic [1:0] lane_mask;
  logic [7:0] store_data;
  logic       store_meets;

  assign store_meets = store_visit && (store_entry == tag || store_slot == word_slot);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign es_write_enable[b] = init_busy || (store_pending && store_bank == 2'(b) && !store_hold);
  end

  assign es_write_addr = {4{store_addr}};
  assign es_write_data = {2{store_data}};
  assign es_write_mask = {{8{lane_mask[1]}}, {8{lane_mask[0]}}};
  assign init_addr = store_addr;

  // The sweep uses the store and wptr write registers themselves, so their
  // reset values are the first sweep write (address 0, all lanes).
  logic [8:0] sweep_next;

  assign sweep_next = store_addr + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      stage0 <= 1'b0;
      stage1 <= 1'b0;
      for (int g = 0; g < 8; g++) begin
        group_types[g] <= IDLE;
      end
      word_ready <= 1'b0;
      keep <= 1'b0;
      ds3 <= 1'b0;
      present <= 1'b0;
      pjust <= 1'b0;
      njust <= 1'b0;
      tag <= '0;
      data <= '0;
      pointer <= '0;
      events <= '0;
      wptr_write <= 1'b1;
      wptr_write_addr <= '0;
      wptr_write_data <= '0;
      store_pending <= 1'b0;
      store_hold <= 1'b0;
      store_addr <= '0;
      store_bank <= '0;
      lane_mask <= 2'b11;
      store_data <= '0;
    end else if (!init_done) begin
      store_addr <= sweep_next;
      wptr_write_addr <= sweep_next[7:0];
      wptr_write <= !store_addr[8] && !sweep_next[8];
      if (store_addr == 9'd511) begin
        init_done <= 1'b1;
        word_ready <= 1'b1;
      end
    end else begin
      stage0 <= accept;
      stage1 <= stage0;
      word_ready <= !accept && !stage0 && !stage1;

      // C0
      if (accept) begin
        for (int g = 0; g < 8; g++) begin
          group_types[g] <= slot_types[{g[2:0], word[11:8]}];
        end
        present <= word[18];
        pjust <= word[16];
        njust <= word[15];
        tag <= word[14:8];
        data <= word[7:0];
      end

      // C1
      if (stage0) begin
        keep <= !drop;
        ds3 <= word_type == DS3;
        pointer <= wptr_read_data[9:0];
        events <= wptr_read_data[15:10];
      end

      // C2
      wptr_write <= stage1 && keep;
      if (stage1) begin
        wptr_write_addr <= {1'b0, tag};
        wptr_write_data <= {events_next, pointer_next};
      end

      if (stage1) begin
        store_pending <= keep && present;
      end else if (!store_hold) begin
        store_pending <= 1'b0;
      end
      store_hold <= stage1 && keep && present && store_meets;

      if (stage1 && keep && present) begin
        store_addr <= {word_slot, pointer[4:3]};
        store_bank <= pointer[2:1];
        lane_mask <= {pointer[0], !pointer[0]};
        store_data <= data;
      end

      // One cycle of hold is enough, as consecutive visits serve different
      // tributaries and slots.
      assert (!(store_hold && store_meets))
        else $error("store write of tributary %0d would be held twice", tag);
      assert (!(wptr_read && wptr_write))
        else $error("wptr_ram port A read and write in one cycle");
    end
  end

endmodule
