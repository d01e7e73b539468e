`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // the walking one takes one bit a chain, the PRBS follows it
  localparam int PRBS_BITS = 64;
  localparam int PATTERN_BITS = CHAINS + PRBS_BITS;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #5 scan_clock = ~scan_clock;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  // PRBS15, seeded by the chain number
  logic stimulus [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [14:0] lfsr = 15'(chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < CHAINS) begin
          stimulus[chain][cycle] = (cycle == chain);
        end else begin
          stimulus[chain][cycle] = lfsr[14];
          lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
        end
      end
    end
  end

  int checked [CHAINS];
  int errors [CHAINS];

  // Bit k enters at rising edge k, so after edge t the chain's last flop holds bit t - LENGTH + 1.
  initial begin
    automatic int failed = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      @(posedge scan_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - LENGTH[chain] + 1;
        logic expected;
        if (bit_index < 0) begin
          continue;
        end
        expected = stimulus[chain][bit_index] ^ INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: cycle %0d shows %b, bit %0d of the pattern is %b", chain, cycle, scan_out[chain],
                     bit_index, expected);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
