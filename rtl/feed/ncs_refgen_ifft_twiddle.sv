// IFFT twiddle multiplier
module ncs_refgen_ifft_twiddle #(
  parameter int IN_WIDTH = 14,
  parameter int OUT_WIDTH = 14,
  parameter int SHIFT = 12,
  parameter int POINTS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [6:0]                  in_index,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,

  output logic                        out_valid,
  output logic [6:0]                  out_index,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PRODUCT_W = IN_WIDTH + 9;
  localparam int SUM_W = IN_WIDTH + 17;

  logic signed [13:0]          rom_cosine;
  logic signed [13:0]          rom_difference;
  logic signed [13:0]          rom_sum;
  logic signed [IN_WIDTH-1:0]  operand_re;
  logic signed [IN_WIDTH-1:0]  operand_im;
  logic signed [IN_WIDTH:0]    operand_sum;
  logic signed [13:0]          cosine;
  logic signed [13:0]          difference;
  logic signed [13:0]          sum;
  logic signed [6:0]           cosine_high;
  logic signed [6:0]           difference_high;
  logic signed [6:0]           sum_high;
  logic signed [7:0]           cosine_low;
  logic signed [7:0]           difference_low;
  logic signed [7:0]           sum_low;
  logic signed [PRODUCT_W-1:0] common_high;
  logic signed [PRODUCT_W-1:0] common_low;
  logic signed [PRODUCT_W-1:0] re_high;
  logic signed [PRODUCT_W-1:0] re_low;
  logic signed [PRODUCT_W-1:0] im_high;
  logic signed [PRODUCT_W-1:0] im_low;
  logic signed [SUM_W-1:0]     total_re;
  logic signed [SUM_W-1:0]     total_im;
  logic [1:0]                  valid_pipe;
  logic [6:0]                  index_pipe [2];

  ncs_refgen_ifft_rom #(
    .POINTS (POINTS)
  ) u_rom (
    .index             (in_index),
    .cosine            (rom_cosine),
    .sine_minus_cosine (rom_difference),
    .sine_plus_cosine  (rom_sum)
  );

  // Register operands and constants
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    operand_sum <= (IN_WIDTH+1)'(in_re) + (IN_WIDTH+1)'(in_im);
    cosine <= rom_cosine;
    difference <= rom_difference;
    sum <= rom_sum;
  end

  // Split each constant into a signed part above bit 7 and an unsigned 7-bit part
  assign cosine_high = cosine[13:7];
  assign difference_high = difference[13:7];
  assign sum_high = sum[13:7];
  assign cosine_low = {1'b0, cosine[6:0]};
  assign difference_low = {1'b0, difference[6:0]};
  assign sum_low = {1'b0, sum[6:0]};

  // Form the three products C (a + b), b (S + C) and a (S - C) in halves
  always_ff @(posedge clk) begin
    common_high <= PRODUCT_W'(operand_sum * cosine_high);
    common_low <= PRODUCT_W'(operand_sum * cosine_low);
    re_high <= PRODUCT_W'(operand_im * sum_high);
    re_low <= PRODUCT_W'(operand_im * sum_low);
    im_high <= PRODUCT_W'(operand_re * difference_high);
    im_low <= PRODUCT_W'(operand_re * difference_low);
  end

  // Combine, round and drop the fraction bits
  assign total_re = ((SUM_W'(common_high) - SUM_W'(re_high)) <<< 7)
                  + SUM_W'(common_low) - SUM_W'(re_low) + SUM_W'(1 << (SHIFT - 1));
  assign total_im = ((SUM_W'(common_high) + SUM_W'(im_high)) <<< 7)
                  + SUM_W'(common_low) + SUM_W'(im_low) + SUM_W'(1 << (SHIFT - 1));

  always_ff @(posedge clk) begin
    out_re <= total_re[SHIFT +: OUT_WIDTH];
    out_im <= total_im[SHIFT +: OUT_WIDTH];
  end

  // Carry the block index and frame valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 2'b00;
      index_pipe[0] <= 7'd0;
      index_pipe[1] <= 7'd0;
      out_valid <= 1'b0;
      out_index <= 7'd0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      index_pipe[0] <= in_index;
      index_pipe[1] <= index_pipe[0];
      out_valid <= valid_pipe[1];
      out_index <= index_pipe[1];
    end
  end

endmodule
