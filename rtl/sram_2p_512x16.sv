// Elastic-store bank: RM_IHPSG13_2P_512x16_c2_bm_bist, port A writes, port B reads
module sram_2p_512x16 (
  input  logic        clk,
  input  logic        write_a,
  input  logic [8:0]  addr_a,
  input  logic [15:0] wdata_a,
  input  logic [15:0] mask_a,
  input  logic        read_b,
  input  logic [8:0]  addr_b,
  output logic [15:0] rdata_b
);

  logic [15:0] unused_dout_a;

  RM_IHPSG13_2P_512x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (write_a),
    .A_WEN       (write_a),
    .A_REN       (1'b0),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_dout_a),
    .A_BM        (mask_a),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (read_b),
    .B_WEN       (1'b0),
    .B_REN       (read_b),
    .B_ADDR      (addr_b),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata_b),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
