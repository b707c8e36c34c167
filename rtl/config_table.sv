// Slot configuration table, one clock gate per slot
module config_table #(
  parameter int SLOTS = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic                write_group,
  input  logic [6:0]          write_slot,
  input  logic [13:0]         write_data,
  output logic [SLOTS*14-1:0] slot_config
);

  // A group write covers the 28 slots k + 3j of DS3 k, with k in write_slot.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [1:0] GROUP = 2'(s % 3);
    localparam bit IN_DS3 = s < 84;

    logic        enable;
    logic        gated_clk;

    if (IN_DS3) begin : g_ds3
      assign enable = write && (write_group ? write_slot[1:0] == GROUP : write_slot == 7'(s));
    end else begin : g_single
      assign enable = write && !write_group && write_slot == 7'(s);
    end

    // The gate is open while the core is in reset. A simulator that acts on
    // an asynchronous reset only at its falling edge then still clears the
    // slot from any start state, because the register sees clock edges.
    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [13:0] value;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign slot_config[s*14 +: 14] = value;
  end

endmodule
