// Input FIFO from clk_line to clk_core: 16 words of 19 bits in flip-flops.
// The write side runs on the line clock with the synchronous line reset, the
// read side on the core clock with the core reset and a synchronous flush.
// Both pointers are 5-bit Gray counts that cross through two flops per bit.
// A word is read only after the write pointer that covers it has crossed, so
// the storage itself needs neither a reset nor a synchronizer.
module async_fifo (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [18:0] push_word,
  output logic        full,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        pop,
  output logic        empty,
  output logic [18:0] read_word
);

  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_line;
  logic [18:0] storage [16];

  // Write pointer
  logic       write;
  logic [4:0] write_binary_next;

  assign full = write_gray == {~read_gray_line[4:3], read_gray_line[2:0]};
  assign write = line_rst_n && push && !full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage, one clock gate per word
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        gated_clk;
    logic [18:0] value;

    clock_gate u_gate (
      .clk       (line_clk),
      .enable    (write && write_binary[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_word;
    end

    assign storage[i] = value;
  end

  // Pointer crossings
  for (genvar i = 0; i < 5; i++) begin : g_sync
    sync_2ff u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    sync_2ff u_read_sync (
      .clk   (line_clk),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_line[i])
    );
  end

  // Read pointer
  logic [4:0] read_binary_next;

  assign empty = read_gray == write_gray_core;
  assign read_binary_next = read_binary + 5'd1;
  assign read_word = storage[read_binary[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
