// FIFO output register: configuration bytes to the decoder, the rest to the writer
module fifo_pop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        empty,
  input  logic [18:0] read_word,
  output logic        pop,
  output logic        word_valid,
  output logic [18:0] word,
  input  logic        word_ready,
  output logic        cfg_valid,
  input  logic        cfg_ready
);

  logic held;
  logic taken;

  assign word_valid = held && !word[17];
  assign cfg_valid = held && word[17];
  assign taken = (word_valid && word_ready) || (cfg_valid && cfg_ready);
  assign pop = !flush && !empty && (!held || taken);

  // Drop the held word on a line reset, as the FIFO behind it is discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      word <= '0;
    end else if (flush) begin
      held <= 1'b0;
    end else begin
      held <= pop || (held && !taken);
      if (pop) begin
        word <= read_word;
      end
    end
  end

endmodule
