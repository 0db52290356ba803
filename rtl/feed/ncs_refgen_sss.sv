// SSS sequence generator
module ncs_refgen_sss (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [1:0] nid2,

  input  logic       in_valid,
  input  logic       in_used,
  input  logic [5:0] in_n,
  input  logic       in_last,

  output logic       out_used,
  output logic       out_negative
);

  // Build the m-sequence x(0..30) for x(i+5) = XOR of x(i+t) over the taps t
  function automatic logic [30:0] m_sequence(input logic [4:0] taps);
    logic [30:0] x;
    x = 31'b1_0000;
    for (int i = 0; i < 26; i++) begin
      x[i+5] = ^(x[i +: 5] & taps);
    end
    return x;
  endfunction

  localparam logic [30:0] X_S = m_sequence(5'b00101);
  localparam logic [30:0] X_C = m_sequence(5'b01001);
  localparam logic [30:0] X_Z = m_sequence(5'b10111);

  function automatic logic [4:0] modulo31(input logic [5:0] value);
    return (value >= 6'd31) ? 5'(value - 6'd31) : value[4:0];
  endfunction

  logic       subframe5;
  logic [4:0] m0;
  logic [4:0] m1;
  logic [4:0] m;
  logic       odd;
  logic [4:0] s_shift;
  logic [4:0] z_shift;
  logic [4:0] c_shift;
  logic [4:0] s_index;
  logic [4:0] c_index;
  logic [4:0] z_index;
  logic       index_odd;
  logic       index_used;

  // Walk the groups in order
  // Group N1 takes the pair (m0, m1) in order of m1 - m0 and then m0, which is what the m' rule enumerates.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      subframe5 <= 1'b0;
      m0 <= 5'd0;
      m1 <= 5'd1;
    end else if (in_valid && in_last) begin
      subframe5 <= !subframe5;
      if (subframe5) begin
        if (m1 == 5'd30) begin
          m0 <= 5'd0;
          m1 <= m1 - m0 + 5'd1;
        end else begin
          m0 <= m0 + 5'd1;
          m1 <= m1 + 5'd1;
        end
      end
    end
  end

  // Select the shifts of d(2m) or d(2m+1)
  assign m = in_n[5:1];
  assign odd = in_n[0];
  assign s_shift = (odd ^ subframe5) ? m1 : m0;
  assign c_shift = odd ? 5'(nid2) + 5'd3 : 5'(nid2);
  assign z_shift = {2'd0, (subframe5 ? m1[2:0] : m0[2:0])};

  always_ff @(posedge clk) begin
    s_index <= modulo31({1'b0, m} + {1'b0, s_shift});
    c_index <= modulo31({1'b0, m} + {1'b0, c_shift});
    z_index <= modulo31({1'b0, m} + {1'b0, z_shift});
    index_odd <= odd;
  end

  // Look up and multiply the signs
  always_ff @(posedge clk) begin
    out_negative <= X_S[s_index] ^ X_C[c_index] ^ (index_odd & X_Z[z_index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_used <= 1'b0;
      out_used <= 1'b0;
    end else begin
      index_used <= in_used;
      out_used <= index_used;
    end
  end

endmodule
