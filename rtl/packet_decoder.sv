// Configuration packet decoder. Bytes are framed by the index in tag bits 1:0,
// and a packet of indices 0 to 3 is judged when its check byte arrives. The
// slot's type and group, the command and whether its rules allow it are
// worked out and registered as bytes 1 and 2 arrive, so the judgement of the
// check byte itself is short. A packet that passes becomes one registered command at the next
// edge: a table write, a seed request or a status request. A packet that
// fails, or that an unexpected index ends, gives a configuration error pulse.
module packet_decoder #(
  parameter int SLOTS = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                cfg_valid,
  input  logic [7:0]          cfg_byte,
  input  logic [6:0]          cfg_tag,
  output logic                cfg_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*14-1:0] slot_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                table_write,
  output logic                table_group,
  output logic [6:0]          command_slot,
  output logic [13:0]         table_data,
  output logic                seed_set,
  output logic                seed_request,
  input  logic                seed_ack,
  output logic                status_request,
  input  logic                status_busy,
  output logic                config_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DS3 = 2'd3;

  localparam logic [1:0] SET_TYPE = 2'd0;
  localparam logic [1:0] SET_GAINS = 2'd1;
  localparam logic [1:0] STATUS = 2'd2;

  logic [1:0] expected;
  logic [7:0] header;
  logic [7:0] slot_byte;
  logic [7:0] gains;
  logic [7:0] check;
  logic       tag_fault;

  // A seed holds the next byte until the loop filter has written it.
  assign cfg_ready = !seed_request;

  logic       take;
  logic [1:0] index;
  logic       high_tag;
  logic       collecting;

  assign take = cfg_valid && cfg_ready;
  assign index = cfg_tag[1:0];
  assign high_tag = cfg_tag[6:2] != 5'd0;
  assign collecting = expected != 2'd0;

  // Type of the addressed slot, among each 16 slots at byte 1 and among the
  // groups at byte 2. Only the decoder's own commands write the table, so
  // it cannot change within a packet.
  localparam int GROUPS = 8;

  logic [1:0] slot_types [GROUPS*16];
  logic [1:0] group_types [GROUPS];
  logic [1:0] current;

  for (genvar s = 0; s < GROUPS * 16; s++) begin : g_type
    if (s < SLOTS) begin : g_used
      assign slot_types[s] = slot_config[s*14+12 +: 2];
    end else begin : g_unused
      assign slot_types[s] = IDLE;
    end
  end

  // Slot number checks, also registered at byte 1
  logic [1:0] group;
  logic       slot_good;
  logic       low_slot;

  // Packet fields
  logic [1:0] opcode;
  logic [1:0] new_type;
  logic [6:0] slot;

  assign opcode = header[7:6];
  assign new_type = header[5:4];
  assign slot = slot_byte[6:0];
  assign current = group_types[slot_byte[6:4]];

  // Command and its rules, registered at byte 2
  logic       rules_good;
  logic       write_group;
  logic [6:0] target;
  logic [1:0] write_type;
  logic       rules_next;
  logic       group_next;
  logic [1:0] type_next;

  always_comb begin
    rules_next = 1'b0;
    group_next = 1'b0;
    type_next = new_type;
    case (opcode)
      SET_TYPE: begin
        if (new_type == DS3) begin
          rules_next = low_slot;
          group_next = 1'b1;
        end else if (new_type == IDLE) begin
          rules_next = 1'b1;
          group_next = current == DS3;
        end else begin
          rules_next = current != DS3;
        end
      end
      SET_GAINS: begin
        rules_next = current != IDLE && (current != DS3 || low_slot);
        group_next = current == DS3;
        type_next = current;
      end
      STATUS: begin
        rules_next = 1'b1;
      end
      default: begin
        rules_next = 1'b0;
      end
    endcase
    rules_next = rules_next && slot_good && !slot_byte[7];
  end

  // Judgement at the check byte
  logic allowed;

  assign allowed = rules_good && check == cfg_byte && !tag_fault && !high_tag && !(opcode == STATUS && status_busy);

  // Framing and commands
  logic complete;

  assign complete = take && index == 2'd3 && expected == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 2'd0;
      header <= '0;
      slot_byte <= '0;
      gains <= '0;
      tag_fault <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        group_types[g] <= IDLE;
      end
      group <= 2'd0;
      slot_good <= 1'b0;
      low_slot <= 1'b0;
      rules_good <= 1'b0;
      write_group <= 1'b0;
      target <= 7'd0;
      write_type <= IDLE;
      check <= 8'd0;
      table_write <= 1'b0;
      table_group <= 1'b0;
      command_slot <= '0;
      table_data <= '0;
      seed_set <= 1'b0;
      seed_request <= 1'b0;
      status_request <= 1'b0;
      config_error <= 1'b0;
    end else begin
      table_write <= 1'b0;
      seed_set <= 1'b0;
      status_request <= 1'b0;
      config_error <= 1'b0;

      if (seed_ack) begin
        seed_request <= 1'b0;
      end

      if (flush) begin
        expected <= 2'd0;
      end else if (take) begin
        if (index == 2'd0) begin
          header <= cfg_byte;
          tag_fault <= high_tag;
          expected <= 2'd1;
          config_error <= collecting;
        end else if (index == expected) begin
          tag_fault <= tag_fault || high_tag;
          expected <= expected + 2'd1;
          if (index == 2'd1) begin
            slot_byte <= cfg_byte;
            for (int g = 0; g < GROUPS; g++) begin
              group_types[g] <= slot_types[{g[2:0], cfg_byte[3:0]}];
            end
            group <= 2'(cfg_byte[6:0] % 7'd3);
            slot_good <= 32'(cfg_byte[6:0]) < SLOTS;
            low_slot <= cfg_byte[6:0] < 7'd3;
          end
          if (index == 2'd2) begin
            gains <= cfg_byte;
            rules_good <= rules_next;
            write_group <= group_next;
            target <= group_next ? {5'd0, group} : slot;
            write_type <= type_next;
            check <= header ^ slot_byte ^ cfg_byte ^ 8'ha5;
          end
        end else begin
          expected <= 2'd0;
          config_error <= collecting;
        end
      end

      if (complete && !flush) begin
        config_error <= !allowed;
        command_slot <= target;
        table_group <= write_group;
        table_data <= {write_type, gains, header[3:0]};
        table_write <= allowed && (opcode == SET_TYPE || opcode == SET_GAINS);
        seed_set <= allowed && opcode == SET_TYPE && new_type != IDLE;
        seed_request <= allowed && opcode == SET_TYPE && new_type != IDLE;
        status_request <= allowed && opcode == STATUS;
      end

      assert (!(seed_ack && !seed_request))
        else $error("seed acknowledge without a request");
    end
  end

endmodule
