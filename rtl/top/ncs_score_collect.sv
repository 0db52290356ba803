// Score collection from the four slices
module ncs_score_collect
  import ncs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Slice scores, straight from the slice pins
  input  logic [SLICES-1:0]              score_valid,
  input  logic [SLICES-1:0][2:0]         score_lane,
  input  logic [SLICES-1:0][SCORE_W-1:0] score_data,

  // Arming by the sequencer
  input  logic                           arm_sweep,
  input  logic                           arm_crs,
  input  logic [LAG_W-1:0]               arm_lag_lo,
  input  logic [LAG_W-1:0]               arm_lag_hi,
  input  logic [1:0]                     arm_lane,

  // Group scores, one group every second cycle
  output logic                           group_valid,
  output logic                           group_occ_b,
  output logic [7:0]                     group_index,
  output logic [SCORE_W-1:0]             group_score0,
  output logic [SCORE_W-1:0]             group_score5,
  output logic [LAG_W-1:0]               group_lag,
  output logic                           group_last,

  // CRS pass score
  output logic                           crs_valid,
  output logic [SCORE_W-1:0]             crs_score,

  output logic [23:0]                    sweep_cycles,
  output logic                           busy
);

  localparam int SCORES = SLICES * LANES;
  localparam int INDEX_W = SCORES > 16 ? 5 : 4;
  localparam int GROUPS_PER_PASS = HYP_PER_PASS / 2;
  localparam int LAST_PASS_GROUPS = GROUPS - (PASSES - 1) * GROUPS_PER_PASS;
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [3:0] FULL_PASS_END = 4'(GROUPS_PER_PASS - 1);
  localparam logic [3:0] LAST_PASS_END = 4'(LAST_PASS_GROUPS - 1);
  localparam logic [7:0] GROUPS_PER_PASS_8 = 8'(GROUPS_PER_PASS);
  localparam logic [2:0] LANES_3 = 3'(LANES);

  // Top-side input registers
  logic [SLICES-1:0]              valid_q;
  logic [SLICES-1:0][2:0]         lane_q;
  logic [SLICES-1:0][SCORE_W-1:0] data_q;

  logic [SCORE_W-1:0] scores [SCORES];

  // Pass tracking
  logic [SLICES-1:0][2:0] count;
  logic [SLICES-1:0]      slice_complete;
  logic                   pass_complete;
  logic                   active;
  logic                   crs_mode;
  logic [1:0]             lane_select;
  logic [4:0]             pass;
  logic                   occ_b;
  logic [LAG_W-1:0]       lag;
  logic [LAG_W-1:0]       lag_first;
  logic [LAG_W-1:0]       lag_last;
  logic [7:0]             group_base;
  logic                   final_pass;

  // Emission
  logic                   emit_active;
  logic                   emit_phase;
  logic [3:0]             emit_count;
  logic [3:0]             emit_end;
  logic [7:0]             emit_group;
  logic                   emit_occ_b;
  logic [LAG_W-1:0]       emit_lag;
  logic                   emit_final;
  logic                   emit_now;
  logic [INDEX_W-1:0]     index0;
  logic [INDEX_W-1:0]     index5;
  logic [INDEX_W-1:0]     index_crs;

  // Sweep timing
  logic                   lag_begin;
  logic                   timer_running;
  logic [23:0]            timer;
  logic [23:0]            measured;

  // Activity for the clock gate
  assign busy = active || emit_active || group_valid || crs_valid || timer_running || (|valid_q);

  // Register the slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= score_lane;
    data_q <= score_data;
  end

  // Store each score at its slice and lane
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < LANES; j++) begin
        if (valid_q[s] && lane_q[s] == 3'(j)) begin
          scores[s * LANES + j] <= data_q[s];
        end
      end
    end
  end

  // Count each slice's scores to find the end of a pass
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_complete[s] = count[s] == LANES_3;
    end
  end

  assign pass_complete = &slice_complete;
  assign final_pass = occ_b && pass == LAST_PASS && lag == lag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (pass_complete) begin
          count[s] <= {2'd0, valid_q[s]};
        end else if (valid_q[s]) begin
          count[s] <= count[s] + 3'd1;
        end
      end
    end
  end

  // Step through passes, occurrences and lags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      crs_mode <= 1'b0;
      pass <= 5'd0;
      occ_b <= 1'b0;
      group_base <= 8'd0;
      crs_valid <= 1'b0;
    end else begin
      crs_valid <= 1'b0;
      if (arm_sweep) begin
        active <= 1'b1;
        crs_mode <= 1'b0;
        pass <= 5'd0;
        occ_b <= 1'b0;
        group_base <= 8'd0;
      end else if (arm_crs) begin
        active <= 1'b1;
        crs_mode <= 1'b1;
      end else if (active && pass_complete) begin
        if (crs_mode) begin
          crs_valid <= 1'b1;
          active <= 1'b0;
        end else if (pass == LAST_PASS) begin
          pass <= 5'd0;
          group_base <= 8'd0;
          occ_b <= !occ_b;
          if (final_pass) begin
            active <= 1'b0;
          end
        end else begin
          pass <= pass + 5'd1;
          group_base <= group_base + GROUPS_PER_PASS_8;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_sweep) begin
      lag <= arm_lag_lo;
      lag_first <= arm_lag_lo;
      lag_last <= arm_lag_hi;
    end else if (active && !crs_mode && pass_complete && pass == LAST_PASS && occ_b) begin
      lag <= lag + 10'd1;
    end
    if (arm_crs) begin
      lane_select <= arm_lane;
    end
    if (active && crs_mode && pass_complete) begin
      crs_score <= scores[index_crs];
    end
  end

  // Emit the groups of a finished pass in ascending order. One score buffer is enough because the
  // last group leaves 20 cycles after the pass completes at most, and the next pass's first score
  // arrives 28 cycles after it at the earliest.
  assign emit_now = emit_active && !emit_phase;
  assign index0 = INDEX_W'({emit_count, 1'b0});
  assign index5 = INDEX_W'({emit_count, 1'b1});
  assign index_crs = INDEX_W'(lane_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_phase <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      group_valid <= emit_now;
      if (active && !crs_mode && pass_complete) begin
        emit_active <= 1'b1;
        emit_phase <= 1'b0;
      end else if (emit_active) begin
        emit_phase <= !emit_phase;
        if (emit_now && emit_count == emit_end) begin
          emit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && !crs_mode && pass_complete) begin
      emit_count <= 4'd0;
      emit_end <= pass == LAST_PASS ? LAST_PASS_END : FULL_PASS_END;
      emit_group <= group_base;
      emit_occ_b <= occ_b;
      emit_lag <= lag;
      emit_final <= final_pass;
    end else if (emit_now) begin
      emit_count <= emit_count + 4'd1;
      emit_group <= emit_group + 8'd1;
    end
    if (emit_now) begin
      group_occ_b <= emit_occ_b;
      group_index <= emit_group;
      group_score0 <= scores[index0];
      group_score5 <= scores[index5];
      group_lag <= emit_lag;
      group_last <= emit_final && emit_count == emit_end;
    end
  end

  // Time the sweep from the first score of its first lag to that of its last lag
  assign lag_begin = active && !crs_mode && valid_q[0] && count[0] == 3'd0 && pass == 5'd0 && !occ_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      timer <= 24'd0;
      measured <= 24'd0;
      sweep_cycles <= 24'd0;
    end else begin
      if (lag_begin && lag == lag_first) begin
        timer <= 24'd1;
        timer_running <= lag != lag_last;
        measured <= 24'd0;
      end else if (lag_begin && lag == lag_last) begin
        timer_running <= 1'b0;
        measured <= timer;
      end else if (timer_running) begin
        timer <= timer + 24'd1;
      end
      if (active && !crs_mode && pass_complete && final_pass) begin
        sweep_cycles <= measured;
      end
    end
  end

endmodule
