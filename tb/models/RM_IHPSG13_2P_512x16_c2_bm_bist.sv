// Simulation model of the elastic-store SRAM macro, with port collisions made visible
`timescale 1ns/1ps

// The macro has no collision handling, so a word that one port reads while the
// other port writes it at the same edge is undefined in silicon. Here the
// reading port returns that word inverted, which the bench then sees as wrong
// bits instead of the old word that an ideal model would give.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] memory [512];

  // Functional or BIST inputs
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [15:0] a_din;
  logic [15:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [15:0] b_din;
  logic [15:0] b_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Each port stamps its last read and write, so that whichever port runs
  // second at a shared edge finds the meeting. Every variable that the
  // outputs depend on has one writer and changes only in the NBA region.
  realtime a_read_at = -1.0;
  realtime a_write_at = -1.0;
  realtime b_read_at = -1.0;
  realtime b_write_at = -1.0;
  logic [8:0] a_read_addr = '0;
  logic [8:0] a_write_addr = '0;
  logic [8:0] b_read_addr = '0;
  logic [8:0] b_write_addr = '0;
  int a_reads = 0;
  int b_reads = 0;

  logic [15:0] a_word = '0;
  int          a_word_read = 0;
  logic        a_met_early = 1'b0;
  int          a_met_late = -1;
  logic [15:0] b_word = '0;
  int          b_word_read = 0;
  logic        b_met_early = 1'b0;
  int          b_met_late = -1;

  // Port A
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      a_write_at = $realtime;
      a_write_addr = a_addr;
      if (b_read_at == $realtime && b_read_addr == a_addr)
        b_met_late <= b_reads;
    end
    if (a_men && a_ren) begin
      a_reads = a_reads + 1;
      a_read_at = $realtime;
      a_read_addr = a_addr;
      a_word_read <= a_reads;
      a_word <= a_wen ? (memory[a_addr] & ~a_bm) | (a_din & a_bm) : memory[a_addr];
      a_met_early <= b_write_at == $realtime && b_write_addr == a_addr;
    end
  end

  // Port B
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      b_write_at = $realtime;
      b_write_addr = b_addr;
      if (a_read_at == $realtime && a_read_addr == b_addr)
        a_met_late <= a_reads;
    end
    if (b_men && b_ren) begin
      b_reads = b_reads + 1;
      b_read_at = $realtime;
      b_read_addr = b_addr;
      b_word_read <= b_reads;
      b_word <= b_wen ? (memory[b_addr] & ~b_bm) | (b_din & b_bm) : memory[b_addr];
      b_met_early <= a_write_at == $realtime && a_write_addr == b_addr;
    end
  end

  assign A_DOUT = (a_met_early || a_met_late == a_word_read) ? ~a_word : a_word;
  assign B_DOUT = (b_met_early || b_met_late == b_word_read) ? ~b_word : b_word;

endmodule
