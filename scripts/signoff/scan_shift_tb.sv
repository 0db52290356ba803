// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHECKED = 64;

  logic        shift_clock = 1'b0;
  logic [63:0] shift_in = '0;
  wire  [63:0] shift_out;

  `include "ports.svh"

  // Shift clock of 100 MHz on every clock port
  always #5 shift_clock = ~shift_clock;

  // Give each chain its own pattern
  function automatic bit pattern(int chain, int cycle);
    int unsigned state = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15 * (cycle + 1);
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  int longest = 0;
  int errors = 0;
  int compared [CHAINS];
  int entered;
  bit expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (chain_length(chain) > longest) ? chain_length(chain) : longest;
    $display("scan_shift: %0d chains, the longest has %0d flops", CHAINS, longest);

    // Present a bit on every negative edge and compare what leaves
    // The bit that enters before rising edge t leaves the scan output
    // before rising edge t + LENGTH, inverted once for every inversion.
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        entered = cycle - chain_length(chain);
        expected = pattern(chain, entered) ^ chain_inverts(chain);
        if (entered >= 0 && entered < CHECKED) begin
          compared[chain]++;
          if (shift_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       shift_out[chain], expected);
          end
        end
        shift_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared", chain, chain_length(chain), compared[chain]);
    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d bits differ", errors);
    $finish;
  end
endmodule
