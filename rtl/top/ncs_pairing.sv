// Pairing of subframe-0 and subframe-5 scores
module ncs_pairing
  import ncs_pkg::*;
(
  input  logic               clk,
  input  logic               store_clk,
  input  logic               rst_n,

  // Group scores of one pass
  input  logic               group_valid,
  input  logic               group_occ_b,
  input  logic [7:0]         group_index,
  input  logic [SCORE_W-1:0] group_score0,
  input  logic [SCORE_W-1:0] group_score5,
  input  logic [LAG_W-1:0]   group_lag,
  input  logic               group_last,

  // Candidates for the sorter
  output logic               cand_valid,
  output logic [7:0]         cand_group,
  output logic [SCORE_W:0]   cand_sum,
  output logic               cand_timing,
  output logic [LAG_W-1:0]   cand_lag,
  output logic               cand_last,

  output logic               busy
);

  logic [63:0]        store_rdata;

  // Stage 1: read issued
  logic               read_valid;
  logic [7:0]         read_group;
  logic [SCORE_W-1:0] read_score0;
  logic [SCORE_W-1:0] read_score5;
  logic [LAG_W-1:0]   read_lag;
  logic               read_last;

  // Stage 2: store word registered
  logic               word_valid;
  logic [7:0]         word_group;
  logic [SCORE_W-1:0] word_score0;
  logic [SCORE_W-1:0] word_score5;
  logic [SCORE_W-1:0] word_stored0;
  logic [SCORE_W-1:0] word_stored5;
  logic [LAG_W-1:0]   word_lag;
  logic               word_last;

  // Stage 3: both frame-timing sums
  logic               sum_valid;
  logic [7:0]         sum_group;
  logic [SCORE_W:0]   sum0;
  logic [SCORE_W:0]   sum1;
  logic [LAG_W-1:0]   sum_lag;
  logic               sum_last;

  // Write at A passes, read at B passes. The store's clock runs only for an access, so rdata holds
  // between reads instead of going unknown. It is taken only in the cycle after a read.
  ncs_sram_256x64 u_store (
    .clk   (store_clk),
    .ce    (group_valid),
    .we    (group_valid && !group_occ_b),
    .addr  (group_index),
    .wdata ({16'h0000, group_score5, group_score0}),
    .rdata (store_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      read_valid <= group_valid && group_occ_b;
      word_valid <= read_valid;
      sum_valid <= word_valid;
      cand_valid <= sum_valid;
    end
  end

  // Activity for the clock gate
  assign busy = read_valid || word_valid || sum_valid || cand_valid;

  always_ff @(posedge clk) begin
    read_group <= group_index;
    read_score0 <= group_score0;
    read_score5 <= group_score5;
    read_lag <= group_lag;
    read_last <= group_last;

    word_group <= read_group;
    word_score0 <= read_score0;
    word_score5 <= read_score5;
    word_stored0 <= store_rdata[SCORE_W-1:0];
    word_stored5 <= store_rdata[2*SCORE_W-1:SCORE_W];
    word_lag <= read_lag;
    word_last <= read_last;

    // Timing 0 pairs sf0 at A with sf5 at B, timing 1 the reverse
    sum_group <= word_group;
    sum0 <= {1'b0, word_stored0} + {1'b0, word_score5};
    sum1 <= {1'b0, word_stored5} + {1'b0, word_score0};
    sum_lag <= word_lag;
    sum_last <= word_last;

    // Keep timing 0 on a tie
    cand_group <= sum_group;
    cand_lag <= sum_lag;
    cand_last <= sum_last;
    if (sum1 > sum0) begin
      cand_sum <= sum1;
      cand_timing <= 1'b1;
    end else begin
      cand_sum <= sum0;
      cand_timing <= 1'b0;
    end
  end

endmodule
