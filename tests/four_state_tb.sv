// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;
  import ncs_pkg::*;

  logic                   clk = 1'b0;
  logic                   fe_clk = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   fe_rst_n = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic [31:0]            s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tuser = 1'b0;
  logic                   s_axis_tready;
  logic                   cmd_valid = 1'b0;
  logic [47:0]            cmd_data = '0;
  logic                   cmd_ready;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   res_ready = 1'b1;
  logic [7:0]             ring_in = '0;
  logic [7:0]             ring_out;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Clocks
  always #0.5 clk = ~clk;
  always #2.0345 fe_clk = ~fe_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  ncs_top dut (.*);

  bit armed = 1'b0;
  int errors = 0;
  int checks = 0;

  // Check control outputs on every core clock
  // The check starts once the first reset has been held for 200 ns and stays
  // on through the later single resets. The ports are reduced with XOR,
  // because $isunknown in Icarus 13 flagged known concatenations of them.
  always @(negedge clk) begin
    if (armed) begin
      checks++;
      if ((^{s_axis_tready, cmd_ready, res_valid, ring_out, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("%0t: unknown control output: s_axis_tready=%b cmd_ready=%b res_valid=%b ring_out=%b scan_out=%b",
                   $realtime, s_axis_tready, cmd_ready, res_valid, ring_out, scan_out);
      end
    end
  end

  // Hold one reset low for 100 ns, then run for a while
  task automatic pulse(input int which, input int run_ns);
    string names[3] = '{"rst_n", "fe_rst_n", "cfg_rst_n"};
    $display("%0t: %s asserted alone", $realtime, names[which]);
    case (which)
      0: rst_n = 1'b0;
      1: fe_rst_n = 1'b0;
      default: cfg_rst_n = 1'b0;
    endcase
    #100;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #run_ns;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Leave the resets released from the start in the self-test
    if ($test$plusargs("skip_resets")) begin
      $display("%0t: self-test, no reset is asserted", $realtime);
      rst_n = 1'b1;
      fe_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      $display("%0t: all three resets asserted", $realtime);
    end
    #200;
    armed = 1'b1;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("%0t: all three resets released", $realtime);
    #2000;
    for (int which = 0; which < 3; which++)
      pulse(which, 1000);
    $display("%0t: s_axis_tready=%b cmd_ready=%b res_valid=%b ring_out=%h", $realtime,
             s_axis_tready, cmd_ready, res_valid, ring_out);
    if (errors == 0 && checks > 0) begin
      $display("FOUR-STATE PASS: %0d cycles checked, no unknown control output", checks);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d cycles with an unknown control output", errors, checks);
    end
    $finish;
  end
endmodule
