// IFFT feedback butterfly
module ncs_refgen_ifft_bf #(
  parameter int WIDTH = 10,
  parameter int DELAY = 64,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [6:0]              in_index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic [6:0]              out_index,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam logic [6:0] PHASE_BIT = 7'(DELAY);
  localparam logic [6:0] QUARTER_BITS = 7'(3 * DELAY);

  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] stored_re;
  logic signed [WIDTH:0] stored_im;
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic signed [WIDTH:0] feedback_re;
  logic signed [WIDTH:0] feedback_im;
  logic signed [WIDTH:0] result_re;
  logic signed [WIDTH:0] result_im;
  logic                  second_half;
  logic                  rotate;
  logic                  pending_valid;

  assign stored_re = line_re[DELAY-1];
  assign stored_im = line_im[DELAY-1];
  assign second_half = (in_index & PHASE_BIT) != 7'd0;

  // Select the operand
  // The second butterfly of a radix-2^2 pair takes j times its input in the last quarter of each block.
  assign rotate = ROTATE && ((in_index & QUARTER_BITS) == QUARTER_BITS);
  assign operand_re = rotate ? -(WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign operand_im = rotate ? (WIDTH+1)'(in_re) : (WIDTH+1)'(in_im);

  // Combine with the delayed half
  always_comb begin
    if (second_half) begin
      result_re = stored_re + operand_re;
      result_im = stored_im + operand_im;
      feedback_re = stored_re - operand_re;
      feedback_im = stored_im - operand_im;
    end else begin
      result_re = stored_re;
      result_im = stored_im;
      feedback_re = operand_re;
      feedback_im = operand_im;
    end
  end

  // Shift the delay line
  always_ff @(posedge clk) begin
    line_re[0] <= feedback_re;
    line_im[0] <= feedback_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // Register the output
  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

  // Track the block index and frame valid
  // A frame's validity is taken at its first input and handed to the output when that output frame begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 7'd0;
    end else begin
      out_index <= in_index - PHASE_BIT;
      if (in_index == 7'd0) begin
        pending_valid <= in_valid;
      end
      if (in_index == PHASE_BIT) begin
        out_valid <= pending_valid;
      end
    end
  end

endmodule
