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

  // Resets
  logic                           core_sync_n;
  logic                           cfg_in_core_sync_n;
  logic                           top_rst_n;
  logic                           feed_rst_n;
  logic [SLICES-1:0]              slice_rst_n;
  logic                           core_link_rst_n;
  logic                           node_rst_n;
  logic                           cfg_link_rst_n;

  // Feed to slices
  logic [127:0]                   smp_w_data;
  logic                           smp_w_valid;
  logic                           smp_w_first;
  logic                           smp_w_last;
  logic [63:0]                    ref_w_data;
  logic [7:0]                     ref_w_addr;
  logic [3:0]                     ref_w_we;
  logic [3:0]                     ref_w_sel;
  logic [127:0]                   smp_e_data;
  logic                           smp_e_valid;
  logic                           smp_e_first;
  logic                           smp_e_last;
  logic [63:0]                    ref_e_data;
  logic [7:0]                     ref_e_addr;
  logic [3:0]                     ref_e_we;
  logic [3:0]                     ref_e_sel;

  // Feed requests
  logic                           cap_valid;
  logic                           cap_set;
  logic [POS_W-1:0]               cap_start_a;
  logic [POS_W-1:0]               cap_start_b;
  logic                           cap_ready;
  logic                           cap_done;
  logic                           cap_done_set;
  logic                           gen_valid;
  logic                           gen_crs;
  logic [1:0]                     gen_nid2;
  logic [2:0]                     gen_cell;
  logic [8:0]                     gen_pci;
  logic [4:0]                     gen_ns;
  logic [2:0]                     gen_sym;
  logic                           gen_cp;
  logic                           gen_ready;
  logic                           gen_done;
  logic                           rd_valid;
  logic                           rd_set;
  logic [LAG_W-1:0]               rd_lag_lo;
  logic [LAG_W-1:0]               rd_lag_hi;
  logic [7:0]                     rd_base;
  logic [4:0]                     rd_passes;
  logic                           rd_both;
  logic                           rd_ready;

  // Slice scores
  logic [SLICES-1:0]              score_valid;
  logic [SLICES-1:0][2:0]         score_lane;
  logic [SLICES-1:0][SCORE_W-1:0] score_data;

  // Ring registers
  logic [7:0]                     cfg_ctrl;
  logic [23:0]                    cfg_crs_thr;
  logic                           cfg_written;
  logic [7:0]                     cfg_status;
  logic [7:0]                     cfg_cmd_count;
  logic [7:0]                     cfg_res_count;
  logic [23:0]                    cfg_sweep_cycles;
  logic                           enable;
  logic [23:0]                    crs_thr;
  logic                           loaded;

  // Command slots
  logic                           flag_push;
  logic [4:0]                     flag_tag;
  logic [2:0]                     flag_carrier;
  logic                           flag_busy;
  logic [1:0]                     slot_valid;
  logic [1:0][4:0]                slot_tag;
  logic [1:0][2:0]                slot_carrier;
  logic [1:0][1:0]                slot_nid2;
  logic [1:0]                     slot_duplex;
  logic [1:0]                     slot_cp;
  logic [1:0][LAG_W-1:0]          slot_lag_lo;
  logic [1:0][LAG_W-1:0]          slot_lag_hi;
  logic [1:0][POS_W-1:0]          slot_start_a;
  logic [1:0][POS_W-1:0]          slot_start_b;
  logic                           release_slot;
  logic                           release_set;
  logic [7:0]                     cmd_count;

  // Sequencing
  logic                           arm_sweep;
  logic                           arm_crs;
  logic [LAG_W-1:0]               arm_lag_lo;
  logic [LAG_W-1:0]               arm_lag_hi;
  logic [1:0]                     arm_lane;
  logic                           crs_valid;
  logic [SCORE_W-1:0]             crs_score;
  logic [2:0]                     crs_rank;
  logic                           sorter_clear;
  logic                           sorter_done;
  logic                           good_start;
  logic [4:0]                     good_tag;
  logic [2:0]                     good_carrier;
  logic [1:0]                     good_nid2;
  logic                           good_idle;
  logic                           good_issued;
  logic                           good_taken;
  logic                           busy;
  logic                           refs_valid;
  logic [23:0]                    sweep_cycles;
  logic [7:0]                     res_count;

  // Pairing and sorting
  logic                           group_valid;
  logic                           group_occ_b;
  logic [7:0]                     group_index;
  logic [SCORE_W-1:0]             group_score0;
  logic [SCORE_W-1:0]             group_score5;
  logic [LAG_W-1:0]               group_lag;
  logic                           group_last;
  logic                           cand_valid;
  logic [7:0]                     cand_group;
  logic [SCORE_W:0]               cand_sum;
  logic                           cand_timing;
  logic [LAG_W-1:0]               cand_lag;
  logic                           cand_last;
  logic [7:0][7:0]                entry_group;
  logic [7:0][SCORE_W:0]          entry_sum;
  logic [7:0]                     entry_timing;
  logic [7:0][LAG_W-1:0]          entry_lag;

  // Gated clocks
  logic                           collect_busy;
  logic                           pairing_busy;
  logic                           sorter_busy;
  logic                           store_enable;
  logic                           sweep_enable;
  logic                           store_clk;
  logic                           sweep_clk;

  ncs_top_reset u_reset (
    .clk                (clk),
    .cfg_clk            (cfg_clk),
    .rst_n              (rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .core_sync_n        (core_sync_n),
    .cfg_in_core_sync_n (cfg_in_core_sync_n),
    .top_rst_n          (top_rst_n),
    .feed_rst_n         (feed_rst_n),
    .slice_rst_n        (slice_rst_n),
    .core_link_rst_n    (core_link_rst_n),
    .node_rst_n         (node_rst_n),
    .cfg_link_rst_n     (cfg_link_rst_n)
  );

  // Feed partition
  ncs_feed u_feed (
    .clk           (clk),
    .rst_n         (feed_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICES*SLICE_CHAINS +: FEED_CHAINS]),
    .scan_out      (scan_out[SLICES*SLICE_CHAINS +: FEED_CHAINS]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .smp_w_data    (smp_w_data),
    .smp_w_valid   (smp_w_valid),
    .smp_w_first   (smp_w_first),
    .smp_w_last    (smp_w_last),
    .ref_w_data    (ref_w_data),
    .ref_w_addr    (ref_w_addr),
    .ref_w_we      (ref_w_we),
    .ref_w_sel     (ref_w_sel),
    .smp_e_data    (smp_e_data),
    .smp_e_valid   (smp_e_valid),
    .smp_e_first   (smp_e_first),
    .smp_e_last    (smp_e_last),
    .ref_e_data    (ref_e_data),
    .ref_e_addr    (ref_e_addr),
    .ref_e_we      (ref_e_we),
    .ref_e_sel     (ref_e_sel),
    .cap_valid     (cap_valid),
    .cap_set       (cap_set),
    .cap_start_a   (cap_start_a),
    .cap_start_b   (cap_start_b),
    .cap_ready     (cap_ready),
    .cap_done      (cap_done),
    .cap_done_set  (cap_done_set),
    .gen_valid     (gen_valid),
    .gen_crs       (gen_crs),
    .gen_nid2      (gen_nid2),
    .gen_cell      (gen_cell),
    .gen_pci       (gen_pci),
    .gen_ns        (gen_ns),
    .gen_sym       (gen_sym),
    .gen_cp        (gen_cp),
    .gen_ready     (gen_ready),
    .gen_done      (gen_done),
    .rd_valid      (rd_valid),
    .rd_set        (rd_set),
    .rd_lag_lo     (rd_lag_lo),
    .rd_lag_hi     (rd_lag_hi),
    .rd_base       (rd_base),
    .rd_passes     (rd_passes),
    .rd_both       (rd_both),
    .rd_ready      (rd_ready)
  );

  // Correlator slices: 0 and 1 on the west copy, 2 and 3 on the east copy
  ncs_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .smp_data    (smp_w_data),
    .smp_valid   (smp_w_valid),
    .smp_first   (smp_w_first),
    .smp_last    (smp_w_last),
    .ref_data    (ref_w_data),
    .ref_addr    (ref_w_addr),
    .ref_we      (ref_w_we),
    .ref_sel     (ref_w_sel[0]),
    .score_valid (score_valid[0]),
    .score_lane  (score_lane[0]),
    .score_data  (score_data[0])
  );

  ncs_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .smp_data    (smp_w_data),
    .smp_valid   (smp_w_valid),
    .smp_first   (smp_w_first),
    .smp_last    (smp_w_last),
    .ref_data    (ref_w_data),
    .ref_addr    (ref_w_addr),
    .ref_we      (ref_w_we),
    .ref_sel     (ref_w_sel[1]),
    .score_valid (score_valid[1]),
    .score_lane  (score_lane[1]),
    .score_data  (score_data[1])
  );

  ncs_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .smp_data    (smp_e_data),
    .smp_valid   (smp_e_valid),
    .smp_first   (smp_e_first),
    .smp_last    (smp_e_last),
    .ref_data    (ref_e_data),
    .ref_addr    (ref_e_addr),
    .ref_we      (ref_e_we),
    .ref_sel     (ref_e_sel[2]),
    .score_valid (score_valid[2]),
    .score_lane  (score_lane[2]),
    .score_data  (score_data[2])
  );

  ncs_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .smp_data    (smp_e_data),
    .smp_valid   (smp_e_valid),
    .smp_first   (smp_e_first),
    .smp_last    (smp_e_last),
    .ref_data    (ref_e_data),
    .ref_addr    (ref_e_addr),
    .ref_we      (ref_e_we),
    .ref_sel     (ref_e_sel[3]),
    .score_valid (score_valid[3]),
    .score_lane  (score_lane[3]),
    .score_data  (score_data[3])
  );

  // Top chains are stitched after synthesis
  assign scan_out[SLICES*SLICE_CHAINS+FEED_CHAINS +: TOP_CHAINS] = '0;

  // Register ring
  ncs_ring_node u_ring_node (
    .cfg_clk      (cfg_clk),
    .rst_n        (node_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ctrl         (cfg_ctrl),
    .crs_thr      (cfg_crs_thr),
    .written      (cfg_written),
    .status       (cfg_status),
    .cmd_count    (cfg_cmd_count),
    .res_count    (cfg_res_count),
    .sweep_cycles (cfg_sweep_cycles)
  );

  ncs_ring_cdc u_ring_cdc (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_link_rst_n),
    .cfg_ctrl          (cfg_ctrl),
    .cfg_crs_thr       (cfg_crs_thr),
    .cfg_written       (cfg_written),
    .cfg_status        (cfg_status),
    .cfg_cmd_count     (cfg_cmd_count),
    .cfg_res_count     (cfg_res_count),
    .cfg_sweep_cycles  (cfg_sweep_cycles),
    .clk               (clk),
    .core_rst_n        (core_link_rst_n),
    .core_busy         (busy),
    .core_refs_valid   (refs_valid),
    .core_cmd_count    (cmd_count),
    .core_res_count    (res_count),
    .core_sweep_cycles (sweep_cycles),
    .core_enable       (enable),
    .core_crs_thr      (crs_thr),
    .core_loaded       (loaded)
  );

  // Commands. The port handshakes are gated by the synchroniser outputs, one cycle ahead of the
  // distributed reset, to close them as early as possible.
  ncs_cmd_intake u_cmd_intake (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .ready_gate   (core_sync_n && cfg_in_core_sync_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .enable       (enable),
    .loaded       (loaded),
    .flag_push    (flag_push),
    .flag_tag     (flag_tag),
    .flag_carrier (flag_carrier),
    .flag_busy    (flag_busy),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_carrier (slot_carrier),
    .slot_nid2    (slot_nid2),
    .slot_duplex  (slot_duplex),
    .slot_cp      (slot_cp),
    .slot_lag_lo  (slot_lag_lo),
    .slot_lag_hi  (slot_lag_hi),
    .slot_start_a (slot_start_a),
    .slot_start_b (slot_start_b),
    .release_slot (release_slot),
    .release_set  (release_set),
    .cmd_count    (cmd_count)
  );

  ncs_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .test_mode    (test_mode),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_carrier (slot_carrier),
    .slot_nid2    (slot_nid2),
    .slot_duplex  (slot_duplex),
    .slot_cp      (slot_cp),
    .slot_lag_lo  (slot_lag_lo),
    .slot_lag_hi  (slot_lag_hi),
    .slot_start_a (slot_start_a),
    .slot_start_b (slot_start_b),
    .release_slot (release_slot),
    .release_set  (release_set),
    .cap_valid    (cap_valid),
    .cap_set      (cap_set),
    .cap_start_a  (cap_start_a),
    .cap_start_b  (cap_start_b),
    .cap_ready    (cap_ready),
    .cap_done     (cap_done),
    .cap_done_set (cap_done_set),
    .gen_valid    (gen_valid),
    .gen_crs      (gen_crs),
    .gen_nid2     (gen_nid2),
    .gen_cell     (gen_cell),
    .gen_pci      (gen_pci),
    .gen_ns       (gen_ns),
    .gen_sym      (gen_sym),
    .gen_cp       (gen_cp),
    .gen_ready    (gen_ready),
    .gen_done     (gen_done),
    .rd_valid     (rd_valid),
    .rd_set       (rd_set),
    .rd_lag_lo    (rd_lag_lo),
    .rd_lag_hi    (rd_lag_hi),
    .rd_base      (rd_base),
    .rd_passes    (rd_passes),
    .rd_both      (rd_both),
    .rd_ready     (rd_ready),
    .arm_sweep    (arm_sweep),
    .arm_crs      (arm_crs),
    .arm_lag_lo   (arm_lag_lo),
    .arm_lag_hi   (arm_lag_hi),
    .arm_lane     (arm_lane),
    .crs_valid    (crs_valid),
    .crs_rank     (crs_rank),
    .sorter_clear (sorter_clear),
    .sorter_done  (sorter_done),
    .entry_group  (entry_group),
    .entry_lag    (entry_lag),
    .entry_timing (entry_timing),
    .good_start   (good_start),
    .good_tag     (good_tag),
    .good_carrier (good_carrier),
    .good_nid2    (good_nid2),
    .good_idle    (good_idle),
    .good_issued  (good_issued),
    .good_taken   (good_taken),
    .busy         (busy),
    .refs_valid   (refs_valid)
  );

  // Clock gates. Each is held open while top_rst_n is asserted, because the resets behind it are
  // synchronous and would otherwise not act on an idle block.

  // Score store gate
  assign store_enable = group_valid || !top_rst_n;

  ncs_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (test_mode),
    .gclk        (store_clk)
  );

  // Sweep and confirmation gate
  assign sweep_enable = arm_sweep || arm_crs || sorter_clear || collect_busy || pairing_busy ||
                        sorter_busy || !top_rst_n;

  ncs_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (test_mode),
    .gclk        (sweep_clk)
  );

  // Scores, pairing and ranking
  ncs_score_collect u_score_collect (
    .clk          (sweep_clk),
    .rst_n        (top_rst_n),
    .score_valid  (score_valid),
    .score_lane   (score_lane),
    .score_data   (score_data),
    .arm_sweep    (arm_sweep),
    .arm_crs      (arm_crs),
    .arm_lag_lo   (arm_lag_lo),
    .arm_lag_hi   (arm_lag_hi),
    .arm_lane     (arm_lane),
    .group_valid  (group_valid),
    .group_occ_b  (group_occ_b),
    .group_index  (group_index),
    .group_score0 (group_score0),
    .group_score5 (group_score5),
    .group_lag    (group_lag),
    .group_last   (group_last),
    .crs_valid    (crs_valid),
    .crs_score    (crs_score),
    .sweep_cycles (sweep_cycles),
    .busy         (collect_busy)
  );

  ncs_pairing u_pairing (
    .clk          (sweep_clk),
    .store_clk    (store_clk),
    .rst_n        (top_rst_n),
    .group_valid  (group_valid),
    .group_occ_b  (group_occ_b),
    .group_index  (group_index),
    .group_score0 (group_score0),
    .group_score5 (group_score5),
    .group_lag    (group_lag),
    .group_last   (group_last),
    .cand_valid   (cand_valid),
    .cand_group   (cand_group),
    .cand_sum     (cand_sum),
    .cand_timing  (cand_timing),
    .cand_lag     (cand_lag),
    .cand_last    (cand_last),
    .busy         (pairing_busy)
  );

  ncs_sorter u_sorter (
    .clk          (sweep_clk),
    .rst_n        (top_rst_n),
    .clear        (sorter_clear),
    .cand_valid   (cand_valid),
    .cand_group   (cand_group),
    .cand_sum     (cand_sum),
    .cand_timing  (cand_timing),
    .cand_lag     (cand_lag),
    .cand_last    (cand_last),
    .entry_group  (entry_group),
    .entry_sum    (entry_sum),
    .entry_timing (entry_timing),
    .entry_lag    (entry_lag),
    .done         (sorter_done),
    .busy         (sorter_busy)
  );

  // Results
  ncs_result u_result (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .valid_gate   (core_sync_n),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .flag_push    (flag_push),
    .flag_tag     (flag_tag),
    .flag_carrier (flag_carrier),
    .flag_busy    (flag_busy),
    .good_start   (good_start),
    .good_tag     (good_tag),
    .good_carrier (good_carrier),
    .good_nid2    (good_nid2),
    .good_idle    (good_idle),
    .good_issued  (good_issued),
    .good_taken   (good_taken),
    .crs_write    (crs_valid),
    .crs_rank     (crs_rank),
    .crs_score    (crs_score),
    .crs_thr      (crs_thr),
    .entry_group  (entry_group),
    .entry_sum    (entry_sum),
    .entry_timing (entry_timing),
    .entry_lag    (entry_lag),
    .res_count    (res_count)
  );

endmodule
