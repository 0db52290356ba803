// Hypothesis lane
module ncs_lane
  import ncs_pkg::*;
(
  input  logic                         clk,

  // Samples, indexed [antenna][sample][I/Q]
  input  logic [1:0][3:0][1:0][7:0]    sample_x,
  input  logic [1:0][3:0][1:0][9:0]    sample_x3,

  // Reference word, loaded with beat 4n
  input  logic [63:0]                  ref_word,
  input  logic                         ref_load,

  // Accumulators I0, Q0, I1, Q1
  input  logic                         product_first,
  output logic [3:0][ACC_W-1:0]        acc
);

  logic [63:0] ref_next;
  logic [47:0] ref_q;
  logic [3:0]  sign_i;
  logic [3:0]  sign_q;
  logic [3:0]  carry_i_q;
  logic [3:0]  carry_q_q;

  // A negative product is taken as the one's complement of x or 3x. The
  // missing +1 of each one is counted in carry_i_q and carry_q_q and added
  // back in the beat sums.
  function automatic logic [9:0] product(
    input logic [7:0] x,
    input logic [9:0] x3,
    input logic [1:0] code,
    input logic       invert
  );
    logic [9:0] magnitude;

    magnitude = code[0] ? x3 : {{2{x[7]}}, x};
    return magnitude ^ {10{code[1] ^ invert}};
  endfunction

  function automatic logic [3:0] count(input logic [3:0] bits);
    return {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
  endfunction

  function automatic logic [12:0] extend(input logic [9:0] term);
    return {{3{term[9]}}, term};
  endfunction

  // Shift one beat of reference out per cycle
  assign ref_next = ref_load ? ref_word : {16'd0, ref_q};

  always_ff @(posedge clk) begin
    ref_q <= ref_next[63:16];
  end

  // Count negative products
  for (genvar k = 0; k < 4; k++) begin : g_sign
    assign sign_i[k] = ref_next[4*k+1];
    assign sign_q[k] = ref_next[4*k+3];
  end

  always_ff @(posedge clk) begin
    carry_i_q <= count(sign_i) + count(sign_q);
    carry_q_q <= count(sign_i) + count(~sign_q);
  end

  // Products, beat sums and accumulators per antenna
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [3:0][9:0]  i_by_ri_q;
    logic [3:0][9:0]  q_by_rq_q;
    logic [3:0][9:0]  q_by_ri_q;
    logic [3:0][9:0]  i_by_rq_q;
    logic [12:0]      sum_i_q;
    logic [12:0]      sum_q_q;
    logic [ACC_W-1:0] beat_i;
    logic [ACC_W-1:0] beat_q;

    // Lane input register
    for (genvar k = 0; k < 4; k++) begin : g_sample
      logic [1:0] code_i;
      logic [1:0] code_q;

      assign code_i = ref_next[4*k+1:4*k];
      assign code_q = ref_next[4*k+3:4*k+2];

      always_ff @(posedge clk) begin
        i_by_ri_q[k] <= product(sample_x[a][k][0], sample_x3[a][k][0], code_i, 1'b0);
        q_by_rq_q[k] <= product(sample_x[a][k][1], sample_x3[a][k][1], code_q, 1'b0);
        q_by_ri_q[k] <= product(sample_x[a][k][1], sample_x3[a][k][1], code_i, 1'b0);
        i_by_rq_q[k] <= product(sample_x[a][k][0], sample_x3[a][k][0], code_q, 1'b1);
      end
    end

    always_ff @(posedge clk) begin
      sum_i_q <= extend(i_by_ri_q[0]) + extend(i_by_ri_q[1]) + extend(i_by_ri_q[2]) + extend(i_by_ri_q[3])
               + extend(q_by_rq_q[0]) + extend(q_by_rq_q[1]) + extend(q_by_rq_q[2]) + extend(q_by_rq_q[3])
               + {9'd0, carry_i_q};
      sum_q_q <= extend(q_by_ri_q[0]) + extend(q_by_ri_q[1]) + extend(q_by_ri_q[2]) + extend(q_by_ri_q[3])
               + extend(i_by_rq_q[0]) + extend(i_by_rq_q[1]) + extend(i_by_rq_q[2]) + extend(i_by_rq_q[3])
               + {9'd0, carry_q_q};
    end

    // Restart on the first beat
    assign beat_i = {{(ACC_W-13){sum_i_q[12]}}, sum_i_q};
    assign beat_q = {{(ACC_W-13){sum_q_q[12]}}, sum_q_q};

    always_ff @(posedge clk) begin
      if (product_first) begin
        acc[2*a]   <= beat_i;
        acc[2*a+1] <= beat_q;
      end else begin
        acc[2*a]   <= acc[2*a] + beat_i;
        acc[2*a+1] <= acc[2*a+1] + beat_q;
      end
    end
  end

endmodule
