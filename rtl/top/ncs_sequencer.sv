// Candidate sequencer
module ncs_sequencer
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Command slots
  input  logic [1:0]            slot_valid,
  input  logic [1:0][4:0]       slot_tag,
  input  logic [1:0][2:0]       slot_carrier,
  input  logic [1:0][1:0]       slot_nid2,
  input  logic [1:0]            slot_duplex,
  input  logic [1:0]            slot_cp,
  input  logic [1:0][LAG_W-1:0] slot_lag_lo,
  input  logic [1:0][LAG_W-1:0] slot_lag_hi,
  input  logic [1:0][POS_W-1:0] slot_start_a,
  input  logic [1:0][POS_W-1:0] slot_start_b,
  output logic                  release_slot,
  output logic                  release_set,

  // Feed requests, registered at the top side
  output logic                  cap_valid,
  output logic                  cap_set,
  output logic [POS_W-1:0]      cap_start_a,
  output logic [POS_W-1:0]      cap_start_b,
  input  logic                  cap_ready,
  input  logic                  cap_done,
  input  logic                  cap_done_set,
  output logic                  gen_valid,
  output logic                  gen_crs,
  output logic [1:0]            gen_nid2,
  output logic [2:0]            gen_cell,
  output logic [8:0]            gen_pci,
  output logic [4:0]            gen_ns,
  output logic [2:0]            gen_sym,
  output logic                  gen_cp,
  input  logic                  gen_ready,
  input  logic                  gen_done,
  output logic                  rd_valid,
  output logic                  rd_set,
  output logic [LAG_W-1:0]      rd_lag_lo,
  output logic [LAG_W-1:0]      rd_lag_hi,
  output logic [7:0]            rd_base,
  output logic [4:0]            rd_passes,
  output logic                  rd_both,
  input  logic                  rd_ready,

  // Score collection
  output logic                  arm_sweep,
  output logic                  arm_crs,
  output logic [LAG_W-1:0]      arm_lag_lo,
  output logic [LAG_W-1:0]      arm_lag_hi,
  output logic [1:0]            arm_lane,
  input  logic                  crs_valid,
  output logic [2:0]            crs_rank,

  // Sorter
  output logic                  sorter_clear,
  input  logic                  sorter_done,
  input  logic [7:0][7:0]       entry_group,
  input  logic [7:0][LAG_W-1:0] entry_lag,
  input  logic [7:0]            entry_timing,

  // Result
  output logic                  good_start,
  output logic [4:0]            good_tag,
  output logic [2:0]            good_carrier,
  output logic [1:0]            good_nid2,
  input  logic                  good_idle,
  input  logic                  good_issued,
  input  logic                  good_taken,

  // Status
  output logic                  busy,
  output logic                  refs_valid
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_CAPTURE,
    SSS_REQUEST,
    SSS_WAIT,
    SWEEP_REQUEST,
    SWEEP_WAIT,
    CRS_SELECT,
    CRS_PREPARE,
    CRS_REQUEST,
    CRS_GEN_WAIT,
    CRS_PASS_REQUEST,
    CRS_PASS_WAIT,
    RESULT_REQUEST,
    RESULT_WAIT
  } state_t;

  // CRS lag offsets, modulo 1024
  localparam logic [LAG_W-1:0] CRS_OFFSET_FDD_NORMAL = 10'd750;
  localparam logic [LAG_W-1:0] CRS_OFFSET_FDD_EXTENDED = 10'd704;
  localparam logic [LAG_W-1:0] CRS_OFFSET_TDD_NORMAL = 10'd276;
  localparam logic [LAG_W-1:0] CRS_OFFSET_TDD_EXTENDED = 10'd320;

  localparam logic [2:0] CAPTURE_SETTLE = 3'd6;
  localparam logic [7:0] CRS_BASE_8 = 8'(CRS_BASE);
  localparam logic [4:0] PASSES_5 = 5'(PASSES);

  state_t state;
  logic   head;
  logic [2:0] rank;

  // Feed handshakes at the top-side input registers
  logic cap_ready_q;
  logic cap_done_q;
  logic cap_done_set_q;
  logic gen_ready_q;
  logic gen_done_q;
  logic rd_ready_q;

  // Capture bookkeeping per set
  logic [1:0] cap_requested;
  logic [1:0] captured;
  logic [1:0] cap_want;
  logic [1:0] draining;
  logic       taken_set;
  logic       cap_pick;
  logic [2:0] cap_settle;
  logic       cap_issue;

  // Head slot
  logic [1:0]       head_nid2;
  logic             head_duplex;
  logic             head_cp;
  logic [LAG_W-1:0] head_lag_lo;
  logic [LAG_W-1:0] head_lag_hi;

  logic [1:0]       stored_nid2;

  // Selected candidate for CRS
  logic [7:0]       select_group;
  logic [LAG_W-1:0] select_lag;
  logic             select_timing;
  logic [LAG_W-1:0] crs_offset;
  logic [2:0]       crs_symbol;
  logic [LAG_W-1:0] crs_lag;
  logic [4:0]       crs_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ready_q <= 1'b0;
      cap_done_q <= 1'b0;
      cap_done_set_q <= 1'b0;
      gen_ready_q <= 1'b0;
      gen_done_q <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      cap_ready_q <= cap_ready;
      cap_done_q <= cap_done;
      cap_done_set_q <= cap_done_set;
      gen_ready_q <= gen_ready;
      gen_done_q <= gen_done;
      rd_ready_q <= rd_ready;
    end
  end

  assign head_nid2 = slot_nid2[head];
  assign head_duplex = slot_duplex[head];
  assign head_cp = slot_cp[head];
  assign head_lag_lo = slot_lag_lo[head];
  assign head_lag_hi = slot_lag_hi[head];

  assign good_tag = slot_tag[head];
  assign good_carrier = slot_carrier[head];
  assign good_nid2 = head_nid2;

  assign busy = |slot_valid;

  // Free a capture set when the last beat of its result is taken at the
  // result port. The sequencer moves on to the other set as soon as the last
  // beat is issued; the issued set drains until then and is not started or
  // captured again.
  assign release_slot = good_taken;
  assign release_set = taken_set;
  assign crs_rank = rank;

  // Request captures, oldest slot first
  assign cap_want = slot_valid & ~cap_requested;
  assign cap_pick = cap_want[head] ? head : !head;

  // Hold cap_set steady long enough for cap_ready to answer for that set
  assign cap_issue = cap_want[cap_set] && cap_settle == CAPTURE_SETTLE && cap_ready_q && !cap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_set <= 1'b0;
      cap_settle <= 3'd0;
      cap_requested <= 2'b00;
      captured <= 2'b00;
    end else begin
      cap_valid <= cap_issue;
      if (cap_issue) begin
        cap_settle <= 3'd0;
        cap_requested[cap_set] <= 1'b1;
      end else if (cap_set != cap_pick) begin
        cap_set <= cap_pick;
        cap_settle <= 3'd0;
      end else if (cap_settle != CAPTURE_SETTLE) begin
        cap_settle <= cap_settle + 3'd1;
      end
      if (cap_done_q) begin
        captured[cap_done_set_q] <= 1'b1;
      end
      if (release_slot) begin
        cap_requested[release_set] <= 1'b0;
        captured[release_set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cap_start_a <= slot_start_a[cap_set];
    cap_start_b <= slot_start_b[cap_set];
  end

  // Look up the CRS symbol of the mode
  always_comb begin
    case ({head_duplex, head_cp})
      2'b00: begin
        crs_offset = CRS_OFFSET_FDD_NORMAL;
        crs_symbol = 3'd4;
      end
      2'b01: begin
        crs_offset = CRS_OFFSET_FDD_EXTENDED;
        crs_symbol = 3'd3;
      end
      2'b10: begin
        crs_offset = CRS_OFFSET_TDD_NORMAL;
        crs_symbol = 3'd0;
      end
      default: begin
        crs_offset = CRS_OFFSET_TDD_EXTENDED;
        crs_symbol = 3'd0;
      end
    endcase
  end

  // Slot of the CRS symbol: 0 or 10 in FDD, 2 or 12 in TDD
  always_comb begin
    case ({head_duplex, select_timing})
      2'b00:   crs_slot = 5'd0;
      2'b01:   crs_slot = 5'd10;
      2'b10:   crs_slot = 5'd2;
      default: crs_slot = 5'd12;
    endcase
  end

  // Issue each feed request as a single-cycle pulse. The registers on both sides of the ports delay
  // gen_ready and rd_ready by several cycles, so a request is issued only after the previous one has
  // finished (gen_done, or the last score of its pass).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      head <= 1'b0;
      rank <= 3'd0;
      refs_valid <= 1'b0;
      stored_nid2 <= 2'd0;
      gen_valid <= 1'b0;
      rd_valid <= 1'b0;
      arm_sweep <= 1'b0;
      arm_crs <= 1'b0;
      sorter_clear <= 1'b0;
      good_start <= 1'b0;
      draining <= 2'b00;
      taken_set <= 1'b0;
    end else begin
      gen_valid <= 1'b0;
      rd_valid <= 1'b0;
      arm_sweep <= 1'b0;
      arm_crs <= 1'b0;
      sorter_clear <= 1'b0;
      good_start <= 1'b0;

      // Results leave in the order of their sets, so the set of each result
      // whose last beat is taken alternates like the head
      if (release_slot) begin
        draining[release_set] <= 1'b0;
        taken_set <= !taken_set;
      end

      case (state)
        IDLE: begin
          if (slot_valid[head] && !draining[head]) begin
            state <= WAIT_CAPTURE;
          end
        end

        WAIT_CAPTURE: begin
          if (captured[head]) begin
            if (refs_valid && stored_nid2 == head_nid2) begin
              state <= SWEEP_REQUEST;
            end else begin
              state <= SSS_REQUEST;
            end
          end
        end

        SSS_REQUEST: begin
          if (gen_ready_q) begin
            gen_valid <= 1'b1;
            stored_nid2 <= head_nid2;
            state <= SSS_WAIT;
          end
        end

        SSS_WAIT: begin
          if (gen_done_q) begin
            state <= SWEEP_REQUEST;
          end
        end

        SWEEP_REQUEST: begin
          if (rd_ready_q) begin
            rd_valid <= 1'b1;
            arm_sweep <= 1'b1;
            sorter_clear <= 1'b1;
            state <= SWEEP_WAIT;
          end
        end

        SWEEP_WAIT: begin
          if (sorter_done) begin
            rank <= 3'd0;
            state <= CRS_SELECT;
          end
        end

        CRS_SELECT: begin
          state <= CRS_PREPARE;
        end

        CRS_PREPARE: begin
          state <= CRS_REQUEST;
        end

        CRS_REQUEST: begin
          if (gen_ready_q) begin
            gen_valid <= 1'b1;
            state <= CRS_GEN_WAIT;
          end
        end

        CRS_GEN_WAIT: begin
          if (gen_done_q) begin
            state <= CRS_PASS_REQUEST;
          end
        end

        CRS_PASS_REQUEST: begin
          if (rd_ready_q) begin
            rd_valid <= 1'b1;
            arm_crs <= 1'b1;
            state <= CRS_PASS_WAIT;
          end
        end

        CRS_PASS_WAIT: begin
          if (crs_valid) begin
            if (rank == 3'd7) begin
              state <= RESULT_REQUEST;
            end else begin
              rank <= rank + 3'd1;
              state <= CRS_SELECT;
            end
          end
        end

        RESULT_REQUEST: begin
          if (good_idle) begin
            good_start <= 1'b1;
            state <= RESULT_WAIT;
          end
        end

        RESULT_WAIT: begin
          if (good_issued) begin
            draining[head] <= 1'b1;
            head <= !head;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // References-valid flag
      if (test_mode) begin
        refs_valid <= 1'b0;
      end else if (state == SSS_REQUEST && gen_ready_q) begin
        refs_valid <= 1'b0;
      end else if (state == SSS_WAIT && gen_done_q) begin
        refs_valid <= 1'b1;
      end
    end
  end

  // Request fields, held between requests
  always_ff @(posedge clk) begin
    case (state)
      SSS_REQUEST: begin
        gen_crs <= 1'b0;
        gen_nid2 <= head_nid2;
      end

      SWEEP_REQUEST: begin
        rd_set <= head;
        rd_lag_lo <= head_lag_lo;
        rd_lag_hi <= head_lag_hi;
        rd_base <= 8'd0;
        rd_passes <= PASSES_5;
        rd_both <= 1'b1;
        arm_lag_lo <= head_lag_lo;
        arm_lag_hi <= head_lag_hi;
      end

      CRS_SELECT: begin
        select_group <= entry_group[rank];
        select_lag <= entry_lag[rank];
        select_timing <= entry_timing[rank];
      end

      CRS_PREPARE: begin
        gen_crs <= 1'b1;
        gen_nid2 <= head_nid2;
        gen_cell <= rank;
        gen_pci <= {select_group, 1'b0} + {1'b0, select_group} + {7'd0, head_nid2};
        gen_ns <= crs_slot;
        gen_sym <= crs_symbol;
        gen_cp <= !head_cp;
        crs_lag <= select_lag + crs_offset;
      end

      CRS_PASS_REQUEST: begin
        rd_set <= head;
        rd_lag_lo <= crs_lag;
        rd_lag_hi <= crs_lag;
        rd_base <= CRS_BASE_8 + {4'd0, rank[2], 3'd0};
        rd_passes <= 5'd1;
        rd_both <= 1'b0;
        arm_lane <= rank[1:0];
      end

      default: begin
      end
    endcase
  end

endmodule
