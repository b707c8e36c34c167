// Input port: demapper bus registers and FIFO on the line side; pop, packet
// decoder and slot configuration table on the core side. The line side takes
// beats only after the core has reported ready, and a line reset seen in the
// core stops the pop and discards the FIFO and any packet being collected.
module in_port #(
  parameter int SLOTS = 128
) (
  input  logic                line_clk,
  input  logic                line_rst_n,
  input  logic                dmp_valid,
  input  logic [7:0]          dmp_data,
  input  logic [6:0]          dmp_tag,
  input  logic                dmp_pjust,
  input  logic                dmp_njust,
  input  logic                dmp_cfg,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                line_active,
  input  logic                scan_en,
  input  logic                init_busy,
  input  logic                core_ready,
  output logic                word_valid,
  output logic [18:0]         word,
  input  logic                word_ready,
  output logic [SLOTS*14-1:0] slot_config,
  output logic                seed_set,
  output logic [6:0]          seed_set_entry,
  output logic                seed_request,
  output logic [6:0]          seed_entry,
  output logic [1:0]          seed_type,
  input  logic                seed_ack,
  output logic                status_request,
  output logic [6:0]          status_slot,
  input  logic                status_busy,
  output logic                config_error,
  output logic                fifo_overflow
);

  // Ready into the line domain
  logic ready_line;

  sync_2ff u_ready_sync (
    .clk   (line_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_line)
  );

  // Line side
  logic        push;
  logic [18:0] push_word;
  logic        full;
  logic        overflow_line;

  line_input u_line_input (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .ready      (ready_line),
    .dmp_valid  (dmp_valid),
    .dmp_data   (dmp_data),
    .dmp_tag    (dmp_tag),
    .dmp_pjust  (dmp_pjust),
    .dmp_njust  (dmp_njust),
    .dmp_cfg    (dmp_cfg),
    .full       (full),
    .push       (push),
    .push_word  (push_word),
    .overflow   (overflow_line)
  );

  // FIFO
  logic        flush;
  logic        pop;
  logic        empty;
  logic [18:0] read_word;

  assign flush = !line_active;

  async_fifo u_fifo (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_word  (push_word),
    .full       (full),
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .pop        (pop),
    .empty      (empty),
    .read_word  (read_word)
  );

  // Overflow alarm into the core domain
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_line),
    .q     (fifo_overflow)
  );

  // Pop
  logic cfg_valid;
  logic cfg_ready;

  fifo_pop u_pop (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .empty      (empty),
    .read_word  (read_word),
    .pop        (pop),
    .word_valid (word_valid),
    .word       (word),
    .word_ready (word_ready),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready)
  );

  // The line side takes nothing before ready, so nothing is popped while
  // the core initializes its memories.
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && init_busy))
    else $error("FIFO popped during initialization");

  // Decoder
  logic        table_write;
  logic        table_group;
  logic [6:0]  command_slot;
  logic [13:0] table_data;

  packet_decoder #(
    .SLOTS (SLOTS)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .cfg_valid      (cfg_valid),
    .cfg_byte       (word[7:0]),
    .cfg_tag        (word[14:8]),
    .cfg_ready      (cfg_ready),
    .slot_config    (slot_config),
    .table_write    (table_write),
    .table_group    (table_group),
    .command_slot   (command_slot),
    .table_data     (table_data),
    .seed_set       (seed_set),
    .seed_request   (seed_request),
    .seed_ack       (seed_ack),
    .status_request (status_request),
    .status_busy    (status_busy),
    .config_error   (config_error)
  );

  assign seed_set_entry = command_slot;
  assign seed_entry = command_slot;
  assign seed_type = table_data[13:12];
  assign status_slot = command_slot;

  // Configuration table
  config_table #(
    .SLOTS (SLOTS)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (table_write),
    .write_group (table_group),
    .write_slot  (command_slot),
    .write_data  (table_data),
    .slot_config (slot_config)
  );

endmodule
