`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_setup.svh"

  localparam real PERIOD = 10.0;  // 100 MHz shift on every clock port
  localparam logic [3:0] PREAMBLE = 4'b1100;  // 0011 in time order

  logic              test_clock = 1'b0;
  logic              test_reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;

  logic [BITS-1:0]   sent [CHAINS];
  logic [BITS-1:0]   seen [CHAINS];
  logic [30:0]       state [CHAINS];

  `include "scan_shift_dut.svh"

  always #(PERIOD / 2) test_clock = ~test_clock;

  // PATTERNS
  // Each chain gets its own seed, so that crossed or merged chains do not match.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h2545_f491 ^ 31'(chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < BITS; cycle++) begin
        if (cycle < 4) begin
          sent[chain][cycle] = PREAMBLE[cycle];
        end else begin
          sent[chain][cycle] = state[chain][30] ^ state[chain][27];
          state[chain] = {state[chain][29:0], sent[chain][cycle]};
        end
      end
    end
  end

  // SHIFT
  // The resets are held for RESET_CYCLES with the clocks running and then released.
  // scan_in changes at 0.2 of a period after each rising edge and scan_out is read at 0.3.
  initial begin
    repeat (RESET_CYCLES) @(posedge test_clock);
    #(PERIOD * 0.2) test_reset_n = 1'b1;
    for (int cycle = 0; cycle < BITS; cycle++) begin
      @(posedge test_clock);
      #(PERIOD * 0.2);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in_bits[chain] = sent[chain][cycle];
      #(PERIOD * 0.1);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out_bits[chain];
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT CHAIN %0d SENT %b", chain, sent[chain]);
      $display("SCAN_SHIFT CHAIN %0d SEEN %b", chain, seen[chain]);
    end
    $display("SCAN_SHIFT DONE %0d chains, %0d cycles", CHAINS, BITS);
    $finish;
  end

endmodule
