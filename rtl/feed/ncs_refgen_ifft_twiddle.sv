// IFFT twiddle multiplier
module ncs_refgen_ifft_twiddle #(
  parameter int WIDTH = 12,
  parameter int POINTS = 128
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

  localparam int PRODUCT_W = WIDTH + 8;
  localparam int SUM_W = WIDTH + 16;

  logic signed [13:0]          rom_cosine;
  logic signed [13:0]          rom_sine;
  logic signed [WIDTH-1:0]     operand_re;
  logic signed [WIDTH-1:0]     operand_im;
  logic signed [13:0]          cosine;
  logic signed [13:0]          sine;
  logic signed [6:0]           cosine_high;
  logic signed [6:0]           sine_high;
  logic signed [7:0]           cosine_low;
  logic signed [7:0]           sine_low;
  logic signed [PRODUCT_W-1:0] re_cos_high;
  logic signed [PRODUCT_W-1:0] re_sin_high;
  logic signed [PRODUCT_W-1:0] im_cos_high;
  logic signed [PRODUCT_W-1:0] im_sin_high;
  logic signed [PRODUCT_W-1:0] re_cos_low;
  logic signed [PRODUCT_W-1:0] re_sin_low;
  logic signed [PRODUCT_W-1:0] im_cos_low;
  logic signed [PRODUCT_W-1:0] im_sin_low;
  logic signed [SUM_W-1:0]     sum_re;
  logic signed [SUM_W-1:0]     sum_im;
  logic [1:0]                  valid_pipe;
  logic [6:0]                  index_pipe [2];

  ncs_refgen_ifft_rom #(
    .POINTS (POINTS)
  ) u_rom (
    .index  (in_index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // Register operands and constants
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    cosine <= rom_cosine;
    sine <= rom_sine;
  end

  // Split each constant into a signed high part and a 7-bit low part
  assign cosine_high = cosine[13:7];
  assign sine_high = sine[13:7];
  assign cosine_low = {1'b0, cosine[6:0]};
  assign sine_low = {1'b0, sine[6:0]};

  // Form the partial products
  always_ff @(posedge clk) begin
    re_cos_high <= PRODUCT_W'(operand_re * cosine_high);
    re_sin_high <= PRODUCT_W'(operand_re * sine_high);
    im_cos_high <= PRODUCT_W'(operand_im * cosine_high);
    im_sin_high <= PRODUCT_W'(operand_im * sine_high);
    re_cos_low <= PRODUCT_W'(operand_re * cosine_low);
    re_sin_low <= PRODUCT_W'(operand_re * sine_low);
    im_cos_low <= PRODUCT_W'(operand_im * cosine_low);
    im_sin_low <= PRODUCT_W'(operand_im * sine_low);
  end

  // Sum, round and drop 12 fraction bits
  assign sum_re = ((SUM_W'(re_cos_high) - SUM_W'(im_sin_high)) <<< 7)
                + SUM_W'(re_cos_low) - SUM_W'(im_sin_low) + SUM_W'(2048);
  assign sum_im = ((SUM_W'(re_sin_high) + SUM_W'(im_cos_high)) <<< 7)
                + SUM_W'(re_sin_low) + SUM_W'(im_cos_low) + SUM_W'(2048);

  always_ff @(posedge clk) begin
    out_re <= sum_re[12 +: WIDTH];
    out_im <= sum_im[12 +: WIDTH];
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
