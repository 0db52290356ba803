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

  localparam int FIFO_DEPTH = 8;
  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;
  localparam int ENTRY_W = 32 + POS_W + 1;

  logic                core_rst_n;
  logic                capture_rst_n;
  logic                fifo_read_rst_n;
  logic                fifo_read_enable;
  logic                front_end_restart;
  logic                front_end_rst_n;
  logic                front_end_quiet_n;

  logic                fifo_write;
  logic [ENTRY_W-1:0]  fifo_entry;
  logic [LEVEL_W-1:0]  fifo_level;
  logic                entry_valid;
  logic [ENTRY_W-1:0]  entry;

  logic                capture_valid;
  logic                capture_set;
  logic [POS_W-1:0]    capture_start_a;
  logic [POS_W-1:0]    capture_start_b;
  logic [1:0]          capture_busy;
  logic                capture_done;
  logic                capture_done_set;

  logic                generate_valid;
  logic                generate_crs;
  logic [1:0]          generate_nid2;
  logic [2:0]          generate_cell;
  logic [8:0]          generate_pci;
  logic [4:0]          generate_ns;
  logic [2:0]          generate_sym;
  logic                generate_cp;
  logic                generate_ready;
  logic                generate_done;
  logic [63:0]         write_data;
  logic [7:0]          write_addr;
  logic [3:0]          write_we;
  logic [3:0]          write_sel;

  logic                read_valid;
  logic                read_set;
  logic [LAG_W-1:0]    read_lag_lo;
  logic [LAG_W-1:0]    read_lag_hi;
  logic [7:0]          read_base;
  logic [4:0]          read_passes;
  logic                read_both;
  logic                read_ready;
  logic                reader_busy;
  logic                reader_open;
  logic                reader_clk;

  logic [7:0]          bank_write;
  logic [3:0][7:0]     bank_write_addr;
  logic [1:0][63:0]    bank_write_data;
  logic [7:0]          bank_read;
  logic [1:0][7:0]     bank_read_addr;
  logic [7:0][63:0]    bank_read_data;

  logic [127:0]        smp_data;
  logic                smp_valid;
  logic                smp_first;
  logic                smp_last;
  logic [7:0]          pass_base;
  logic [7:0]          ref_addr;

  // Resets
  ncs_feed_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .core_rst_n        (core_rst_n),
    .capture_rst_n     (capture_rst_n),
    .fifo_read_rst_n   (fifo_read_rst_n),
    .fifo_read_enable  (fifo_read_enable),
    .front_end_restart (front_end_restart),
    .front_end_rst_n   (front_end_rst_n),
    .front_end_quiet_n (front_end_quiet_n)
  );

  // Sample intake and clock crossing
  ncs_axis_capture #(.FIFO_DEPTH(FIFO_DEPTH)) u_axis_capture (
    .fe_clk        (fe_clk),
    .rst_n         (front_end_rst_n),
    .quiet_n       (front_end_quiet_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .fifo_level    (fifo_level),
    .fifo_write    (fifo_write),
    .fifo_entry    (fifo_entry)
  );

  ncs_async_fifo #(.WIDTH(ENTRY_W), .DEPTH(FIFO_DEPTH)) u_fifo (
    .wr_clk    (fe_clk),
    .wr_rst_n  (front_end_rst_n),
    .wr_en     (fifo_write),
    .wr_data   (fifo_entry),
    .wr_level  (fifo_level),
    .rd_clk    (clk),
    .rd_rst_n  (fifo_read_rst_n),
    .rd_enable (fifo_read_enable),
    .rd_valid  (entry_valid),
    .rd_data   (entry)
  );

  // Request and status pins
  // The request registers take the reset at the pin along with the first
  // request after it, so that request is not lost.
  ncs_feed_requests u_requests (
    .clk              (clk),
    .rst_n            (rst_n),
    .cap_valid        (cap_valid),
    .cap_set          (cap_set),
    .cap_start_a      (cap_start_a),
    .cap_start_b      (cap_start_b),
    .cap_ready        (cap_ready),
    .cap_done         (cap_done),
    .cap_done_set     (cap_done_set),
    .gen_valid        (gen_valid),
    .gen_crs          (gen_crs),
    .gen_nid2         (gen_nid2),
    .gen_cell         (gen_cell),
    .gen_pci          (gen_pci),
    .gen_ns           (gen_ns),
    .gen_sym          (gen_sym),
    .gen_cp           (gen_cp),
    .gen_ready        (gen_ready),
    .gen_done         (gen_done),
    .rd_valid         (rd_valid),
    .rd_set           (rd_set),
    .rd_lag_lo        (rd_lag_lo),
    .rd_lag_hi        (rd_lag_hi),
    .rd_base          (rd_base),
    .rd_passes        (rd_passes),
    .rd_both          (rd_both),
    .rd_ready         (rd_ready),
    .capture_valid    (capture_valid),
    .capture_set      (capture_set),
    .capture_start_a  (capture_start_a),
    .capture_start_b  (capture_start_b),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .capture_done_set (capture_done_set),
    .generate_valid   (generate_valid),
    .generate_crs     (generate_crs),
    .generate_nid2    (generate_nid2),
    .generate_cell    (generate_cell),
    .generate_pci     (generate_pci),
    .generate_ns      (generate_ns),
    .generate_sym     (generate_sym),
    .generate_cp      (generate_cp),
    .generate_ready   (generate_ready),
    .generate_done    (generate_done),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_lag_lo      (read_lag_lo),
    .read_lag_hi      (read_lag_hi),
    .read_base        (read_base),
    .read_passes      (read_passes),
    .read_both        (read_both),
    .read_ready       (read_ready)
  );

  // Capture into the banks
  ncs_capture_ctrl u_capture (
    .clk               (clk),
    .rst_n             (capture_rst_n),
    .front_end_restart (front_end_restart),
    .request_valid     (capture_valid),
    .request_set       (capture_set),
    .request_start_a   (capture_start_a),
    .request_start_b   (capture_start_b),
    .set_busy          (capture_busy),
    .done              (capture_done),
    .done_set          (capture_done_set),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .bank_write        (bank_write),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data)
  );

  ncs_sample_banks u_banks (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write      (bank_write),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data),
    .read       (bank_read),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data)
  );

  // Gate the reader and the sample bus
  // The gate stays open until the last beat has left the pin registers.
  assign reader_open = read_valid | reader_busy | smp_w_valid | smp_e_valid | ~core_rst_n;

  ncs_clock_gate u_gate_reader (
    .clk         (clk),
    .enable      (reader_open),
    .test_enable (test_mode),
    .gclk        (reader_clk)
  );

  // Read passes out of the banks
  ncs_bank_reader u_reader (
    .clk            (reader_clk),
    .rst_n          (core_rst_n),
    .request_valid  (read_valid),
    .request_set    (read_set),
    .request_lag_lo (read_lag_lo),
    .request_lag_hi (read_lag_hi),
    .request_base   (read_base),
    .request_passes (read_passes),
    .request_both   (read_both),
    .ready          (read_ready),
    .busy           (reader_busy),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .bank_read_data (bank_read_data),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .pass_base      (pass_base)
  );

  // Generate references
  ncs_refgen u_refgen (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gen_valid (generate_valid),
    .gen_crs   (generate_crs),
    .gen_nid2  (generate_nid2),
    .gen_cell  (generate_cell),
    .gen_pci   (generate_pci),
    .gen_ns    (generate_ns),
    .gen_sym   (generate_sym),
    .gen_cp    (generate_cp),
    .gen_ready (generate_ready),
    .gen_done  (generate_done),
    .wr_data   (write_data),
    .wr_addr   (write_addr),
    .wr_we     (write_we),
    .wr_sel    (write_sel)
  );

  // Show the pass base address whenever no reference is written
  assign ref_addr = (write_we != '0) ? write_addr : pass_base;

  // Drive both broadcast copies from their own registers
  ncs_feed_out u_out_west (
    .clk            (clk),
    .sample_clk     (reader_clk),
    .rst_n          (core_rst_n),
    .smp_data_next  (smp_data),
    .smp_valid_next (smp_valid),
    .smp_first_next (smp_first),
    .smp_last_next  (smp_last),
    .ref_data_next  (write_data),
    .ref_addr_next  (ref_addr),
    .ref_we_next    (write_we),
    .ref_sel_next   (write_sel),
    .smp_data       (smp_w_data),
    .smp_valid      (smp_w_valid),
    .smp_first      (smp_w_first),
    .smp_last       (smp_w_last),
    .ref_data       (ref_w_data),
    .ref_addr       (ref_w_addr),
    .ref_we         (ref_w_we),
    .ref_sel        (ref_w_sel)
  );

  ncs_feed_out u_out_east (
    .clk            (clk),
    .sample_clk     (reader_clk),
    .rst_n          (core_rst_n),
    .smp_data_next  (smp_data),
    .smp_valid_next (smp_valid),
    .smp_first_next (smp_first),
    .smp_last_next  (smp_last),
    .ref_data_next  (write_data),
    .ref_addr_next  (ref_addr),
    .ref_we_next    (write_we),
    .ref_sel_next   (write_sel),
    .smp_data       (smp_e_data),
    .smp_valid      (smp_e_valid),
    .smp_first      (smp_e_first),
    .smp_last       (smp_e_last),
    .ref_data       (ref_e_data),
    .ref_addr       (ref_e_addr),
    .ref_we         (ref_e_we),
    .ref_sel        (ref_e_sel)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
