// Scan shift through every chain of a level's netlist
`timescale 1ns / 10ps

module ede_scan_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  logic clock = 1'b0;
  logic late_clock = 1'b0;

  always #(HALF_PERIOD_NS) clock = ~clock;

  always @(clock) late_clock <= #(HALF_PERIOD_NS / 2) clock;

  // Instance, chain table and flop outputs of the level
  `include "scan_dut.svh"

  // Patterns
  // Each chain gets a walking one and a walking zero, entering one cycle
  // later per chain so that two chains never carry the same bits, and then
  // pseudo-random bits from a seed of its own.
  localparam int WALK_CYCLES = MAX_LENGTH + CHAINS;
  localparam int RANDOM_START = 2 * WALK_CYCLES;
  localparam int CYCLES = RANDOM_START + 2 * MAX_LENGTH;

  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK_CYCLES) begin
          pattern[chain][cycle] = cycle == chain;
        end else if (cycle < RANDOM_START) begin
          pattern[chain][cycle] = cycle != WALK_CYCLES + chain;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][cycle] = lfsr[0];
        end
      end
    end
  end

  // Shift and check
  // Inputs change on the falling edge. Before rising edge c the chain has
  // shifted c times, so scan_out carries the bit sent c - LENGTH cycles ago,
  // and flop i holds the bit sent c - 1 - i cycles ago, each with its own
  // inversion. The flops are checked once the random bits fill every chain.
  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int bits_checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      flop_errors[chain] = 0;
      bits_checked[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ OUTPUT_PARITY[chain];
          bits_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
            output_errors[chain]++;
          end
        end
        if (cycle >= RANDOM_START + MAX_LENGTH) begin
          for (int index = 0; index < LENGTH[chain]; index++) begin
            int flop;
            logic expected;
            flop = FIRST_FLOP[chain] + index;
            expected = ~(pattern[chain][cycle - 1 - index] ^ FLOP_PARITY[flop]);
            if (flop_output[flop] !== expected) begin
              flop_errors[chain]++;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0 && flop_errors[chain] == 0) begin
        $display("chain %0d: length %0d, parity %0d, %0d bits out, ok",
                 chain, LENGTH[chain], OUTPUT_PARITY[chain], bits_checked[chain]);
      end else if (output_errors[chain] == 0) begin
        failed++;
        $display("chain %0d: length %0d, parity %0d, %0d bits out, %0d flop states wrong, FAIL",
                 chain, LENGTH[chain], OUTPUT_PARITY[chain], bits_checked[chain], flop_errors[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, parity %0d, %0d bits out, %0d wrong from cycle %0d, %0d flop states wrong, FAIL",
                 chain, LENGTH[chain], OUTPUT_PARITY[chain], bits_checked[chain], output_errors[chain],
                 first_error[chain], flop_errors[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
