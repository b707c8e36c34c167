// Write-pointer table: RM_IHPSG13_2P_256x16_c2_bm_bist, port A read and write, port B reads
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        read_a,
  input  logic        write_a,
  input  logic [7:0]  addr_a,
  input  logic [15:0] wdata_a,
  output logic [15:0] rdata_a,
  input  logic        read_b,
  input  logic [7:0]  addr_b,
  output logic [15:0] rdata_b
);

  RM_IHPSG13_2P_256x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_a | write_a),
    .A_WEN       (write_a),
    .A_REN       (read_a),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_a),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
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
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
