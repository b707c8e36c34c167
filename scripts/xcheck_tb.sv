// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.70;
  localparam real LINE_PERIOD_NS = 51.44;
  localparam real RESET_NS = 400.0;
  localparam real INIT_US = 5.0;
  localparam int  TRIBUTARY_SLOT = 5;

  logic       clk_core = 1'b0;
  logic       clk_line = 1'b0;
  logic       rst_core_n;
  logic       rst_line_n;
  logic       dmp_valid = 1'b0;
  logic [7:0] dmp_data = 8'd0;
  logic [6:0] dmp_tag = 7'd0;
  logic       dmp_pjust = 1'b0;
  logic       dmp_njust = 1'b0;
  logic       dmp_cfg = 1'b0;
  logic       liu_valid;
  logic       liu_status;
  logic [6:0] liu_slot;
  logic [1:0] liu_count;
  logic [2:0] liu_bits;
  logic [7:0] scan_out;

  dsync dut (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .dmp_valid  (dmp_valid),
    .dmp_data   (dmp_data),
    .dmp_tag    (dmp_tag),
    .dmp_pjust  (dmp_pjust),
    .dmp_njust  (dmp_njust),
    .dmp_cfg    (dmp_cfg),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .liu_valid  (liu_valid),
    .liu_status (liu_status),
    .liu_slot   (liu_slot),
    .liu_count  (liu_count),
    .liu_bits   (liu_bits),
    .clk_scan   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(LINE_PERIOD_NS / 2) clk_line = ~clk_line;

  // Checker
  bit checking = 1'b0;
  int unknowns = 0;
  int checked_cycles = 0;
  int data_beats = 0;
  int status_beats = 0;
  string phase = "start";

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      // A reduction over the bits is unknown when any bit is X or Z.
      if ((^{liu_valid, liu_status, liu_count, scan_out}) === 1'bx) begin
        if (unknowns < 10) begin
          $display("%t (%s): liu_valid %b liu_status %b liu_count %b scan_out %b",
                   $realtime, phase, liu_valid, liu_status, liu_count, scan_out);
        end
        unknowns++;
      end else if (liu_valid && liu_status) begin
        status_beats++;
      end else if (liu_valid) begin
        data_beats++;
      end
    end
  end

  // Demapper bus, driven 5 ns after the line edge
  task automatic beat(bit valid, bit cfg, bit pjust, bit njust, logic [6:0] tag, logic [7:0] data);
    @(posedge clk_line);
    #5;
    dmp_valid = valid;
    dmp_cfg = cfg;
    dmp_pjust = pjust;
    dmp_njust = njust;
    dmp_tag = tag;
    dmp_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 1'b0, 1'b0, 7'd0, 8'd0);
  endtask

  task automatic packet(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 7'd0, byte0);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 7'd1, byte1);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 7'd2, byte2);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 7'd3, byte0 ^ byte1 ^ byte2 ^ 8'hA5);
  endtask

  // One T1 filled past half its store, so that it starts sending, then a
  // justification of each sign and a status report
  task automatic traffic();
    packet({2'd0, 2'd1, 4'd4}, 8'(TRIBUTARY_SLOT), {4'd8, 4'd12});
    idle(20);
    for (int i = 0; i < 20; i++) begin
      beat(1'b1, 1'b0, 1'b0, 1'b0, 7'(TRIBUTARY_SLOT), 8'(8'h5A + 37 * i));
    end
    beat(1'b0, 1'b0, 1'b1, 1'b0, 7'(TRIBUTARY_SLOT), 8'd0);
    beat(1'b1, 1'b0, 1'b0, 1'b1, 7'(TRIBUTARY_SLOT), 8'hC3);
    idle(40);
    packet({2'd2, 2'd0, 4'd0}, 8'(TRIBUTARY_SLOT), 8'd0);
    idle(100);
  endtask

  task automatic reset_pulse(bit core, bit line);
    @(posedge clk_line);
    #5;
    if (core) rst_core_n = 1'b0;
    if (line) rst_line_n = 1'b0;
    #(RESET_NS);
    @(posedge clk_line);
    #5;
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
  endtask

  // Both reset pins fall from unknown before the first clock edge, so that
  // no edge can clear a register that lacks its reset (an if on an unknown
  // takes the else branch in Verilog). Then each reset alone. Checking
  // starts once both have been low for more than the minimum reset length,
  // and never stops.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    phase = "both resets";
    #1;
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        @(posedge clk_line);
        #5;
        rst_core_n = 1'b1;
        rst_line_n = 1'b1;
      end
      begin
        #(RESET_NS - 150.0);
        $display("checking from %t", $realtime);
        checking = 1'b1;
      end
    join
    phase = "initialization";
    #(INIT_US * 1000.0);
    phase = "traffic";
    traffic();
    phase = "line reset";
    reset_pulse(1'b0, 1'b1);
    idle(10);
    phase = "traffic after line reset";
    traffic();
    phase = "core reset";
    reset_pulse(1'b1, 1'b0);
    phase = "initialization";
    #(INIT_US * 1000.0);
    phase = "traffic after core reset";
    traffic();

    $display("%0d core cycles checked, %0d data beats, %0d status beats, %0d unknown",
             checked_cycles, data_beats, status_beats, unknowns);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: a control output was unknown in %0d cycles", unknowns);
      $fatal(1);
    end
    if (data_beats == 0 || status_beats == 0) begin
      $display("XCHECK FAIL: no data or no status beat, so the outputs were not exercised");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #100_000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
