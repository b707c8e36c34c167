// Scan flush of every chain on a gate-level netlist
`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SEGMENT = longest_chain() + 16;
  localparam int CYCLES = 6 * SEGMENT;

  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic       liu_valid;
  logic       liu_status;
  logic [6:0] liu_slot;
  logic [1:0] liu_count;
  logic [2:0] liu_bits;

  dsync dut (
    .clk_line   (1'b0),
    .rst_line_n (1'b1),
    .dmp_valid  (1'b0),
    .dmp_data   (8'd0),
    .dmp_tag    (7'd0),
    .dmp_pjust  (1'b0),
    .dmp_njust  (1'b0),
    .dmp_cfg    (1'b0),
    .clk_core   (1'b0),
    .rst_core_n (1'b1),
    .liu_valid  (liu_valid),
    .liu_status (liu_status),
    .liu_slot   (liu_slot),
    .liu_count  (liu_count),
    .liu_bits   (liu_bits),
    .clk_scan   (clk_scan),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD_NS / 2) clk_scan = ~clk_scan;

  // Stimulus per chain and cycle. Segments 0 and 1 flush the random start
  // state with zeros and then walk a one through, segment 2 walks a zero
  // through ones, and segments 3 and 4 alternate in single and double bits.
  // Markers and phases differ between chains, so that two chains shorted
  // together or swapped do not match.
  function automatic bit stimulus(int chain, int cycle);
    int segment = cycle / SEGMENT;
    int offset = cycle % SEGMENT;
    case (segment)
      0: return 1'b0;
      1: return offset == 5 + 3 * chain;
      2: return offset != 5 + 3 * chain;
      3: return ((offset + chain) % 2) == 1;
      4: return (((offset + chain) / 2) % 2) == 1;
      default: return 1'b0;
    endcase
  endfunction

  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int walking_one_seen [CHAINS];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      walking_one_seen[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);

      // Sample what the last rising edge shifted out, then drive the next bit.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        bit expected;
        length = CHAIN_LENGTH[chain];
        if (cycle >= SEGMENT && scan_out[chain] === 1'b1 && walking_one_seen[chain] < 0) begin
          walking_one_seen[chain] = cycle - (SEGMENT + 5 + 3 * chain);
        end
        if (cycle >= length) begin
          expected = sent[chain][cycle - length] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit sent at cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length);
            end
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = stimulus(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one out after %0d cycles, %0d mismatches",
               chain, CHAIN_LENGTH[chain], walking_one_seen[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || walking_one_seen[chain] != CHAIN_LENGTH[chain]) failures++;
    end
    $display("%0d scan flops, %0d cycles shifted", SCAN_FLOPS, CYCLES);

    if (failures != 0) begin
      $display("SCAN FLUSH FAIL: %0d chains", failures);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

  initial begin
    #(SCAN_PERIOD_NS * (CYCLES + 100));
    $display("SCAN FLUSH FAIL: watchdog");
    $fatal(1);
  end

endmodule
