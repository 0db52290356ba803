// Best eight cell-ID groups
module ncs_sorter
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // Candidates
  input  logic                  cand_valid,
  input  logic [7:0]            cand_group,
  input  logic [SCORE_W:0]      cand_sum,
  input  logic                  cand_timing,
  input  logic [LAG_W-1:0]      cand_lag,
  input  logic                  cand_last,

  // List, rank 0 first
  output logic [7:0][7:0]       entry_group,
  output logic [7:0][SCORE_W:0] entry_sum,
  output logic [7:0]            entry_timing,
  output logic [7:0][LAG_W-1:0] entry_lag,
  output logic                  done,
  output logic                  busy
);

  logic [7:0]       entry_valid;

  // Stage 1 compares against the list that stage 2 updates, so candidates must come at least two
  // cycles apart.
  logic [7:0]       ahead;
  logic [7:0]       same;
  logic             any_same;
  logic             accept;
  logic [7:0]       reach;

  logic             cmp_valid;
  logic             cmp_accept;
  logic [7:0]       cmp_ahead;
  logic [7:0]       cmp_reach;
  logic [7:0]       cmp_group;
  logic [SCORE_W:0] cmp_sum;
  logic             cmp_timing;
  logic [LAG_W-1:0] cmp_lag;
  logic             cmp_last;

  // Stage 2: list update
  logic             update;
  logic [7:0]       insert_at;
  logic [7:0]       shift;

  // Compare with every entry: ahead entries keep their place
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] = entry_valid[i] && entry_sum[i] >= cand_sum;
      same[i] = entry_valid[i] && entry_group[i] == cand_group;
    end
  end

  // Take a known group only with a higher sum, a new one only if it beats the last entry
  assign any_same = |same;

  always_comb begin
    if (any_same) begin
      accept = !(|(same & ahead));
    end else begin
      accept = !ahead[7];
    end
  end

  // Shift down to the group's own entry, or else to the first free or the last one
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (any_same) begin
        reach[i] = |(same >> i);
      end else if (i == 0) begin
        reach[i] = 1'b1;
      end else begin
        reach[i] = entry_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= cand_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    cmp_accept <= accept;
    cmp_ahead <= ahead;
    cmp_reach <= reach;
    cmp_group <= cand_group;
    cmp_sum <= cand_sum;
    cmp_timing <= cand_timing;
    cmp_lag <= cand_lag;
    cmp_last <= cand_last;
  end

  // Activity for the clock gate
  assign busy = cmp_valid || done;

  // Insert after every entry with an equal or higher sum
  assign update = cmp_valid && cmp_accept;
  assign insert_at = ~cmp_ahead & {cmp_ahead[6:0], 1'b1};
  assign shift = ~cmp_ahead & ~insert_at & cmp_reach;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= 8'h00;
      done <= 1'b0;
    end else begin
      done <= cmp_valid && cmp_last;
      if (update) begin
        entry_valid <= entry_valid | insert_at | shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update && insert_at[0]) begin
      entry_group[0] <= cmp_group;
      entry_sum[0] <= cmp_sum;
      entry_timing[0] <= cmp_timing;
      entry_lag[0] <= cmp_lag;
    end
    for (int i = 1; i < 8; i++) begin
      if (update && insert_at[i]) begin
        entry_group[i] <= cmp_group;
        entry_sum[i] <= cmp_sum;
        entry_timing[i] <= cmp_timing;
        entry_lag[i] <= cmp_lag;
      end else if (update && shift[i]) begin
        entry_group[i] <= entry_group[i - 1];
        entry_sum[i] <= entry_sum[i - 1];
        entry_timing[i] <= entry_timing[i - 1];
        entry_lag[i] <= entry_lag[i - 1];
      end
    end
  end

endmodule
