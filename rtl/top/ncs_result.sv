// Result formatter
module ncs_result
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid_gate,

  // Result port
  output logic                  res_valid,
  output logic [63:0]           res_data,
  input  logic                  res_ready,

  // Flagged result
  input  logic                  flag_push,
  input  logic [4:0]            flag_tag,
  input  logic [2:0]            flag_carrier,
  output logic                  flag_busy,

  // Good result
  input  logic                  good_start,
  input  logic [4:0]            good_tag,
  input  logic [2:0]            good_carrier,
  input  logic [1:0]            good_nid2,
  output logic                  good_idle,
  output logic                  good_issued,
  output logic                  good_taken,

  // CRS scores by rank
  input  logic                  crs_write,
  input  logic [2:0]            crs_rank,
  input  logic [SCORE_W-1:0]    crs_score,
  input  logic [SCORE_W-1:0]    crs_thr,

  // Sorted list
  input  logic [7:0][7:0]       entry_group,
  input  logic [7:0][SCORE_W:0] entry_sum,
  input  logic [7:0]            entry_timing,
  input  logic [7:0][LAG_W-1:0] entry_lag,

  output logic [7:0]            res_count
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FLAG,
    ENGINE_GOOD
  } engine_t;

  engine_t            engine;
  logic [3:0]         beat;
  logic               good_pending;
  logic               flag_pending;
  logic               flag_waiting;
  logic [4:0]         flag_tag_q;
  logic [2:0]         flag_carrier_q;
  logic [4:0]         good_tag_q;
  logic [2:0]         good_carrier_q;
  logic [1:0]         good_nid2_q;
  logic [SCORE_W-1:0] crs_scores [8];

  logic               issue;
  logic [2:0]         beat_rank;

  // Stage 1: fields of the beat
  logic               first_valid;
  logic               first_kind;
  logic               first_last;
  logic               first_error;
  logic [2:0]         first_rank;
  logic [4:0]         first_tag;
  logic [2:0]         first_carrier;
  logic [1:0]         first_nid2;
  logic [7:0]         first_group;
  logic [SCORE_W:0]   first_sum;
  logic               first_timing;
  logic [LAG_W-1:0]   first_lag;
  logic [SCORE_W-1:0] first_crs;

  // Stage 2: formatted beat
  logic               second_valid;
  logic [63:0]        second_data;
  logic               confirmed;
  logic               compared;
  logic               rank_confirmed;
  logic [8:0]         pci;
  logic [63:0]        identity_beat;
  logic [63:0]        score_beat;

  // Output register and skid entry
  logic               res_valid_q;
  logic               skid_valid;
  logic [63:0]        skid_data;
  logic               out_free;
  logic               push;
  logic               second_free;
  logic               first_free;
  logic               taken;

  // Flow control, with the skid entry cutting res_ready off from the engine
  assign res_valid = res_valid_q && valid_gate;
  assign out_free = !res_valid || res_ready;
  assign push = second_valid && !skid_valid;
  assign second_free = !second_valid || !skid_valid;
  assign first_free = !first_valid || second_free;
  assign issue = engine != ENGINE_IDLE && first_free;
  assign beat_rank = beat[3:1];

  // A flagged result waits from its push until its score beat is taken
  assign flag_busy = flag_waiting;
  assign good_idle = !good_pending && engine != ENGINE_GOOD;

  // Keep the CRS score of each rank
  always_ff @(posedge clk) begin
    if (crs_write) begin
      crs_scores[crs_rank] <= crs_score;
    end
  end

  // Take requests
  always_ff @(posedge clk) begin
    if (flag_push) begin
      flag_tag_q <= flag_tag;
      flag_carrier_q <= flag_carrier;
    end
    if (good_start) begin
      good_tag_q <= good_tag;
      good_carrier_q <= good_carrier;
      good_nid2_q <= good_nid2;
    end
  end

  // Step through the beats, a flagged result only between whole results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      beat <= 4'd0;
      good_pending <= 1'b0;
      flag_pending <= 1'b0;
      good_issued <= 1'b0;
    end else begin
      good_issued <= 1'b0;
      if (flag_push) begin
        flag_pending <= 1'b1;
      end
      if (good_start) begin
        good_pending <= 1'b1;
      end
      case (engine)
        ENGINE_IDLE: begin
          beat <= 4'd0;
          if (flag_pending) begin
            engine <= ENGINE_FLAG;
          end else if (good_pending) begin
            engine <= ENGINE_GOOD;
            good_pending <= 1'b0;
          end
        end

        ENGINE_FLAG: begin
          if (issue) begin
            beat <= beat + 4'd1;
            if (beat[0]) begin
              engine <= ENGINE_IDLE;
              flag_pending <= 1'b0;
            end
          end
        end

        ENGINE_GOOD: begin
          if (issue) begin
            beat <= beat + 4'd1;
            if (beat == 4'd15) begin
              engine <= ENGINE_IDLE;
              good_issued <= 1'b1;
            end
          end
        end

        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Stage 1: gather the fields of the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (issue) begin
      first_valid <= 1'b1;
    end else if (second_free) begin
      first_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      first_kind <= beat[0];
      if (engine == ENGINE_FLAG) begin
        first_last <= 1'b1;
        first_error <= 1'b1;
        first_rank <= 3'd0;
        first_tag <= flag_tag_q;
        first_carrier <= flag_carrier_q;
        first_nid2 <= 2'd0;
        first_group <= 8'd0;
        first_sum <= '0;
        first_timing <= 1'b0;
        first_lag <= '0;
        first_crs <= '0;
      end else begin
        first_last <= beat_rank == 3'd7;
        first_error <= 1'b0;
        first_rank <= beat_rank;
        first_tag <= good_tag_q;
        first_carrier <= good_carrier_q;
        first_nid2 <= good_nid2_q;
        first_group <= entry_group[beat_rank];
        first_sum <= entry_sum[beat_rank];
        first_timing <= entry_timing[beat_rank];
        first_lag <= entry_lag[beat_rank];
        first_crs <= crs_scores[beat_rank];
      end
    end
  end

  // Stage 2: format the beat
  // Each rank is compared once, as its identity beat is formatted, and its
  // score beat carries the same bit.
  assign compared = !first_error && first_crs >= crs_thr;
  assign confirmed = first_kind ? rank_confirmed : compared;
  assign pci = {first_group, 1'b0} + {1'b0, first_group} + {7'd0, first_nid2};

  assign identity_beat = {29'd0, first_carrier, first_tag, first_rank, pci, first_lag,
                          first_timing, confirmed, first_error, first_last, 1'b0};
  assign score_beat = {first_carrier, first_tag, first_rank, first_crs, first_sum,
                       confirmed, first_error, first_last, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (first_valid && second_free) begin
      second_valid <= 1'b1;
    end else if (push) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && second_free) begin
      second_data <= first_kind ? score_beat : identity_beat;
      if (!first_kind) begin
        rank_confirmed <= compared;
      end
    end
  end

  // Output register, held while res_ready is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_data <= 64'd0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        res_valid_q <= 1'b1;
        res_data <= skid_data;
        skid_valid <= 1'b0;
      end else if (push) begin
        res_valid_q <= 1'b1;
        res_data <= second_data;
      end else begin
        res_valid_q <= 1'b0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && push) begin
      skid_data <= second_data;
    end
  end

  // Count results whose last beat is taken
  assign taken = res_valid && res_ready && res_data[1] && res_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_count <= 8'd0;
    end else if (taken) begin
      res_count <= res_count + 8'd1;
    end
  end

  // Free a capture set or the flagged slot when its result's last beat is
  // taken at the port, not when the engine issues it: up to four beats of a
  // result wait in the format stage, the skid entry and the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_taken <= 1'b0;
      flag_waiting <= 1'b0;
    end else begin
      good_taken <= taken && !res_data[2];
      if (flag_push) begin
        flag_waiting <= 1'b1;
      end else if (taken && res_data[2]) begin
        flag_waiting <= 1'b0;
      end
    end
  end

endmodule
