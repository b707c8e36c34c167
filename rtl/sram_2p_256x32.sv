// NCO state or frequency table: RM_IHPSG13_2P_256x32_c2_bm_bist, port A reads, port B writes
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_a,
  input  logic [7:0]  addr_a,
  output logic [31:0] rdata_a,
  input  logic        write_b,
  input  logic [7:0]  addr_b,
  input  logic [31:0] wdata_b
);

  logic [31:0] unused_dout_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_a),
    .A_WEN       (1'b0),
    .A_REN       (read_a),
    .A_ADDR      (addr_a),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_a),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_b),
    .B_WEN       (write_b),
    .B_REN       (1'b0),
    .B_ADDR      (addr_b),
    .B_DIN       (wdata_b),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout_b),
    .B_BM        (32'hffffffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
