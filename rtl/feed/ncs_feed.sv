// Feed partition
module ncs_feed
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [FEED_CHAINS-1:0] scan_in,
  output logic [FEED_CHAINS-1:0] scan_out,

  // Front-end samples
  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tuser,
  output logic                   s_axis_tready,

  // West broadcast (slices 0 and 1)
  output logic [127:0]           smp_w_data,
  output logic                   smp_w_valid,
  output logic                   smp_w_first,
  output logic                   smp_w_last,
  output logic [63:0]            ref_w_data,
  output logic [7:0]             ref_w_addr,
  output logic [3:0]             ref_w_we,
  output logic [3:0]             ref_w_sel,

  // East broadcast (slices 2 and 3)
  output logic [127:0]           smp_e_data,
  output logic                   smp_e_valid,
  output logic                   smp_e_first,
  output logic                   smp_e_last,
  output logic [63:0]            ref_e_data,
  output logic [7:0]             ref_e_addr,
  output logic [3:0]             ref_e_we,
  output logic [3:0]             ref_e_sel,

  // Capture requests
  input  logic                   cap_valid,
  input  logic                   cap_set,
  input  logic [POS_W-1:0]       cap_start_a,
  input  logic [POS_W-1:0]       cap_start_b,
  output logic                   cap_ready,
  output logic                   cap_done,
  output logic                   cap_done_set,

  // Reference generation requests
  input  logic                   gen_valid,
  input  logic                   gen_crs,
  input  logic [1:0]             gen_nid2,
  input  logic [2:0]             gen_cell,
  input  logic [8:0]             gen_pci,
  input  logic [4:0]             gen_ns,
  input  logic [2:0]             gen_sym,
  input  logic                   gen_cp,
  output logic                   gen_ready,
  output logic                   gen_done,

  // Bank read requests
  input  logic                   rd_valid,
  input  logic                   rd_set,
  input  logic [LAG_W-1:0]       rd_lag_lo,
  input  logic [LAG_W-1:0]       rd_lag_hi,
  input  logic [7:0]             rd_base,
  input  logic [4:0]             rd_passes,
  input  logic                   rd_both,
  output logic                   rd_ready
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
