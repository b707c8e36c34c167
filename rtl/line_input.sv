// Demapper bus input registers, FIFO push and the FIFO overflow alarm
module line_input (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        ready,
  input  logic        dmp_valid,
  input  logic [7:0]  dmp_data,
  input  logic [6:0]  dmp_tag,
  input  logic        dmp_pjust,
  input  logic        dmp_njust,
  input  logic        dmp_cfg,
  input  logic        full,
  output logic        push,
  output logic [18:0] push_word,
  output logic        overflow
);

  logic       accepting;
  logic       present;
  logic       cfg;
  logic       pjust;
  logic       njust;
  logic [6:0] tag;
  logic [7:0] data;

  // A beat is accepted at the edge that captures it. Ready passes one more
  // register under the line reset, so that after either reset the first beat
  // is taken at the fourth edge after the synchronizer first samples high.
  // The justification flags of a configuration byte are kept but never read.
  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      accepting <= 1'b0;
      present <= 1'b0;
      cfg <= 1'b0;
      pjust <= 1'b0;
      njust <= 1'b0;
      tag <= '0;
      data <= '0;
      overflow <= 1'b0;
    end else begin
      accepting <= ready;
      present <= accepting && dmp_valid;
      cfg <= accepting && dmp_valid && dmp_cfg;
      pjust <= accepting && dmp_pjust;
      njust <= accepting && dmp_njust;
      tag <= dmp_tag;
      data <= dmp_data;
      if (push && full) begin
        overflow <= 1'b1;
      end
    end
  end

  assign push = present || pjust || njust;
  assign push_word = {present, cfg, pjust, njust, tag, data};

endmodule
