// Slice score
module ncs_slice_score
  import ncs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Accumulators I0, Q0, I1, Q1 of every lane
  input  logic [LANES-1:0][3:0][ACC_W-1:0]   acc,
  input  logic                               lanes_done,
  input  logic                               late_done,

  output logic                               score_valid,
  output logic [2:0]                         score_lane,
  output logic [SCORE_W-1:0]                 score_data
);

  localparam int STEPS = 4 * LANES;
  localparam int ENERGY_W = SCORE_W + 9;

  logic [STEPS-1:0][ACC_W-1:0]    hold;
  logic                           head_active;
  logic [2:0]                     head_lane;
  logic [1:0]                     head_component;
  logic signed [9:0]              high;
  logic signed [19:0]             high_square;
  logic [9:0]                     low;
  logic [12:0]                    high_square_q;
  logic signed [19:0]             cross_q;
  logic [19:0]                    low_square_q;
  logic                           square_active;
  logic                           square_first;
  logic                           square_final;
  logic [2:0]                     square_lane;
  logic [ENERGY_W-1:0]            square;
  logic                           sum_active;
  logic                           sum_first;
  logic                           sum_final;
  logic [2:0]                     sum_lane;
  logic [ENERGY_W-1:0]            square_q;
  logic [LANES-1:0][ENERGY_W-1:0] ring;
  logic [ENERGY_W-1:0]            energy;

  // Hold chain
  // Entry (component c, lane j) starts at position c*LANES + j and moves one
  // place towards the head every cycle. Lane 4 finishes a cycle after the
  // others, so its entries are loaded one place further on.
  for (genvar p = 0; p < STEPS; p++) begin : g_hold
    localparam int COMPONENT = p / LANES;
    localparam int LANE = p % LANES;

    logic [ACC_W-1:0] next;

    if (p == STEPS - 1) begin : g_tail
      assign next = hold[p];
    end else begin : g_shift
      assign next = hold[p+1];
    end

    if (LANES > 4 && LANE == 3) begin : g_shared
      always_ff @(posedge clk) begin
        if (late_done) begin
          hold[p] <= acc[4][COMPONENT];
        end else if (lanes_done) begin
          hold[p] <= acc[LANE][COMPONENT];
        end else begin
          hold[p] <= next;
        end
      end
    end else if (LANE < 4) begin : g_load
      always_ff @(posedge clk) begin
        if (lanes_done) begin
          hold[p] <= acc[LANE][COMPONENT];
        end else begin
          hold[p] <= next;
        end
      end
    end else begin : g_pass
      always_ff @(posedge clk) begin
        hold[p] <= next;
      end
    end
  end

  // Step through components, lanes inside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_active    <= 1'b0;
      head_lane      <= '0;
      head_component <= '0;
    end else if (lanes_done) begin
      head_active    <= 1'b1;
      head_lane      <= '0;
      head_component <= '0;
    end else if (head_active) begin
      if (head_lane == 3'(LANES - 1)) begin
        head_lane      <= '0;
        head_component <= head_component + 2'd1;
        head_active    <= head_component != 2'd3;
      end else begin
        head_lane <= head_lane + 3'd1;
      end
    end
  end

  // Square in two stages, v*v = high*high*2^20 + high*low*2^11 + low*low
  assign high = hold[0][19:10];
  assign low  = hold[0][9:0];

  assign high_square = high * high;

  always_ff @(posedge clk) begin
    high_square_q <= high_square[12:0];
    cross_q       <= high * $signed({1'b0, low});
    low_square_q  <= low * low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_active <= 1'b0;
      square_first  <= 1'b0;
      square_final  <= 1'b0;
      square_lane   <= '0;
    end else begin
      square_active <= head_active;
      square_first  <= head_component == 2'd0;
      square_final  <= head_component == 2'd3;
      square_lane   <= head_lane;
    end
  end

  assign square = {high_square_q, 20'd0}
                + {{2{cross_q[19]}}, cross_q, 11'd0}
                + {13'd0, low_square_q};

  always_ff @(posedge clk) begin
    square_q <= square;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_active <= 1'b0;
      sum_first  <= 1'b0;
      sum_final  <= 1'b0;
      sum_lane   <= '0;
    end else begin
      sum_active <= square_active;
      sum_first  <= square_first;
      sum_final  <= square_final;
      sum_lane   <= square_lane;
    end
  end

  // Sum the energy of each lane in a ring of LANES entries
  assign energy = sum_first ? square_q : ring[LANES-1] + square_q;

  always_ff @(posedge clk) begin
    if (sum_active) begin
      ring <= {ring[LANES-2:0], energy};
    end
  end

  // Score output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_lane  <= '0;
    end else begin
      score_valid <= sum_active & sum_final;
      if (sum_active & sum_final) begin
        score_lane <= sum_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_active & sum_final) begin
      score_data <= energy[ENERGY_W-1:9];
    end
  end

endmodule
