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

  logic                            smp_valid_q;
  logic                            smp_first_q;
  logic                            smp_last_q;
  logic [63:0]                     ref_data_q;
  logic [7:0]                      ref_addr_q;
  logic [3:0]                      ref_we_q;
  logic                            ref_sel_q;
  logic [1:0][3:0][1:0][7:0]       dist_x;
  logic [1:0][3:0][1:0][9:0]       dist_x3;
  logic [1:0][3:0][1:0][7:0]       late_x;
  logic [1:0][3:0][1:0][9:0]       late_x3;
  logic [3:0][63:0]                lane_word;
  logic                            lane_load;
  logic [63:0]                     late_word;
  logic                            late_load;
  logic [4:1]                      first_stage;
  logic [5:1]                      last_stage;
  logic [LANES-1:0][3:0][ACC_W-1:0] lane_acc;
  logic                            scores_pending;
  logic                            lanes_enable;
  logic                            lanes_clk;
  logic                            reset_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Input and distribution registers
  ncs_slice_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .ref_data    (ref_data),
    .ref_addr    (ref_addr),
    .ref_we      (ref_we),
    .ref_sel     (ref_sel),
    .smp_valid_q (smp_valid_q),
    .smp_first_q (smp_first_q),
    .smp_last_q  (smp_last_q),
    .ref_data_q  (ref_data_q),
    .ref_addr_q  (ref_addr_q),
    .ref_we_q    (ref_we_q),
    .ref_sel_q   (ref_sel_q),
    .dist_x      (dist_x),
    .dist_x3     (dist_x3),
    .late_x      (late_x),
    .late_x3     (late_x3)
  );

  // Reference macros
  ncs_slice_refstore u_refstore (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .smp_valid_q (smp_valid_q),
    .smp_first_q (smp_first_q),
    .smp_last_q  (smp_last_q),
    .ref_data_q  (ref_data_q),
    .ref_addr_q  (ref_addr_q),
    .ref_we_q    (ref_we_q),
    .ref_sel_q   (ref_sel_q),
    .lane_word   (lane_word),
    .lane_load   (lane_load),
    .late_word   (late_word),
    .late_load   (late_load)
  );

  // Track scores still on their way out
  // The lane gate must stay open until score_valid has fallen, not only until
  // the last beat is accumulated, or the score's valid and state registers
  // stop short of idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scores_pending <= 1'b0;
    end else begin
      scores_pending <= (smp_valid_q & smp_last_q) | (scores_pending & ~score_valid);
    end
  end

  // Register the reset for the lane gate
  // rst_n arrives late in the cycle, and the gate takes the clock well ahead
  // of its registers. The gate opens from the second cycle of a reset, which
  // a reset of minimum length leaves ample.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Gate the lanes, squarer and score
  // smp_valid_q rises a cycle before first_stage takes the first beat.
  assign lanes_enable = smp_valid_q | scores_pending | score_valid | reset_q;

  ncs_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (test_mode),
    .gclk        (lanes_clk)
  );

  // Carry first and last from the input stage to the accumulators
  always_ff @(posedge lanes_clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      last_stage  <= '0;
    end else begin
      first_stage <= {first_stage[3:1], smp_valid_q & smp_first_q};
      last_stage  <= {last_stage[4:1], smp_valid_q & smp_last_q};
    end
  end

  // Lanes
  // Lane 4 runs a cycle behind the others, since its first word shares
  // macro 0 with lane 0 and is read a cycle later.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    if (j < 4) begin : g_direct
      ncs_lane u_lane (
        .clk           (lanes_clk),
        .sample_x      (dist_x),
        .sample_x3     (dist_x3),
        .ref_word      (lane_word[j]),
        .ref_load      (lane_load),
        .product_first (first_stage[3]),
        .acc           (lane_acc[j])
      );
    end else begin : g_late
      ncs_lane u_lane (
        .clk           (lanes_clk),
        .sample_x      (late_x),
        .sample_x3     (late_x3),
        .ref_word      (late_word),
        .ref_load      (late_load),
        .product_first (first_stage[4]),
        .acc           (lane_acc[j])
      );
    end
  end

  // Squarer and score output
  ncs_slice_score u_score (
    .clk         (lanes_clk),
    .rst_n       (rst_n),
    .acc         (lane_acc),
    .lanes_done  (last_stage[4]),
    .late_done   (last_stage[5]),
    .score_valid (score_valid),
    .score_lane  (score_lane),
    .score_data  (score_data)
  );

endmodule
