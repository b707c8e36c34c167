// Four-state models of the two kit cells in the RTL, since the kit's models do not compile in Icarus
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
