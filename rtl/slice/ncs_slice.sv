// Correlator slice
module ncs_slice
  import ncs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Sample broadcast
  input  logic [127:0]            smp_data,
  input  logic                    smp_valid,
  input  logic                    smp_first,
  input  logic                    smp_last,

  // Reference write bus
  input  logic [63:0]             ref_data,
  input  logic [7:0]              ref_addr,
  input  logic [3:0]              ref_we,
  input  logic                    ref_sel,

  // Scores
  output logic                    score_valid,
  output logic [2:0]              score_lane,
  output logic [SCORE_W-1:0]      score_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
