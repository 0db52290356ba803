// Uddevalla-NCS top level
module ncs_top
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // Front-end samples
  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tuser,
  output logic                   s_axis_tready,

  // Command
  input  logic                   cmd_valid,
  input  logic [47:0]            cmd_data,
  output logic                   cmd_ready,

  // Result
  output logic                   res_valid,
  output logic [63:0]            res_data,
  input  logic                   res_ready,

  // Register ring
  input  logic [7:0]             ring_in,
  output logic [7:0]             ring_out,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
