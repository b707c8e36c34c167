// Aizawl-DSYNC desynchronizer top: clocks, resets, memories and units
module dsync #(
  parameter int SLOTS = 128
) (
  input  logic       clk_line,
  input  logic       rst_line_n,
  input  logic       dmp_valid,
  input  logic [7:0] dmp_data,
  input  logic [6:0] dmp_tag,
  input  logic       dmp_pjust,
  input  logic       dmp_njust,
  input  logic       dmp_cfg,
  input  logic       clk_core,
  // The line domain samples the core reset pin as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic       liu_valid,
  output logic       liu_status,
  output logic [6:0] liu_slot,
  output logic [1:0] liu_count,
  output logic [2:0] liu_bits,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // Clock roots
  logic core_clk;
  logic line_clk;

  clock_mux u_core_clock_mux (
    .func_clk  (clk_core),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk       (core_clk)
  );

  clock_mux u_line_clock_mux (
    .func_clk  (clk_line),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk       (line_clk)
  );

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // Line reset: synchronous, cleared while either reset pin reads low
  logic line_pin_synced;
  logic core_pin_synced;
  logic line_rst_n;

  sync_2ff u_line_reset_sync (
    .clk   (line_clk),
    .rst_n (1'b1),
    .d     (rst_line_n),
    .q     (line_pin_synced)
  );

  sync_2ff u_line_core_reset_sync (
    .clk   (line_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_pin_synced)
  );

  assign line_rst_n = test_mode ? rst_line_n && rst_core_n : line_pin_synced && core_pin_synced;

  // Line reset as seen by the core
  logic line_active;

  sync_2ff u_core_line_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rst_line_n),
    .q     (line_active)
  );

  // Unit interconnect
  logic                init_busy;
  logic [8:0]          init_addr;
  logic                core_ready;
  logic                word_valid;
  logic [18:0]         word;
  logic                word_ready;
  logic [SLOTS*14-1:0] slot_config;
  logic                seed_set;
  logic [6:0]          seed_set_entry;
  logic                seed_request;
  logic [6:0]          seed_entry;
  logic [1:0]          seed_type;
  logic                seed_ack;
  logic                status_request;
  logic [6:0]          status_slot;
  logic                status_busy;
  logic                config_error;
  logic                fifo_overflow;
  logic                wptr_write;
  logic [7:0]          wptr_write_addr;
  logic [15:0]         wptr_write_data;
  logic [3:0]          es_read_enable;
  logic [35:0]         es_read_addr;
  logic [63:0]         es_read_data;
  logic                store_visit;
  logic [6:0]          store_entry;
  logic [6:0]          store_slot;
  logic [3:0]          es_write_enable;
  logic [35:0]         es_write_addr;
  logic [15:0]         es_write_data;
  logic [15:0]         es_write_mask;
  logic                freq_write;
  logic [7:0]          freq_write_addr;
  logic [31:0]         freq_write_data;
  logic                visit_valid;
  logic [6:0]          visit_slot;
  logic [6:0]          visit_entry;
  logic [1:0]          visit_type;
  logic                visit_running;
  logic [12:0]         visit_fill;
  logic                visit_slip;
  logic                visit_overflow;
  logic [19:0]         visit_freq;
  logic [5:0]          visit_events;
  logic [11:0]         visit_gains;
  logic                status_valid;
  logic [6:0]          status_payload;
  logic [2:0]          status_index;
  logic                status_take;

  // Memory ports
  logic        wptr_read;
  logic [7:0]  wptr_addr;
  logic [15:0] wptr_read_data;
  logic        wptr_cal_read;
  logic [7:0]  wptr_cal_addr;
  logic [15:0] wptr_cal_data;
  logic        state_read;
  logic [7:0]  state_read_addr;
  logic [31:0] state_read_data;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [31:0] state_write_data;
  logic        freq_read;
  logic [7:0]  freq_read_addr;
  logic [31:0] freq_read_data;
  logic        loop_read;
  logic        loop_write;
  logic [7:0]  loop_addr;
  logic [63:0] loop_write_data;
  logic [63:0] loop_read_data;

  // Elastic store
  sram_2p_512x16 es_bank0 (
    .clk     (core_clk),
    .write_a (es_write_enable[0]),
    .addr_a  (es_write_addr[0 +: 9]),
    .wdata_a (es_write_data),
    .mask_a  (es_write_mask),
    .read_b  (es_read_enable[0]),
    .addr_b  (es_read_addr[0 +: 9]),
    .rdata_b (es_read_data[0 +: 16])
  );

  sram_2p_512x16 es_bank1 (
    .clk     (core_clk),
    .write_a (es_write_enable[1]),
    .addr_a  (es_write_addr[9 +: 9]),
    .wdata_a (es_write_data),
    .mask_a  (es_write_mask),
    .read_b  (es_read_enable[1]),
    .addr_b  (es_read_addr[9 +: 9]),
    .rdata_b (es_read_data[16 +: 16])
  );

  sram_2p_512x16 es_bank2 (
    .clk     (core_clk),
    .write_a (es_write_enable[2]),
    .addr_a  (es_write_addr[18 +: 9]),
    .wdata_a (es_write_data),
    .mask_a  (es_write_mask),
    .read_b  (es_read_enable[2]),
    .addr_b  (es_read_addr[18 +: 9]),
    .rdata_b (es_read_data[32 +: 16])
  );

  sram_2p_512x16 es_bank3 (
    .clk     (core_clk),
    .write_a (es_write_enable[3]),
    .addr_a  (es_write_addr[27 +: 9]),
    .wdata_a (es_write_data),
    .mask_a  (es_write_mask),
    .read_b  (es_read_enable[3]),
    .addr_b  (es_read_addr[27 +: 9]),
    .rdata_b (es_read_data[48 +: 16])
  );

  // Write pointers and event counts
  sram_2p_256x16 wptr_ram (
    .clk     (core_clk),
    .read_a  (wptr_read),
    .write_a (wptr_write),
    .addr_a  (wptr_addr),
    .wdata_a (wptr_write_data),
    .rdata_a (wptr_read_data),
    .read_b  (wptr_cal_read),
    .addr_b  (wptr_cal_addr),
    .rdata_b (wptr_cal_data)
  );

  // NCO state and frequency words
  sram_2p_256x32 nco_state (
    .clk     (core_clk),
    .read_a  (state_read),
    .addr_a  (state_read_addr),
    .rdata_a (state_read_data),
    .write_b (state_write),
    .addr_b  (state_write_addr),
    .wdata_b (state_write_data)
  );

  sram_2p_256x32 nco_freq (
    .clk     (core_clk),
    .read_a  (freq_read),
    .addr_a  (freq_read_addr),
    .rdata_a (freq_read_data),
    .write_b (freq_write),
    .addr_b  (freq_write_addr),
    .wdata_b (freq_write_data)
  );

  // Loop-filter state
  sram_1p_256x64 loop_ram (
    .clk   (core_clk),
    .read  (loop_read),
    .write (loop_write),
    .addr  (loop_addr),
    .wdata (loop_write_data),
    .rdata (loop_read_data)
  );

  // Units
  in_port #(
    .SLOTS (SLOTS)
  ) u_in_port (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .dmp_valid      (dmp_valid),
    .dmp_data       (dmp_data),
    .dmp_tag        (dmp_tag),
    .dmp_pjust      (dmp_pjust),
    .dmp_njust      (dmp_njust),
    .dmp_cfg        (dmp_cfg),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .line_active    (line_active),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .core_ready     (core_ready),
    .word_valid     (word_valid),
    .word           (word),
    .word_ready     (word_ready),
    .slot_config    (slot_config),
    .seed_set       (seed_set),
    .seed_set_entry (seed_set_entry),
    .seed_request   (seed_request),
    .seed_entry     (seed_entry),
    .seed_type      (seed_type),
    .seed_ack       (seed_ack),
    .status_request (status_request),
    .status_slot    (status_slot),
    .status_busy    (status_busy),
    .config_error   (config_error),
    .fifo_overflow  (fifo_overflow)
  );

  es_writer #(
    .SLOTS (SLOTS)
  ) u_es_writer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word            (word),
    .word_ready      (word_ready),
    .slot_config     (slot_config),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .core_ready      (core_ready),
    .wptr_read       (wptr_read),
    .wptr_addr       (wptr_addr),
    .wptr_read_data  (wptr_read_data),
    .wptr_write      (wptr_write),
    .wptr_write_addr (wptr_write_addr),
    .wptr_write_data (wptr_write_data),
    .store_visit     (store_visit),
    .store_entry     (store_entry),
    .store_slot      (store_slot),
    .es_write_enable (es_write_enable),
    .es_write_addr   (es_write_addr),
    .es_write_data   (es_write_data),
    .es_write_mask   (es_write_mask)
  );

  out_calendar #(
    .SLOTS (SLOTS)
  ) u_out_calendar (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .slot_config      (slot_config),
    .seed_set         (seed_set),
    .seed_set_entry   (seed_set_entry),
    .state_read       (state_read),
    .state_read_addr  (state_read_addr),
    .state_read_data  (state_read_data),
    .state_write      (state_write),
    .state_write_addr (state_write_addr),
    .state_write_data (state_write_data),
    .freq_read        (freq_read),
    .freq_read_addr   (freq_read_addr),
    .freq_read_data   (freq_read_data),
    .freq_write       (freq_write),
    .freq_write_addr  (freq_write_addr),
    .freq_write_data  (freq_write_data),
    .wptr_read        (wptr_cal_read),
    .wptr_read_addr   (wptr_cal_addr),
    .wptr_read_data   (wptr_cal_data),
    .wptr_write       (wptr_write),
    .wptr_write_addr  (wptr_write_addr),
    .wptr_write_data  (wptr_write_data),
    .es_read_enable   (es_read_enable),
    .es_read_addr     (es_read_addr),
    .es_read_data     (es_read_data),
    .store_visit      (store_visit),
    .store_entry      (store_entry),
    .store_slot       (store_slot),
    .visit_valid      (visit_valid),
    .visit_slot       (visit_slot),
    .visit_entry      (visit_entry),
    .visit_type       (visit_type),
    .visit_running    (visit_running),
    .visit_fill       (visit_fill),
    .visit_slip       (visit_slip),
    .visit_overflow   (visit_overflow),
    .visit_freq       (visit_freq),
    .visit_events     (visit_events),
    .visit_gains      (visit_gains),
    .status_valid     (status_valid),
    .status_payload   (status_payload),
    .status_index     (status_index),
    .status_take      (status_take),
    .liu_valid        (liu_valid),
    .liu_status       (liu_status),
    .liu_slot         (liu_slot),
    .liu_count        (liu_count),
    .liu_bits         (liu_bits)
  );

  fill_monitor #(
    .SLOTS (SLOTS)
  ) u_fill_monitor (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .slot_config    (slot_config),
    .status_request (status_request),
    .status_slot    (status_slot),
    .status_busy    (status_busy),
    .config_error   (config_error),
    .fifo_overflow  (fifo_overflow),
    .visit_valid    (visit_valid),
    .visit_slot     (visit_slot),
    .visit_entry    (visit_entry),
    .visit_type     (visit_type),
    .visit_running  (visit_running),
    .visit_fill     (visit_fill),
    .visit_slip     (visit_slip),
    .visit_overflow (visit_overflow),
    .visit_freq     (visit_freq),
    .visit_events   (visit_events),
    .status_valid   (status_valid),
    .status_payload (status_payload),
    .status_index   (status_index),
    .status_take    (status_take)
  );

  loop_filter #(
    .SLOTS (SLOTS)
  ) u_loop_filter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .seed_request    (seed_request),
    .seed_entry      (seed_entry),
    .seed_type       (seed_type),
    .seed_ack        (seed_ack),
    .visit_valid     (visit_valid),
    .visit_slot      (visit_slot),
    .visit_entry     (visit_entry),
    .visit_type      (visit_type),
    .visit_running   (visit_running),
    .visit_fill      (visit_fill),
    .visit_slip      (visit_slip),
    .visit_overflow  (visit_overflow),
    .visit_freq      (visit_freq),
    .visit_events    (visit_events),
    .visit_gains     (visit_gains),
    .freq_write      (freq_write),
    .freq_write_addr (freq_write_addr),
    .freq_write_data (freq_write_data),
    .loop_read       (loop_read),
    .loop_write      (loop_write),
    .loop_addr       (loop_addr),
    .loop_write_data (loop_write_data),
    .loop_read_data  (loop_read_data)
  );

  // The banks have no collision handling. The writer holds a store write
  // that could meet the calendar's read, so a meeting here is a design fault.
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(es_write_enable[b] && es_read_enable[b] && es_write_addr[b*9 +: 9] == es_read_addr[b*9 +: 9]))
      else $error("es_bank%0d: write and read of address %0d at one edge", b, es_read_addr[b*9 +: 9]);
  end

endmodule
