// Miter for mutant 92 of the loop filter: the design and the mutant, with
// their datapaths cut (scripts/mutant92_cut.py), each behind its own copy
// of the decoder's side of the seed handshake, must agree at every cycle
// on their control state, their seed requests, what a read of loop_ram or
// nco_freq returns, and one symbolic bit of each memory. Assumed: jobs at
// least nine cycles apart, as the calendar's sweep makes them, and no slip,
// overflow or frequency on the visit bus, which the seed logic does not
// read.
module seed_miter_cut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [8:0]  init_addr,
  input  logic        command,
  input  logic        new_seed,
  input  logic [6:0]  command_entry,
  input  logic [1:0]  command_type,
  input  logic        visit_valid,
  input  logic [6:0]  visit_slot,
  input  logic [6:0]  visit_entry,
  input  logic [1:0]  visit_type,
  input  logic        visit_running,
  input  logic [12:0] visit_fill,
  input  logic [5:0]  visit_events,
  input  logic [11:0] visit_gains,
  input  logic [63:0] loop_read_data,
  input  logic [45:0] cut_result,
  input  logic [19:0] cut_freq
);

  // decoder side of the seed handshake, one per copy
  logic       seed_request0, seed_request1;
  logic       seed_ack0, seed_ack1;
  logic [6:0] seed_entry;
  logic [1:0] seed_type;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_request0 <= 1'b0;
      seed_request1 <= 1'b0;
      seed_entry <= 7'd0;
      seed_type <= 2'd0;
    end else begin
      if (seed_ack0) seed_request0 <= 1'b0;
      if (seed_ack1) seed_request1 <= 1'b0;
      if (command && !seed_request0) seed_request0 <= new_seed;
      if (command && !seed_request1) seed_request1 <= new_seed;
      if (command && !seed_request0) begin
        seed_entry <= command_entry;
        seed_type <= command_type;
      end
    end
  end

  logic        loop_read0, loop_read1, loop_write0, loop_write1, freq_write0, freq_write1;
  logic [7:0]  loop_addr0, loop_addr1, freq_write_addr0, freq_write_addr1;
  logic [63:0] loop_write_data0, loop_write_data1;
  logic [31:0] freq_write_data0, freq_write_data1;
  logic [49:0] probe0, probe1;

  loop_filter_cut u_design (
    .clk (clk), .rst_n (rst_n), .init_busy (init_busy), .init_addr (init_addr),
    .seed_request (seed_request0), .seed_entry (seed_entry), .seed_type (seed_type), .seed_ack (seed_ack0),
    .visit_valid (visit_valid), .visit_slot (visit_slot), .visit_entry (visit_entry), .visit_type (visit_type),
    .visit_running (visit_running), .visit_fill (visit_fill), .visit_slip (1'b0), .visit_overflow (1'b0),
    .visit_freq (20'd0), .visit_events (visit_events), .visit_gains (visit_gains),
    .loop_read (loop_read0), .loop_write (loop_write0), .loop_addr (loop_addr0),
    .loop_write_data (loop_write_data0), .loop_read_data (loop_read_data), .cut_result (cut_result), .cut_freq (cut_freq), .probe (probe0),
    .freq_write (freq_write0), .freq_write_addr (freq_write_addr0), .freq_write_data (freq_write_data0)
  );

  loop_filter_cut_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .init_busy (init_busy), .init_addr (init_addr),
    .seed_request (seed_request1), .seed_entry (seed_entry), .seed_type (seed_type), .seed_ack (seed_ack1),
    .visit_valid (visit_valid), .visit_slot (visit_slot), .visit_entry (visit_entry), .visit_type (visit_type),
    .visit_running (visit_running), .visit_fill (visit_fill), .visit_slip (1'b0), .visit_overflow (1'b0),
    .visit_freq (20'd0), .visit_events (visit_events), .visit_gains (visit_gains),
    .loop_read (loop_read1), .loop_write (loop_write1), .loop_addr (loop_addr1),
    .loop_write_data (loop_write_data1), .loop_read_data (loop_read_data), .cut_result (cut_result), .cut_freq (cut_freq), .probe (probe1),
    .freq_write (freq_write1), .freq_write_addr (freq_write_addr1), .freq_write_data (freq_write_data1)
  );

  // one symbolic bit of loop_ram and of nco_freq per copy, never reset
  (* anyconst *) logic [7:0] watched;
  (* anyconst *) logic [5:0] loop_bit;
  (* anyconst *) logic [4:0] freq_bit;
  (* anyconst *) logic       loop_start;
  (* anyconst *) logic       freq_start;

  logic first = 1'b1;
  logic loop_word0, loop_word1;
  logic freq_word0, freq_word1;

  always @* assume (freq_bit < 5'd20);

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      loop_word0 <= loop_start;
      loop_word1 <= loop_start;
      freq_word0 <= freq_start;
      freq_word1 <= freq_start;
    end
    if (loop_write0 && loop_addr0 == watched) loop_word0 <= loop_write_data0[loop_bit];
    if (loop_write1 && loop_addr1 == watched) loop_word1 <= loop_write_data1[loop_bit];
    if (freq_write0 && freq_write_addr0 == watched) freq_word0 <= freq_write_data0[freq_bit];
    if (freq_write1 && freq_write_addr1 == watched) freq_word1 <= freq_write_data1[freq_bit];
  end

  // what a read of the watched bit returns: 1P write-through, and the
  // 2P old word behind the calendar's bypass
  logic loop_seen0, loop_seen1;
  logic freq_seen0, freq_seen1;

  assign loop_seen0 = loop_write0 ? loop_write_data0[loop_bit] : loop_word0;
  assign loop_seen1 = loop_write1 ? loop_write_data1[loop_bit] : loop_word1;
  assign freq_seen0 = (freq_write0 && freq_write_addr0 == watched) ? freq_write_data0[freq_bit] : freq_word0;
  assign freq_seen1 = (freq_write1 && freq_write_addr1 == watched) ? freq_write_data1[freq_bit] : freq_word1;

  // jobs at least nine cycles apart, as the sweep's stride makes them
  logic [3:0] since_visit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_visit <= 4'd15;
    end else if (visit_valid) begin
      since_visit <= 4'd0;
    end else if (since_visit != 4'd15) begin
      since_visit <= since_visit + 4'd1;
    end
  end

  always @* begin
    assume (!visit_valid || since_visit >= 4'd8);
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (probe0 == probe1);
      assert (seed_request0 == seed_request1);
      assert (loop_word0 == loop_word1);
      assert (freq_word0 == freq_word1);
      assert (loop_read0 == loop_read1);
      if (loop_read0) begin
        assert (loop_addr0 == loop_addr1);
        if (loop_addr0 == watched) assert (loop_seen0 == loop_seen1);
      end
      assert (freq_seen0 == freq_seen1);
    end
  end

endmodule
