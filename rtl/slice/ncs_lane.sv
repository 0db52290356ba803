// Hypothesis lane
module ncs_lane
  import ncs_pkg::*;
(
  input  logic                         clk,

  // Samples, indexed [antenna][sample][I/Q]
  input  logic [1:0][3:0][1:0][7:0]    sample_x,
  input  logic [1:0][3:0][1:0][9:0]    sample_x3,
  output logic [1:0][3:0][1:0][7:0]    lane_x,
  output logic [1:0][3:0][1:0][9:0]    lane_x3,

  // Reference word, loaded with beat 4n
  input  logic [63:0]                  ref_word,
  input  logic                         ref_load,

  // Accumulators I0, Q0, I1, Q1
  input  logic                         product_first,
  output logic [3:0][ACC_W-1:0]        acc
);

  logic [63:0]           ref_q;
  logic [1:0][12:0]      sum_i;
  logic [1:0][12:0]      sum_q;
  logic [1:0][12:0]      sum_i_q;
  logic [1:0][12:0]      sum_q_q;
  logic [3:0]            carry_i;
  logic [3:0]            carry_q;
  logic [3:0]            carry_i_q;
  logic [3:0]            carry_q_q;

  // Lane input register
  always_ff @(posedge clk) begin
    lane_x  <= sample_x;
    lane_x3 <= sample_x3;
  end

  // Shift one beat of reference out per cycle
  always_ff @(posedge clk) begin
    if (ref_load) begin
      ref_q <= ref_word;
    end else begin
      ref_q <= {16'd0, ref_q[63:16]};
    end
  end

  // Products and beat sums
  // A negative product is taken as the one's complement of x or 3x, so the
  // missing +1 of each one is counted in carry_i and carry_q and added in the
  // accumulator stage.
  function automatic logic [12:0] product(
    input logic [7:0] x,
    input logic [9:0] x3,
    input logic [1:0] code,
    input logic       invert
  );
    logic [9:0] magnitude;
    logic [9:0] term;

    magnitude = code[0] ? x3 : {{2{x[7]}}, x};
    term = magnitude ^ {10{code[1] ^ invert}};
    return {{3{term[9]}}, term};
  endfunction

  always_comb begin
    sum_i   = '0;
    sum_q   = '0;
    carry_i = '0;
    carry_q = '0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] code_i;
      logic [1:0] code_q;

      code_i = ref_q[4*k +: 2];
      code_q = ref_q[4*k+2 +: 2];

      for (int a = 0; a < 2; a++) begin
        sum_i[a] = sum_i[a]
                 + product(lane_x[a][k][0], lane_x3[a][k][0], code_i, 1'b0)
                 + product(lane_x[a][k][1], lane_x3[a][k][1], code_q, 1'b0);
        sum_q[a] = sum_q[a]
                 + product(lane_x[a][k][1], lane_x3[a][k][1], code_i, 1'b0)
                 + product(lane_x[a][k][0], lane_x3[a][k][0], code_q, 1'b1);
      end

      carry_i = carry_i + {3'd0, code_i[1]} + {3'd0, code_q[1]};
      carry_q = carry_q + {3'd0, code_i[1]} + {3'd0, ~code_q[1]};
    end
  end

  always_ff @(posedge clk) begin
    sum_i_q   <= sum_i;
    sum_q_q   <= sum_q;
    carry_i_q <= carry_i;
    carry_q_q <= carry_q;
  end

  // Accumulate, restarting on the first beat
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [ACC_W-1:0] start_i;
    logic [ACC_W-1:0] start_q;

    assign start_i = product_first ? '0 : acc[2*a];
    assign start_q = product_first ? '0 : acc[2*a+1];

    always_ff @(posedge clk) begin
      acc[2*a]   <= start_i + {{(ACC_W-13){sum_i_q[a][12]}}, sum_i_q[a]} + {{(ACC_W-4){1'b0}}, carry_i_q};
      acc[2*a+1] <= start_q + {{(ACC_W-13){sum_q_q[a][12]}}, sum_q_q[a]} + {{(ACC_W-4){1'b0}}, carry_q_q};
    end
  end

endmodule
