// IFFT 8-point twiddle
module ncs_refgen_ifft_twiddle8 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [6:0]              in_index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic [6:0]              out_index,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int SUM_W = WIDTH + 13;

  logic [1:0]              exponent;
  logic [1:0]              exponent_pipe [2];
  logic signed [WIDTH:0]   factor_re;
  logic signed [WIDTH:0]   factor_im;
  logic signed [WIDTH-1:0] bypass_re [2];
  logic signed [WIDTH-1:0] bypass_im [2];
  logic signed [SUM_W-1:0] upper_re;
  logic signed [SUM_W-1:0] lower_re;
  logic signed [SUM_W-1:0] upper_im;
  logic signed [SUM_W-1:0] lower_im;
  logic signed [SUM_W-1:0] scaled_re;
  logic signed [SUM_W-1:0] scaled_im;
  logic [1:0]              valid_pipe;
  logic [6:0]              index_pipe [2];

  // Find the exponent n3 (k1 + 2 k2)
  // It only takes 0 to 3, so the constants are 4096, j 4096 and (+-2896, 2896).
  assign exponent = in_index[0] ? {in_index[1], in_index[2]} : 2'd0;

  // Fold the constant's signs into the factor
  // Exponent 1 gives ((a - b) 2896, (a + b) 2896) and exponent 3 gives (-(a + b) 2896, (a - b) 2896).
  // The sum is negated before rounding because rounding half up does not commute with negation.
  always_ff @(posedge clk) begin
    if (exponent == 2'd3) begin
      factor_re <= -(WIDTH+1)'(in_re) - (WIDTH+1)'(in_im);
    end else begin
      factor_re <= (WIDTH+1)'(in_re) - (WIDTH+1)'(in_im);
    end
    if (exponent == 2'd3) begin
      factor_im <= (WIDTH+1)'(in_re) - (WIDTH+1)'(in_im);
    end else begin
      factor_im <= (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);
    end
    bypass_re[0] <= in_re;
    bypass_im[0] <= in_im;
  end

  // Multiply by 2896 = 16 (128 + 32 + 16 + 4 + 1) in two groups of shifts
  always_ff @(posedge clk) begin
    upper_re <= (SUM_W'(factor_re) <<< 11) + (SUM_W'(factor_re) <<< 9) + (SUM_W'(factor_re) <<< 8);
    lower_re <= (SUM_W'(factor_re) <<< 6) + (SUM_W'(factor_re) <<< 4);
    upper_im <= (SUM_W'(factor_im) <<< 11) + (SUM_W'(factor_im) <<< 9) + (SUM_W'(factor_im) <<< 8);
    lower_im <= (SUM_W'(factor_im) <<< 6) + (SUM_W'(factor_im) <<< 4);
    bypass_re[1] <= bypass_re[0];
    bypass_im[1] <= bypass_im[0];
  end

  // Round and select
  assign scaled_re = upper_re + lower_re + SUM_W'(2048);
  assign scaled_im = upper_im + lower_im + SUM_W'(2048);

  always_ff @(posedge clk) begin
    case (exponent_pipe[1])
      2'd0: begin
        out_re <= bypass_re[1];
        out_im <= bypass_im[1];
      end
      2'd2: begin
        out_re <= -bypass_im[1];
        out_im <= bypass_re[1];
      end
      default: begin
        out_re <= scaled_re[12 +: WIDTH];
        out_im <= scaled_im[12 +: WIDTH];
      end
    endcase
  end

  // Carry the exponent, block index and frame valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_pipe[0] <= 2'd0;
      exponent_pipe[1] <= 2'd0;
      valid_pipe <= 2'b00;
      index_pipe[0] <= 7'd0;
      index_pipe[1] <= 7'd0;
      out_valid <= 1'b0;
      out_index <= 7'd0;
    end else begin
      exponent_pipe[0] <= exponent;
      exponent_pipe[1] <= exponent_pipe[0];
      valid_pipe <= {valid_pipe[0], in_valid};
      index_pipe[0] <= in_index;
      index_pipe[1] <= index_pipe[0];
      out_valid <= valid_pipe[1];
      out_index <= index_pipe[1];
    end
  end

endmodule
